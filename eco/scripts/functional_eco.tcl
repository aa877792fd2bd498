# ------------------------------------------------------------------
# functional_eco.tcl    patched register cones into the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
package require json

set started [clock seconds]
foreach name {KVG_FECO_OUT_VARIANT KVG_FECO_SYNTH KVG_FECO_IMPORT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "functional_eco.tcl: $name is not set"
  }
}
set out_variant $::env(KVG_FECO_OUT_VARIANT)
if {$out_variant eq $::env(FLOW_VARIANT)} {
  error "functional_eco.tcl: the result must go to a new variant, not to $out_variant itself"
}
set out_results [file join [file dirname $::env(RESULTS_DIR)] $out_variant]
set out_reports [file join [file dirname $::env(REPORTS_DIR)] $out_variant]
file mkdir $out_results $out_reports
file delete -force $out_results/6_1_fill.odb $out_results/6_1_fill.sdc $out_results/6_feco-failed.odb

set_thread_count $::env(NUM_CORES)

# Master, location and orientation of every instance
proc instance_geometry {block} {
  set geometry {}
  foreach inst [$block getInsts] {
    dict set geometry [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $geometry
}

# Pins of every signal net, as inst/pin and port names
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "functional_eco.tcl: no net $name"
  }
  return $net
}

proc find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "functional_eco.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional_eco.tcl: no pin $pin on $inst_name"
  }
  return $iterm
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# KVG_FECO_DB and KVG_FECO_STOP=place judge the import on an earlier,
# unrouted stage of the same flow without routing it.
set design_db [expr {[env_var_exists_and_non_empty KVG_FECO_DB] ? $::env(KVG_FECO_DB) : "6_final.odb"}]
set stop_after [expr {[env_var_exists_and_non_empty KVG_FECO_STOP] ? $::env(KVG_FECO_STOP) : "route"}]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$design_db
set block [ord::get_db_block]
set db [ord::get_db]

if {$stop_after ne "place" && ![design_is_routed]} {
  error "functional_eco.tcl: $design_db is not completely routed"
}

# ------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------

# The database's netlist against the patched synthesis, endpoint by
# endpoint (eco/scripts/cone_import.py). Cells are imported only where
# no database net already carries the function.
set database_netlist $out_results/6_feco_database.v
write_verilog $database_netlist
set liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*]
exec python3 $::env(KVG_FECO_IMPORT) $database_netlist $::env(KVG_FECO_SYNTH) \
  --liberty {*}$liberty --patch $out_results/6_feco_patch.json \
  --report $out_reports/6_feco_import.rpt >@ stdout 2>@ stderr
file delete $database_netlist

set handle [open $out_results/6_feco_patch.json]
set patch [json::json2dict [read $handle]]
close $handle

# The global router follows every change from here on
source_step_tcl PRE GLOBAL_ROUTE
if {![grt::have_routes]} {
  error "functional_eco.tcl: 6_final.odb holds no global route guides"
}
global_route -start_incremental

set geometry_before [instance_geometry $block]
set pins_before     [net_pins $block]

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------

foreach name [dict get $patch nets] {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "functional_eco.tcl: net $name exists already"
  }
}

set new_insts {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "functional_eco.tcl: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "functional_eco.tcl: instance [dict get $cell name] exists already"
  }
  dict for {pin net_name} [dict get $cell pins] {
    [find_iterm $block [dict get $cell name] $pin] connect [find_net $block $net_name]
  }
  lappend new_insts $inst
}

set old_nets {}
foreach item [dict get $patch connections] {
  set iterm [find_iterm $block [dict get $item inst] [dict get $item pin]]
  set was [$iterm getNet]
  if {$was eq "NULL" || [$was getName] ne [dict get $item was]} {
    error "functional_eco.tcl: [dict get $item inst]/[dict get $item pin] is not on [dict get $item was]"
  }
  $iterm disconnect
  $iterm connect [find_net $block [dict get $item net]]
  lappend old_nets $was
}

# KVG_FECO_HOOK, a script sourced here in this scope, may change the
# netlist further (eco/scripts/clock_repeaters.tcl). It appends its cells
# to new_insts, and feco_start_at gives a cell's start in database units
# in place of the mean of its pins.
set feco_start_at {}
if {[env_var_exists_and_non_empty KVG_FECO_HOOK]} {
  source $::env(KVG_FECO_HOOK)
}

# Old cone cells left without a load go, back from the nets that lost
# an endpoint. Sequential cells and cells that still drive something stay.
set removed_by_sweep {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [llength [$inst getITerms]] < 2} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend old_nets $input_net
    }
  }
  lappend removed_by_sweep "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its output, new cells included once they have a place. The
# other pins of a net it reads say nothing of where it belongs: a net
# such as test_mode has loads all over the die.
proc pin_place {iterm new_insts placed} {
  set inst [$iterm getInst]
  if {[lsearch -exact $new_insts $inst] >= 0 && ![dict exists $placed [$inst getName]]} {
    return {}
  }
  return [box_center [$inst getBBox]]
}

