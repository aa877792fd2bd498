# ------------------------------------------------------------------
# port_clock_align.tcl    port registers to the mean clock arrival
# ------------------------------------------------------------------
#
# Port budgets count from each clock's mean arrival at its registers, and
# sign-off holds the registers on port paths to 30 ps of that mean at
# every corner. The tree balances gated branches only to 200 ps or so, so
# port registers outside a window of 20 ps at the slow corner are moved.
# The registers of one clock net that miss together move together: onto
# a buffer of their own, driven from the net of the same gated clock (the
# gate, its copies and their tree) whose arrival leaves the smallest gap,
# with buffers ahead of it to close that gap. Where every net of that
# clock is late, the group gets a copy of its gate instead, hung on a net
# of the gate's own input clock.
#
# Every move is planned on the tree as built, and only then made, so the
# timer runs once. Sourced from post_cts.tcl after the lite_clk tree is
# lengthened, using its procs.

global align_window align_buffer align_step align_weight align_block align_dbu
global align_copies align_arrivals
set align_window  20.0
set align_buffer  25.0
set align_step    25.5
set align_weight  0.5
set align_block   [ord::get_db_block]
set align_dbu     [$align_block getDbUnitsPerMicron]

# Gate or port at the top of a net's own gated clock
proc align_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return [list gate $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list port $net]
    }
    set net [$input getNet]
  }
}

# Gates by the name of the gate they were copied from
set align_copies {}
foreach inst [$align_block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    regsub {_split_[0-9]+$} [$inst getName] "" base
    dict lappend align_copies $base $inst
  }
}

# Nets that carry the same gated clock as the given one
proc align_candidates {net} {
  global align_copies
  lassign [align_source $net] kind source
  if {$kind eq "port"} {
    return [buffered_nets $source]
  }
  regsub {_split_[0-9]+$} [$source getName] "" base
  set found {}
  foreach inst [dict get $align_copies $base] {
    lappend found {*}[buffered_nets [[$inst findITerm GCLK] getNet]]
  }
  return $found
}

# Late arrival at a net's driver, once for each net
set align_arrivals {}
proc align_arrival {net} {
  global align_arrivals
  set name [$net getName]
  if {![dict exists $align_arrivals $name]} {
    set driver [$net getFirstOutput]
    set arrival ""
    if {$driver ne "NULL"} {
      set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    }
    dict set align_arrivals $name $arrival
  }
  return [dict get $align_arrivals $name]
}

# Best net for a group among candidates, given the delay after the net
proc align_best {candidates mean after cx cy} {
  global align_window align_step align_weight align_dbu
  set best {}
  set best_cost 0.0
  foreach net $candidates {
    set arrival [align_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set gap [expr {$mean - $arrival - $after}]
    if {$gap < -$align_window} {
      continue
    }
    set count [expr {max(0, int(round($gap / $align_step)))}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($align_dbu)}]
    set cost [expr {abs($gap - $count * $align_step) + $align_weight * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $count]
      set best_cost $cost
    }
  }
  return $best
}

set port_clock_pins [port_register_pins]

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

set align_moves {}
foreach clock {clk lite_clk} {
  set clock_pins [flop_clock_pins $clock]
  set mean [mean_arrival $clock_pins]
  set members {}
  foreach pin $clock_pins {
    dict set members [get_full_name $pin] 1
  }

  # Port registers outside the window, by clock net
  set groups {}
  foreach pin $port_clock_pins {
    if {![dict exists $members [get_full_name $pin]]} {
      continue
    }
    set offset [expr {[clock_arrival $pin] - $mean}]
    if {abs($offset) <= $align_window} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }

  set planned 0
  dict for {net_name loads} $groups {
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set net [$align_block findNet $net_name]

    # Up through the gates until some net of their input clock is early
    # enough; each gate passed gets a copy.
    set gates {}
    set after $align_buffer
    set best [align_best [align_candidates $net] $mean $after $cx $cy]
    while {$best eq ""} {
      lassign [align_source $net] kind gate
      if {$kind ne "gate"} {
        break
      }
      set gates [linsert $gates 0 $gate]
      set after [expr {([llength $gates] == 1 ? 0.0 : $after) + [align_arrival [[$gate findITerm GCLK] getNet]] \
        - [clock_arrival [get_pins "[$gate getName]/CLK"]]}]
      set net [[$gate findITerm CLK] getNet]
      set best [align_best [align_candidates $net] $mean $after $cx $cy]
    }
    if {$best eq ""} {
      utl::warn FLW 913 "port_clock_align: no earlier net for the port registers on $net_name"
      continue
    }
    lappend align_moves [list $loads {*}$best $gates $cx $cy]
    incr planned [llength $loads]
  }
  utl::info FLW 914 [format "port_clock_align: %s mean %.1f ps, %d port registers in %d groups outside %.0f ps, %d to move" \
    $clock $mean [llength [concat {*}[dict values $groups]]] [dict size $groups] $align_window $planned]
}

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

set align_index 0
set align_gates 0
set align_buffers 0
foreach move $align_moves {
  lassign $move loads net count gates cx cy
  set location [list [expr {$cx / double($align_dbu)}] [expr {$cy / double($align_dbu)}]]

  if {[llength $gates] > 0} {
    set from $net
    set head ""
    foreach gate $gates {
      set name "[$gate getName]_port_$align_index"
      incr align_index
      set copy [odb::dbInst_create $align_block [$gate getMaster] $name]
      set copy_net [odb::dbNet_create $align_block "${name}_gclk"]
      $copy_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $from
      [$copy findITerm GCLK] connect $copy_net
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      if {$head eq ""} {
        set head $copy
      }
      set from $copy_net
      incr align_gates
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $from
    }
    set input CLK
  } else {
    set head [add_clock_buffer clkbuf_port_$align_index $net $loads $location]
    incr align_index
    set input A
    incr align_buffers
  }

  for {set i 0} {$i < $count} {incr i} {
    set head [add_clock_buffer clkbuf_port_$align_index $net [list [$head findITerm $input]] $location]
    set input A
    incr align_index
    incr align_buffers
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 915 "port_clock_align: $align_gates gate copies and $align_buffers buffers added"
