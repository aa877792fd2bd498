# ------------------------------------------------------------------
# post_cts.tcl    macro clocks, lite_clk delay, repair on the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

set_propagated_clock [all_clocks]


# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# Each SRAM goes back onto its own gated unit clock, behind a buffer of
# its own beside the pin. Nets behind a further clock gate carry other
# enables, so only buffered nets of the same unit clock qualify. Of
# those, the net is taken whose arrival, with the buffer, comes closest
# to 70 ps ahead of the flop mean at the slow corner (about 40 ps at the
# fast one), with 1 ps charged for every 2 um from the pin. The macros
# need 50 ps of hold on every input, so a clock level with the flops
# would cost about five hold buffers on each of their 1,700 inputs. The
# register-to-macro paths are a single stage and keep the setup margin.
set macro_lead      70.0
set buffer_delay    25.0
set distance_weight  0.5
set clk_pins [flop_clock_pins clk]
set target [expr {[mean_arrival $clk_pins] - $macro_lead - $buffer_delay}]

set index 0
dict for {name net_name} $::macro_clock_nets {
  set pin [[$block findInst $name] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set best ""
  set best_cost 0.0
  set candidates [buffered_nets [$block findNet $net_name]]
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    set prefix "[[$driver getInst] getName]_split_*"
    foreach inst [$block getInsts] {
      if {[string match $prefix [$inst getName]]} {
        lappend candidates [[$inst findITerm GCLK] getNet]
      }
    }
  }
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set arrival [clock_arrival [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver_inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance_weight * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }

  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  add_clock_buffer clkbuf_macro_$index $best [list $pin] $location
  incr index
  puts [format "  %-56s on %s, %.1f ps, %.1f um away" $name [$best getName] $best_arrival $best_distance]
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# lite_clk insertion delay
# ------------------------------------------------------------------

# Paths between clk and lite_clk are timed as synchronous, so the short
# lite_clk tree is lengthened at its root to the clk tree's mean arrival
# at the slow corner. A shorter tree would need hold buffers on every
# crossing bit.
#
# The target sits 26 ps ahead of the clk mean. On run 12 the tree was
# balanced here to within a few ps on placement parasitics, and with the
# routed SPEF lite_clk came out 35.4 ps after clk at SS (14.8 ps at FF):
# the long clk tree is estimated slower than it extracts.
set lite_lead 26.0
set lite_pins [flop_clock_pins lite_clk]
set clk_mean  [mean_arrival $clk_pins]
set lite_mean [mean_arrival $lite_pins]
puts [format "Insertion delay before balancing: clk %.1f ps, lite_clk %.1f ps, target %.1f ps" \
  $clk_mean $lite_mean [expr {$clk_mean - $lite_lead}]]

set lite_net [[$block findBTerm lite_clk] getNet]
set port_box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set port_location [list [expr {[$port_box xCenter] / double($dbu)}] \
                        [expr {[$port_box yMin] / double($dbu) - 3.0}]]

# The first buffer measures the delay of one, the rest go in together.
set ::lite_delay_buffers 0
set step 0.0
while {$clk_mean - $lite_lead - $lite_mean > $step / 2 && $::lite_delay_buffers < 32} {
  set count [expr {$step > 0 ? max(1, round(($clk_mean - $lite_lead - $lite_mean) / $step)) : 1}]
  for {set i 0} {$i < $count} {incr i} {
    add_clock_buffer lite_clk_delay_$::lite_delay_buffers $lite_net [$lite_net getITerms] $port_location
    incr ::lite_delay_buffers
  }
  estimate_parasitics -placement
  set before $lite_mean
  set lite_mean [mean_arrival $lite_pins]
  set step [expr {($lite_mean - $before) / $count}]
}
puts [format "Insertion delay after %d delay buffers: clk %.1f ps, lite_clk %.1f ps" \
  $::lite_delay_buffers $clk_mean $lite_mean]

# Port registers within 20 ps of their clock's mean
source [file join [file dirname [info script]] port_clock_align.tcl]

# Gate copies and clock buffers that the moves above left without a load
# (run 11: 59 gate copies) are removed; each still took its clock pin's
# 2.3 fF on the ungated tree. Their enable and clock nets stay connected
# to the other copies.
proc remove_unloaded_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match "ICG*" $master]} {
        set output [$inst findITerm GCLK]
      } elseif {[string match "BUF*" $master] && [[$inst findITerm A] getNet] ne "NULL"
                && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}
utl::info FLW 917 "post_cts: [remove_unloaded_clock_cells] gate copies and clock buffers without a load removed"

# Scan chains again, in the order of the clock groups as they now stand
source [file join [file dirname [info script]] scan_restitch.tcl]

# ------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(KVG_SDC)
estimate_parasitics -placement

unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

# The platform bars the HB delay cells with every other weak cell. Hold
# repair with them freed needed 3,147 buffers where it had needed 6,492 on
# the same tree.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set hold_before [llength [get_cells -quiet hold*]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree report
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_clock_trees.rpt w]
puts $report "Clock trees after repair (ps)\n"

foreach clock {clk lite_clk} {
  foreach scene {slow fast} {
    puts $report "$clock at the $scene corner"
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $scene -digits 1
    puts $report [sta::redirect_string_end]
  }
}
puts $report [format "lite_clk delay buffers   %d" $::lite_delay_buffers]

puts $report "\nMacro clock pins against the clk flop mean, slow corner late"
set clk_mean [mean_arrival $clk_pins]
puts $report [format "  %-56s %8.1f" "clk flop mean" $clk_mean]
dict for {name net_name} $::macro_clock_nets {
  set arrival [clock_arrival [get_pins $name/clk]]
  puts $report [format "  %-56s %8.1f %+7.1f" $name $arrival [expr {$arrival - $clk_mean}]]
}

# Registers on port paths, which sign-off holds to 30 ps of the mean
set port_pins [port_register_pins]
foreach clock {clk lite_clk} {
  set clock_pins [expr {$clock eq "clk" ? $clk_pins : $lite_pins}]
  set mean [mean_arrival $clock_pins]
  set member {}
  foreach pin $clock_pins {
    dict set member $pin 1
  }
  set outside 0
  set worst 0.0
  foreach pin $port_pins {
    if {![dict exists $member $pin]} {
      continue
    }
    set offset [expr {[clock_arrival $pin] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > 30.0} {
      incr outside
      puts $report [format "  %-56s %+7.1f" [get_full_name $pin] $offset]
    }
  }
  puts $report [format "%s port registers: %d beyond 30 ps of the mean %.1f, worst %.1f" $clock $outside $mean $worst]
}

set hold_after [llength [get_cells -quiet hold*]]
puts $report [format "\nHold buffers             %d" [expr {$hold_after - $hold_before}]]
foreach scene {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene] 0]
    puts $report [format "Worst %s slack, %-4s    %s" $side $scene [get_property $path slack]]
  }
}
close $report