set placed {}
dict for {name start} $feco_start_at {
  set inst [$block findInst $name]
  $inst setLocation {*}$start
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $feco_start_at [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} {
          continue
        }
        set point [pin_place $other $new_insts $placed]
        if {[llength $point]} {
          lappend points $point
        }
      }
      foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "INPUT") != $output} {
          lappend points [box_center [$bterm getBBox]]
        }
      }
    }
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      $inst setLocation [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "functional_eco.tcl: [$inst getName] connects to nothing placed"
  }
}

# The detailed route runs without the fill, as the flow's did, since its
# decap cells carry first-metal obstructions. Every fill cell is recorded
# and taken out here, and after routing each one is put back where it
# was, under its own name, unless a new cell now covers it.
set dbu [$block getDbUnitsPerMicron]
set fill_record {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Fill taken out: [llength $fill_record] cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# KVG_FECO_PAD widens the sites kept free beside each new cell alone
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty KVG_FECO_PAD]} {
  set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] \
    -left $::env(KVG_FECO_PAD) -right $::env(KVG_FECO_PAD)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO cell %-10s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------

set geometry_after [instance_geometry $block]
set pins_after     [net_pins $block]

set added   {}
set resized {}
set moved   {}
set changed {}
dict for {name record} $geometry_after {
  if {![dict exists $geometry_before $name]} {
    if {![string match FECO_FILL_* $name]} {
      lappend added "$name [lindex $record 0]"
    }
    dict set changed $name 1
  } elseif {[dict get $geometry_before $name] ne $record} {
    set old_record [dict get $geometry_before $name]
    if {[lindex $old_record 0] ne [lindex $record 0]} {
      lappend resized "$name [lindex $old_record 0] [lindex $record 0]"
    } else {
      lappend moved "$name [lrange $old_record 1 end] [lrange $record 1 end]"
    }
    dict set changed $name 1
  }
}
set removed {}
foreach name [dict keys $geometry_before] {
  if {![dict exists $geometry_after $name]} {
    set master [lindex [dict get $geometry_before $name] 0]
    if {[[$db findMaster $master] getType] ne "CORE_SPACER"} {
      lappend removed "$name $master"
    }
  }
}

# A net is routed again when its pins changed or one of them moved
set rerouted {}
dict for {name pins} $pins_after {
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {$dirty} {
      break
    }
    set dirty [dict exists $changed [string range $pin 0 [string last / $pin]-1]]
  }
  if {$dirty} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

puts [format "ECO cells: %d added, %d removed, %d resized, %d moved; %d nets to route again" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
if {$stop_after eq "place"} {
  write_db $out_results/6_feco_placed.odb
  exit
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $out_reports/6_feco_congestion.rpt

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}

# The router reads a routed database's wires of nets with a non-default
# rule (the clock tree's, double spacing) without the TAPER that marks
# their pin vias: run 19 read about 1,245 spacing violations between
# those vias' first-metal landings and the rails, 18 nm apart as every
# cell pin is, on wires that release 1.0's own route had ended without.
# From iteration 2 on it ripped up routed nets to mend them. So the rule
# is taken off every net that keeps its wires, for the route alone, and
# put back after it. New and rerouted nets keep their rule. The router
# then writes those nets' wires again with every segment marked TAPER,
# shapes unchanged (run 20: 477 nets), so each is kept in a copy beside
# the block and put back where its shapes did not change.
set route_iterations [expr {[env_var_exists_and_non_empty KVG_FECO_ROUTE_ITERATIONS] ?
  $::env(KVG_FECO_ROUTE_ITERATIONS) : 64}]
lappend route_args -droute_end_iter $route_iterations -verbose 1 -output_drc $out_reports/6_feco_drc.rpt

set rerouted_set {}
foreach name $rerouted {
  dict set rerouted_set $name 1
}
set ndr_record {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $rerouted_set [$net getName]]} {
    dict set ndr_record [$net getName] $rule
  }
}
# The DEF before the route, with every rule in place, against the one
# after it tells which untouched nets the router took up (wire_diff.py).
# Both stay in the results for a look at what changed.
set def_before $out_results/6_feco_before_route.def
set def_after  $out_results/6_feco_after_route.def
write_def $def_before
set wire_copies {}
dict for {name rule} $ndr_record {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set holder [odb::dbNet_create $block feco_wire_copy]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    odb::dbNet_destroy $holder
    dict set wire_copies $name $copy
  }
  $net setNonDefaultRule NULL
}
puts "Non-default rules taken off [dict size $ndr_record] nets that keep their wires"

