# ------------------------------------------------------------------
# clock_procs.tcl    clock arrivals, port registers and clock buffers
# ------------------------------------------------------------------
#
# Shared by the tree stage (post_cts.tcl) and the routed-database ECO
# (eco_port_align.tcl).

# Late rising clock arrival at a pin, worst over the corners, in ps
proc clock_arrival {pin} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Flop clock pins of one clock
proc flop_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [[[$pin instance] cell] name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock pins of the registers on port paths in the functional mode. The
# scan enable and test mode reach every flop and stand still there, and
# the resets reach the flops' reset logic only through the test-mode
# bypass. The tree stage leaves out the chain ends too, since the chains
# are stitched again after it. Sign-off counts them, so the
# routed-database ECO asks for them with chains set to 1.
proc port_register_pins {{chains 0}} {
  set skipped [expr {$chains ? {^(scan_en|test_mode|rst_n|lite_rst_n)} : {^(scan_|test_mode|rst_n|lite_rst_n)}}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp $skipped [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {$chains || ![string match "scan_out*" [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  return [get_pins -quiet -of_objects [get_cells -quiet -of_objects [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]] -filter "name == CLK"]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Clock nets below a net through tree buffers
proc buffered_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]
        && ![string match "clkbuf_macro_*" [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[buffered_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}

# A clock buffer at a location in um, driven from a net, taking over the
# given input pins
proc add_clock_buffer {name from loads location} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
