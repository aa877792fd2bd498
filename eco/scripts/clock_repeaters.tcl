# ------------------------------------------------------------------
# clock_repeaters.tcl    a repeater for register clock pins far from their tree buffer
# ------------------------------------------------------------------

# Sourced by functional_eco.tcl (KVG_FECO_HOOK) after the patch's netlist
# change and before placement, in that script's scope: it reads $block and
# $db, appends each new cell to new_insts and gives it a fixed start in
# feco_start_at (database units), which the placement then legalises.
#
# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The tree builder can cluster a register with a buffer over
# 100 um away, and the wire then sets the slew whatever the buffer. In run
# 22, four registers 105 to 113 um from their buffer had 63.6 to 64.5 ps;
# the next farthest register clock pin, 61 um from its buffer, had 43.7 ps.
# In run 25 the same four corner-turn registers lay 74 to 81 um from their
# buffer, across the tile buffer's SRAM stack, and the three left on the
# wire read up to 69.9 ps; the next farthest, 64 um away, passed.
#
# On every net of the built tree (clknet_*) that a buffer drives, the
# register clock pins more than KVG_CLOCK_REPEATER_UM (70 um) from the
# driver, Manhattan distance between cell centres, move to a repeater of
# the tree's buffer type. The repeater starts halfway between the driver
# and those registers' centroid, so that each half of the old wire drives
# its own load, and its net takes the tree net's rule and signal type.
# Clock gates count as the tree's, not as registers. The cells and pins
# moved go to REPORT_DIR's 6_feco_clock_repeaters.rpt.

set repeater_master_name BUFx8_ASAP7_75t_L
set repeater_limit [expr {[env_var_exists_and_non_empty KVG_CLOCK_REPEATER_UM] ?
  $::env(KVG_CLOCK_REPEATER_UM) : 70.0}]
set repeater_master [$db findMaster $repeater_master_name]
if {$repeater_master eq "NULL"} {
  error "clock_repeaters.tcl: no master $repeater_master_name"
}
set repeater_dbu [$block getDbUnitsPerMicron]
set repeater_report [open $out_reports/6_feco_clock_repeaters.rpt w]
puts $repeater_report "clock_repeaters.tcl: register clock pins over $repeater_limit um from their tree buffer"

proc repeater_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeater_nets 0
set repeater_pins 0
set repeater_index 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [repeater_center [$driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [repeater_center $inst] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $repeater_dbu}]
    if {$distance > $repeater_limit} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set start_x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set start_y [expr {($driver_y + $sum_y / [llength $far]) / 2}]

  set name "clock_repeater_$repeater_index"
  incr repeater_index
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$new_net eq "NULL"} {
    error "clock_repeaters.tcl: net ${name}_net exists already"
  }
  $new_net setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set repeater [odb::dbInst_create $block $repeater_master $name]
  if {$repeater eq "NULL"} {
    error "clock_repeaters.tcl: instance $name exists already"
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $new_net
  lappend new_insts $repeater
  dict set feco_start_at $name [list $start_x $start_y]

  puts $repeater_report [format "%s: %s %s at %.3f %.3f, input on %s (driver %s)" $name \
    $repeater_master_name ${name}_net [expr {double($start_x) / $repeater_dbu}] \
    [expr {double($start_y) / $repeater_dbu}] [$net getName] [[$driver getInst] getName]]
  foreach entry $far {
    lassign $entry iterm x y distance
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $new_net
    puts $repeater_report [format "  %s, %.1f um from the driver" $pin $distance]
    incr repeater_pins
  }
  incr repeater_nets
}
puts $repeater_report "nets: $repeater_nets, register clock pins moved: $repeater_pins"
close $repeater_report
puts "Clock repeaters: $repeater_nets, on $repeater_pins register clock pins"
