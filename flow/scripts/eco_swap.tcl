# ------------------------------------------------------------------
# eco_swap.tcl    threshold-voltage swaps on the routed database
# ------------------------------------------------------------------
#
# The three Vt flavours of a cell have the same outline and pins and differ
# only in their implant layers, so a swap needs no placement or routing
# step. On run 13 an ECO with 46 hold buffers took 44 minutes for the
# detailed router's first pass over the die, left 1,517 violations and
# then stopped on a pin without access point; this one writes the
# database as soon as the swaps are made. Sourced by eco.tcl with the
# routed database's SPEF and the project SDC read.

set eco_vt_order {R L SL}

# Master of the same cell one flavour slower (-1) or faster (+1), or NULL
proc eco_vt_neighbour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $::eco_vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_vt_order]} {
    return NULL
  }
  return [[ord::get_db] findMaster "$stem[lindex $::eco_vt_order $index]"]
}

# Worst slack in ps of the paths through a pin at one corner
proc eco_pin_slack {pin corner side} {
  set ends [find_timing_paths -through $pin -path_delay $side -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Worst slack in ps at an endpoint pin at one corner
proc eco_end_slack {pin corner side} {
  set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Cells on the data part of a path, launching register first and the
# capturing register left out, each with its output pin on the path
proc eco_data_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      set start $i
    }
  }
  set cells {}
  foreach pin [lrange $pins $start end-1] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      lappend cells [list [$iterm getInst] $pin]
    }
  }
  return $cells
}

# Swap inst one flavour in direction step if the other check keeps its
# margin on the paths through the cell's output; returns 1 when kept
proc eco_try_swap {inst pin step guard_corner guard_side guard_margin} {
  set master [$inst getMaster]
  set other  [eco_vt_neighbour $master $step]
  if {$other eq "NULL"} {
    return 0
  }
  set before [eco_pin_slack $pin $guard_corner $guard_side]
  $inst swapMaster $other
  set after [eco_pin_slack $pin $guard_corner $guard_side]
  if {$after < $guard_margin && $after < $before} {
    $inst swapMaster $master
    return 0
  }
  lappend ::eco_swaps [list [$inst getName] [$master getName] [$other getName]]
  return 1
}

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------

