# ------------------------------------------------------------------
# eco_port_align.tcl    port registers to the mean, on extracted wires
# ------------------------------------------------------------------
#
# Sign-off holds every register on a port path to a window around the
# mean clock arrival of those registers (port skew, 44.45 ps at 1,125
# MHz). The tree stage aligns them to 20 ps of the clock's mean on
# placement parasitics (port_clock_align.tcl); extracted, a register
# behind two clock gates with a two-level tree each came out 50.9 ps
# after the mean on run 13, as the last register of scan chain 7, which
# drives scan_out[7] and which the tree stage does not align. Here, with
# the routed database's SPEF read, each port register further than
# KVG_ECO_PORT_WINDOW (ps) from its clock's port-register mean at the
# slow corner moves onto another net of the same gated clock (the gate,
# its copies and the buffers below them), directly or behind new
# buffers, whichever arrival comes nearest the mean, with 0.5 ps charged
# for every um between the net's driver and the register. Sourced by
# eco.tcl; eco_port_align runs before the repair, which then times the
# paths of the moved registers.

source [file join [file dirname [info script]] clock_procs.tcl]

set ::eco_align_window [expr {[env_var_exists_and_non_empty KVG_ECO_PORT_WINDOW] ? $::env(KVG_ECO_PORT_WINDOW) : 30.0}]
set ::eco_align_step   25.5
set ::eco_align_weight 0.5

# Gate or port net at the top of a net's own gated clock
proc eco_align_source {net} {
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

# Nets that carry the same gated clock: below the gate and every copy of
# it that the tree stage made (names ending _split_N or _port_N)
proc eco_align_candidates {net} {
  set block [ord::get_db_block]
  lassign [eco_align_source $net] kind source
  if {$kind eq "port"} {
    return [buffered_nets $source]
  }
  regsub {(_split_[0-9]+|_port_[0-9]+)+$} [$source getName] "" base
  set found {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    regsub {(_split_[0-9]+|_port_[0-9]+)+$} [$inst getName] "" stem
    if {$stem eq $base} {
      lappend found {*}[buffered_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

proc eco_driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

# The moves, made between the routed database's timing and the repair
proc eco_port_align {} {
  set eco_align_moves 0
  set eco_align_buffers 0
  set eco_align_block [ord::get_db_block]
  set eco_align_dbu   [$eco_align_block getDbUnitsPerMicron]
  set eco_port_pins   [port_register_pins 1]
  foreach clock {clk lite_clk} {
    set members {}
    foreach pin [flop_clock_pins $clock] {
      dict set members [get_full_name $pin] 1
    }
    set pins {}
    foreach pin $eco_port_pins {
      if {[dict exists $members [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set mean [mean_arrival $pins]

    # Plan every move on the tree as it stands, then make them
    set plans {}
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival eq "" || abs($arrival - $mean) <= $::eco_align_window} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net   [$iterm getNet]
      lassign [[$iterm getInst] getLocation] cx cy
      set best ""
      set best_cost 0.0
      foreach candidate [eco_align_candidates $net] {
        if {$candidate eq $net} {
          continue
        }
        set driver_arrival [eco_driver_arrival $candidate]
        if {$driver_arrival eq ""} {
          continue
        }
        lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
        set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($eco_align_dbu)}]
        for {set count 0} {$count <= 3} {incr count} {
          set gap  [expr {$driver_arrival + $count * $::eco_align_step - $mean}]
          set cost [expr {abs($gap) + $::eco_align_weight * $distance}]
          if {abs($gap) < $::eco_align_window && ($best eq "" || $cost < $best_cost)} {
            set best [list $candidate $count $driver_arrival $distance]
            set best_cost $cost
          }
        }
      }
      set name [get_full_name $pin]
      if {$best eq ""} {
        utl::warn FLW 921 [format "eco_port_align: %s at %.1f ps (%s mean %.1f ps): no net of its gated clock comes within %.0f ps" \
          $name $arrival $clock $mean $::eco_align_window]
        continue
      }
      lappend plans [list $iterm $name $arrival {*}$best]
    }

    foreach plan $plans {
      lassign $plan iterm name arrival candidate count driver_arrival distance
      if {$count == 0} {
        $iterm disconnect
        $iterm connect $candidate
      } else {
        lassign [[$iterm getInst] getLocation] x y
        set location [list [expr {$x / double($eco_align_dbu)}] [expr {$y / double($eco_align_dbu)}]]
        set load $iterm
        for {set i 0} {$i < $count} {incr i} {
          set buffer [add_clock_buffer clkbuf_eco_port_$eco_align_buffers $candidate [list $load] $location]
          set load [$buffer findITerm A]
          incr eco_align_buffers
        }
      }
      incr eco_align_moves
      utl::info FLW 922 [format "eco_port_align: %s at %.1f ps (%s mean %.1f ps) onto %s (driver at %.1f ps, %.1f um away) behind %d buffers" \
        $name $arrival $clock $mean [$candidate getName] $driver_arrival $distance $count]
    }
    utl::info FLW 923 [format "eco_port_align: %s port-register mean %.1f ps, %d registers outside %.0f ps, %d moved" \
      $clock $mean [llength $plans] $::eco_align_window [llength $plans]]
  }
  utl::info FLW 924 "eco_port_align: $eco_align_moves port registers moved, $eco_align_buffers clock buffers added"
}

# Offset of each clock's port registers from their mean, worst first
proc eco_port_skew_summary {title} {
  set port_pins [port_register_pins 1]
  set lines [list $title]
  foreach clock {clk lite_clk} {
    set members {}
    foreach pin [flop_clock_pins $clock] {
      dict set members [get_full_name $pin] 1
    }
    set pins {}
    foreach pin $port_pins {
      if {[dict exists $members [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set mean [mean_arrival $pins]
    set worst ""
    set worst_offset 0.0
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival ne "" && ($worst eq "" || abs($arrival - $mean) > abs($worst_offset))} {
        set worst [get_full_name $pin]
        set worst_offset [expr {$arrival - $mean}]
      }
    }
    lappend lines [format "%-8s %5d port registers, mean %.1f ps, worst %+.1f ps at %s" \
      $clock [llength $pins] $mean $worst_offset $worst]
  }
  return [join $lines \n]
}