set route_started [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set access [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![llength $access]} {
    write_db $out_results/6_feco-failed.odb
    error "functional_eco.tcl: detailed route failed: $message"
  }
  set nets {}
  foreach {line pin} $access {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 $slash-1]]
    set term  [expr {$inst ne "NULL" ? [$inst findITerm [string range $pin $slash+1 end]] : [$block findBTerm $pin]}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "functional_eco.tcl: detailed route failed on pin $pin, which has no net"
    }
    lappend nets [[$term getNet] getName]
  }
  puts "Routing again with the wires of [join [lsort -unique $nets] {, }] removed"
  foreach name [lsort -unique $nets] {
    if {[dict exists $ndr_record $name]} {
      [$block findNet $name] setNonDefaultRule [dict get $ndr_record $name]
      dict unset ndr_record $name
    }
    dict set rerouted_set $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set route_seconds [expr {[clock seconds] - $route_started}]
dict for {name rule} $ndr_record {
  [$block findNet $name] setNonDefaultRule $rule
}
# The kept wires go back on the nets whose shapes the router left as they
# were; the text of every net is then compared with the DEF before.
set wire_diff [file join [file dirname $::env(KVG_FECO_IMPORT)] wire_diff.py]
write_def $def_after
set reshaped {}
foreach name [split [string trim [exec python3 $wire_diff --geometry $def_before $def_after 2>@ stderr]] \n] {
  dict set reshaped $name 1
}
set wires_restored 0
dict for {name copy} $wire_copies {
  if {[dict exists $reshaped $name]} {
    odb::dbWire_destroy $copy
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  incr wires_restored
}
puts "Wires put back as they were on $wires_restored nets with a non-default rule"
write_def $def_after
set changed_wires [split [string trim [exec python3 $wire_diff $def_before $def_after 2>@ stderr]] \n]
set taken_up 0
foreach name $changed_wires {
  if {$name ne "" && ![dict exists $rerouted_set $name]} {
    lappend rerouted $name
    incr taken_up
  }
}
puts "Nets with new wires: [llength $changed_wires], $taken_up of them untouched by the change and taken up by the router"
set rerouted [lsort -unique $rerouted]

if {![design_is_routed]} {
  write_db $out_results/6_feco-failed.odb
  error "functional_eco.tcl: the design has unrouted nets"
}
# A violation that names a rerouted net or a new cell is the ECO's and
# fails the stage. Any other lies on wires and cells that the ECO left as
# they were, and is counted.
set violations [drt::detailed_route_num_drvs]
set eco_objects {}
foreach name $rerouted {
  dict set eco_objects "net:$name" 1
}
foreach inst $new_insts {
  dict set eco_objects "inst:[$inst getName]" 1
}
set eco_violations 0
set other_violations 0
if {$violations > 0} {
  set handle [open $out_reports/6_feco_drc.rpt]
  set drc_text [read $handle]
  close $handle
  foreach line [split $drc_text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set ours 0
    foreach source $sources {
      if {[dict exists $eco_objects $source]} {
        set ours 1
      }
    }
    if {$ours} {
      incr eco_violations
    } else {
      incr other_violations
    }
  }
  if {$eco_violations + $other_violations != $violations} {
    write_db $out_results/6_feco-failed.odb
    error "functional_eco.tcl: $violations violations, but [expr {$eco_violations + $other_violations}] read from $out_reports/6_feco_drc.rpt"
  }
}
puts "Router violations: $violations, $eco_violations on ECO nets or cells, $other_violations on untouched wires and cells"
if {$eco_violations > 0} {
  write_db $out_results/6_feco-failed.odb
  error "functional_eco.tcl: $eco_violations routing violations on ECO nets or cells, see $out_reports/6_feco_drc.rpt"
}

# ------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------

# Fill back in place, then new fill in the gaps left around the new cells
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_restored 0
foreach entry $fill_record {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_restored
}
puts "Fill restored: $fill_restored of [llength $fill_record] cells"
global_connect

# The gaps around the new cells are filled in a session of its own
# (feco_fill.tcl), which also writes the constraints: in this one the
# placer still holds the rows as they were without fill and would fill
# every site again.
write_db  $out_results/6_feco_route.odb

set fill_removed [expr {[llength $fill_record] - $fill_restored}]

set report [open $out_reports/6_feco_cells.rpt w]
puts $report [format "functional ECO: %d s in all, %d s of detailed route (at most %d iterations)" \
  [expr {[clock seconds] - $started}] $route_seconds $route_iterations]
puts $report [format "router violations: %d, %d on ECO nets or cells, %d on untouched wires and cells" \
  $violations $eco_violations $other_violations]
puts $report [format "non-default rules taken off %d nets with wires for the route, %d of whose wires were put back as they were; %d untouched nets taken up by the router" \
  [dict size $ndr_record] $wires_restored $taken_up]
puts $report [format "%d added, %d removed, %d resized, %d moved; %d nets routed again; fill %d taken out for good" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted] \
  $fill_removed]
foreach {title entries} [list added $added removed $removed resized $resized moved $moved rerouted $rerouted] {
  puts $report "[llength $entries] $title"
  foreach entry $entries {
    puts $report "  $entry"
  }
}
close $report
puts [format "ECO cells: %d added, %d removed, %d resized, %d moved; %d nets routed again" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