# Each failing endpoint in turn: the cells on its worst path move one
# flavour at a time, from the launching register on, until the endpoint
# meets its margin or no cell can move without breaking the other check.
proc eco_swap_repair {side corner margin guard_corner guard_margin} {
  set step        [expr {$side eq "max" ? 1 : -1}]
  set guard_side  [expr {$side eq "max" ? "min" : "max"}]
  # -slack_max takes the SDC's time unit (ps); paths report slack in s.
  set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  # Path ends go stale once a cell is swapped, so only their pins are kept.
  set end_pins {}
  foreach path_end $ends {
    lappend end_pins [[$path_end path] pin]
  }
  set fixed 0
  set left  {}
  foreach end_pin $end_pins {
    set tried {}
    for {set round 0} {$round < 12} {incr round} {
      set slack [eco_end_slack $end_pin $corner $side]
      if {$slack >= $margin} {
        incr fixed
        break
      }
      set worst [lindex [find_timing_paths -to $end_pin -path_delay $side -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set moved 0
      foreach cell [eco_data_cells $worst] {
        lassign $cell inst pin
        if {[dict exists $tried [$inst getName]]} {
          continue
        }
        dict set tried [$inst getName] 1
        if {[eco_try_swap $inst $pin $step $guard_corner $guard_side $guard_margin]} {
          set moved 1
          break
        }
      }
      if {!$moved} {
        break
      }
    }
    set slack [eco_end_slack $end_pin $corner $side]
    if {$slack < $margin} {
      lappend left [format "%s %.1f" [get_full_name $end_pin] $slack]
    }
  }
  utl::info FLW 931 [format "eco_swap: %s at %s, %d endpoints under %.1f ps, %d left" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $ends] $margin [llength $left]]
  foreach line $left {
    puts "  left: $line"
  }
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# A port register later than the window after its clock's port-register
# mean gets the clock cells on its own branch one flavour faster, nearest
# first and at most six, until it is inside the window less 5 ps, and one
# earlier than the window before the mean gets them one flavour slower.
# Cells that clock more than 64 registers are left alone, so that the rest
# of the tree stays where the repair found it. An early register is a
# chain head that the scan stitch joined to its port after the tree
# (run 22: u_assemble.scales[95]_reg, 61 ps before the mean).
proc eco_swap_port_skew {window} {
  set port_pins [port_register_pins 1]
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
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival eq "" || abs($arrival - $mean) <= $window} {
        continue
      }
      set step [expr {$arrival > $mean ? 1 : -1}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set swapped 0
      while {$swapped < 6 && $step * ([clock_arrival $pin] - $mean) > $window - 5.0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[llength [$net getITerms]] > 65} {
          break
        }
        set other [eco_vt_neighbour [$inst getMaster] $step]
        if {$other ne "NULL"} {
          lappend ::eco_swaps [list [$inst getName] [[$inst getMaster] getName] [$other getName]]
          $inst swapMaster $other
          incr swapped
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      utl::info FLW 932 [format "eco_swap: %s from %+.1f to %+.1f ps of the %s port-register mean, %d clock cells %s" \
        [get_full_name $pin] [expr {$arrival - $mean}] [expr {[clock_arrival $pin] - $mean}] $clock $swapped \
        [expr {$step > 0 ? "faster" : "slower"}]]
    }
  }
}

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# Sign-off holds the register clock pins to 60 ps at TT, a corner that
# this session does not load. The driver of each clock net with a register
# pin at the limit or more at the slow corner gets one flavour faster. On
# run 22's database a BUFx8 tree buffer to eight flops gave 66.3 ps at TT
# in sign-off and 73.5 ps at the slow corner here, and the slowest pin that
# sign-off passed read 67.1 ps here, so the limit is 70 ps.
proc eco_swap_clock_slew {limit} {
  set nets {}
  set read 0
  foreach clock {clk lite_clk} {
    foreach pin [flop_clock_pins $clock] {
      incr read
      if {[get_property $pin slew_max] >= $limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set nets [$net getName] $net
      }
    }
  }
  if {$read == 0} {
    error "eco_swap_clock_slew: no clock pin read"
  }
  set swapped 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set faster [eco_vt_neighbour [$inst getMaster] 1]
    if {$faster eq "NULL"} {
      puts "  clock slew: $name, driver [$inst getName] has no faster flavour"
      continue
    }
    lappend ::eco_swaps [list [$inst getName] [[$inst getMaster] getName] [$faster getName]]
    $inst swapMaster $faster
    puts "  clock slew: $name, driver [$inst getName] now [$faster getName]"
    incr swapped
  }
  utl::info FLW 935 [format "eco_swap: clock-pin slew, %d pins read, %d nets at %.0f ps or more at the slow corner, %d drivers swapped" \
    $read [dict size $nets] $limit $swapped]
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# Each data net whose worst pin slew comes within the fraction of the
# library's limit gets its driver one flavour faster, as long as hold
# through it keeps its margin. Run 16's routed database had one INVx1
# driving 76 um of wire to a single load at 329 ps once sign-off extracted
# it (limit 320 ps), and the ECO's timer reads the same. The check starts
# under the limit to leave room for the setup and hold swaps that follow,
# which change pin loads. Clock nets are left to the tree.
proc eco_swap_slew {limit fraction guard_corner guard_margin} {
  set drivers {}
  set read 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq "NULL" || [llength [get_property $driver_pin clocks]] > 0} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      incr read
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst >= $fraction * $limit} {
      dict set drivers [[$driver getInst] getName] [list $driver $driver_pin $worst]
    }
  }
  if {$read == 0} {
    error "eco_swap_slew: no pin slew read"
  }
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry driver pin worst
    if {[eco_try_swap [$driver getInst] $pin 1 $guard_corner min $guard_margin]} {
      incr swapped
    }
    puts [format "  slew: %s %.1f ps, %s" [get_full_name $pin] $worst \
      [[[$driver getInst] getMaster] getName]]
  }
  utl::info FLW 934 [format "eco_swap: slew, %d pins read, %d drivers at %.0f%% of %.0f ps or more, %d swapped" \
    $read [dict size $drivers] [expr {$fraction * 100}] $limit $swapped]
}
