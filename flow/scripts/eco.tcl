# ------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set design_db [expr {[env_var_exists_and_non_empty KVG_ECO_DB] ? $::env(KVG_ECO_DB) : "6_final.odb"}]
if {![env_var_exists_and_non_empty KVG_ECO_OUT_VARIANT]} {
  error "eco.tcl: set KVG_ECO_OUT_VARIANT to the variant that receives the result"
}
set out_variant $::env(KVG_ECO_OUT_VARIANT)
if {$out_variant eq $::env(FLOW_VARIANT)} {
  error "eco.tcl: the result must go to a new variant, not to $out_variant itself"
}
set out_results [file join [file dirname $::env(RESULTS_DIR)] $out_variant]
set out_reports [file join [file dirname $::env(REPORTS_DIR)] $out_variant]
file mkdir $out_results $out_reports
file delete -force $out_results/6_1_fill.odb $out_results/6_1_fill.sdc $out_results/6_eco-failed.odb

set_thread_count $::env(NUM_CORES)

# Worst slack, total negative slack and failing endpoints at each corner, in ps
proc timing_summary {title} {
  set lines [list $title [format "%-6s %10s %12s %8s %10s %12s %8s" \
    corner setup tns failing hold tns failing]]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      lappend row [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] [llength $failing]
    }
    lappend lines [format "%-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
  }
  return [join $lines \n]
}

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

# Detailed wires of the named nets removed, for the router to route again
proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# The database is read without the SDC written beside it. That file
# holds the input delays with their reference pins, and OpenSTA can
# crash once such a delay is replaced, so the project SDC is read once,
# below, instead.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$design_db
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

if {![design_is_routed]} {
  error "eco.tcl: $design_db is not completely routed"
}

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# The parasitics are those that the final report extracted from this
# database with the kit's rules, one set for both corners. Extracting
# again in this session leaves the wires in a state on which the
# detailed router later fails ("pin not visited") and crashes.
set spef $::env(RESULTS_DIR)/[file rootname $design_db].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$design_db]} {
  error "eco.tcl: $spef is missing or older than $design_db"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets take the register nearest the mean clock arrival as
# reference, so the SDC is read on the extracted tree. Its set_load
# leaves the delays stale until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(KVG_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source [file join [file dirname [info script]] eco_port_align.tcl]

set before "[timing_summary {Before the ECO}]\n[eco_port_skew_summary {Port registers against their mean, slow corner}]"
puts $before


# ------------------------------------------------------------------
# Threshold-voltage swaps (KVG_ECO_MODE swap, the default)
# ------------------------------------------------------------------

set eco_mode [expr {[env_var_exists_and_non_empty KVG_ECO_MODE] ? $::env(KVG_ECO_MODE) : "swap"}]
if {$eco_mode ni {swap route}} {
  error "eco.tcl: KVG_ECO_MODE is swap or route, not $eco_mode"
}
if {$eco_mode eq "swap"} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  set ::eco_swaps {}
  eco_swap_port_skew $::eco_align_window
  eco_swap_clock_slew 70.0
  eco_swap_slew 320.0 0.95 fast $::env(HOLD_SLACK_MARGIN)

  # The timer keeps each net's reduced parasitics, so a swap that changes
  # the pin capacitance on a clock net does not reach the arrivals of its
  # other registers. Run 13 read hold +2.0 ps after the swaps and -0.1 ps
  # once extracted again, on a flop beside 30 that had been swapped. The
  # SPEF is read again before each round, and rounds go on until one
  # finds nothing to swap.
  for {set round 1} {$round <= 4} {incr round} {
    set swaps_before [llength $::eco_swaps]
    eco_swap_repair max slow $::env(SETUP_SLACK_MARGIN) fast $::env(HOLD_SLACK_MARGIN)
    eco_swap_repair min fast $::env(HOLD_SLACK_MARGIN) slow $::env(SETUP_SLACK_MARGIN)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    utl::info FLW 933 "eco_swap: round $round, [expr {[llength $::eco_swaps] - $swaps_before}] swaps"
    if {[llength $::eco_swaps] == $swaps_before} {
      break
    }
  }

  set report [open $out_reports/6_eco_cells.rpt w]
  puts $report "[llength $::eco_swaps] threshold-voltage swaps"
  foreach entry $::eco_swaps {
    puts $report "  [join $entry { }]"
  }
  close $report
  puts "ECO cells: [llength $::eco_swaps] threshold-voltage swaps, no cell added or moved, no net routed again"
}

# ------------------------------------------------------------------
# Buffers, resizing and routing (KVG_ECO_MODE route)
# ------------------------------------------------------------------

if {$eco_mode eq "route"} {

  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers

  set geometry_before [instance_geometry $block]
  set pins_before     [net_pins $block]

  # Repair rebuffers along the global routes, which a fresh session takes
  # from the guides kept in the database. Without them it stops with
  # RSZ-0074.
  source_step_tcl PRE GLOBAL_ROUTE
  if {![grt::have_routes]} {
    error "eco.tcl: $design_db holds no global route guides"
  }
  global_route -start_incremental

  # lite_clk root, once the global router follows the changes
  # The tree stage lengthens lite_clk to clk's mean arrival by a chain of
  # delay buffers at the port, measured on placement parasitics. Extracted,
  # clk comes out faster: run 12's routed database had lite_clk 35.4 ps
  # after clk at the slow corner (limit 30) and 14.8 ps at the fast one
  # (make clock-insertion). KVG_ECO_LITE_DELAY_REMOVE names how many of the
  # chain's buffers, from the port end, are taken out; the repair below then
  # sees the crossing paths with the shorter tree.
  set eco_reroute_nets {}
  if {[env_var_exists_and_non_empty KVG_ECO_LITE_DELAY_REMOVE] && $::env(KVG_ECO_LITE_DELAY_REMOVE) > 0} {
    set lite_port_net [[$block findBTerm lite_clk] getNet]
    for {set taken 0} {$taken < $::env(KVG_ECO_LITE_DELAY_REMOVE)} {incr taken} {
      set first ""
      foreach iterm [$lite_port_net getITerms] {
        if {[string match "lite_clk_delay_*" [[$iterm getInst] getName]]} {
          set first [$iterm getInst]
        }
      }
      if {$first eq ""} {
        error "eco.tcl: lite_clk drives no delay buffer, $taken taken out"
      }
      set out_net [[$first findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $first} {
          lappend loads $iterm
        }
      }
      set first_name [$first getName]
      odb::dbInst_destroy $first
      foreach iterm $loads {
        $iterm connect $lite_port_net
      }
      odb::dbNet_destroy $out_net
      puts "ECO lite_clk: delay buffer $first_name taken out, [llength $loads] loads onto lite_clk"
    }
    # Its wires still end at the removed buffer's pin
    lappend eco_reroute_nets [$lite_port_net getName]
  }

  # Port registers that extracted far from their clock's mean move onto
  # another net of their gated clock (eco_port_align.tcl).
  eco_port_align

  # Input ports that meet logic without a buffer get one at the port. On run
  # 12 the scan stitching had joined a chain head to scan_in[2] itself, and
  # sign-off's electrical check wants a buffer at every digital port.
  set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $iterm
      }
    }
    if {[llength $bare] == 0} {
      continue
    }
    set name "eco_port_buffer_$port_buffers"
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2000)}] \
                        [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
    puts "ECO port buffer $name on [$bterm getName], ahead of [llength [$buffered getITerms]] pins"
    incr port_buffers
  }

  # Slew and capacitance on the extracted wires: nets of about 100 loads
  # behind placement buffers reached 343 ps at the slow corner (limit 320).
  repair_design

  repair_timing_helper -setup
  repair_timing_helper -hold

  # ------------------------------------------------------------------
  # Legalization
  # ------------------------------------------------------------------

  # Only new and resized cells may move, so the rest are locked while the
  # placer runs.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $geometry_before $name]
        && [lindex [dict get $geometry_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ------------------------------------------------------------------
  # Changed cells and nets
  # ------------------------------------------------------------------

  set geometry_after [instance_geometry $block]
  set pins_after     [net_pins $block]

  set added   {}
  set resized {}
  set changed {}
  dict for {name record} $geometry_after {
    if {![dict exists $geometry_before $name]} {
      lappend added "$name [lindex $record 0]"
      dict set changed $name 1
    } elseif {[dict get $geometry_before $name] ne $record} {
      set old_master [lindex [dict get $geometry_before $name] 0]
      if {$old_master ne [lindex $record 0]} {
        lappend resized "$name $old_master [lindex $record 0]"
      }
      dict set changed $name 1
    }
  }
  set removed {}
  foreach name [dict keys $geometry_before] {
    if {![dict exists $geometry_after $name]} {
      lappend removed "$name [lindex [dict get $geometry_before $name] 0]"
    }
  }

  # A net is routed again when its pins changed or one of them moved.
  # KVG_ECO_REROUTE_NETS can name more, such as the net of a pin that
  # stopped an earlier run with DRT-1231.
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
  if {[env_var_exists_and_non_empty KVG_ECO_REROUTE_NETS]} {
    lappend rerouted {*}$::env(KVG_ECO_REROUTE_NETS)
  }
  lappend rerouted {*}$eco_reroute_nets
  set rerouted [lsort -unique $rerouted]
  destroy_wires $block $rerouted

  puts [format "ECO cells: %d added, %d resized, %d removed; %d nets to route again" \
    [llength $added] [llength $resized] [llength $removed] [llength $rerouted]]
  set added_masters {}
  foreach entry $added {
    dict incr added_masters [lindex $entry 1]
  }
  dict for {master count} $added_masters {
    puts [format "  %-28s %6d" $master $count]
  }

  set report [open $out_reports/6_eco_cells.rpt w]
  foreach {title entries} [list added $added resized $resized removed $removed] {
    puts $report "[llength $entries] $title"
    foreach entry $entries {
      puts $report "  $entry"
    }
  }
  close $report

  # ------------------------------------------------------------------
  # Routing
  # ------------------------------------------------------------------

  global_route -end_incremental -congestion_report_file $out_reports/6_eco_congestion.rpt

  # With nothing to route, the detailed router would still take its first
  # pass over the whole die (30 minutes at 14 threads on run 12).
  set route_needed [expr {[llength $rerouted] > 0}]
  if {!$route_needed} {
    puts "ECO: no cell or net changed, the routed wires stand"
  }

  # The router settings follow the flow's detailed route.
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  lappend route_args -verbose 1 -output_drc $out_reports/6_eco_drc.rpt

  # The router can stop with DRT-1231 on a pin of an untouched net that
  # a new cell now crowds. That net is routed afresh too, up to three
  # times, since the error names only the pin.
  for {set attempt 1} {$route_needed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || ![llength $pins]} {
      error "eco.tcl: detailed route failed: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 $slash-1]]
      if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $pin $slash+1 end]]
      } else {
        set term [$block findBTerm $pin]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco.tcl: detailed route failed on pin $pin, which has no net"
      }
      lappend nets [[$term getNet] getName]
    }
    puts "Routing again with the wires of [join [lsort -unique $nets] {, }] removed"
    destroy_wires $block [lsort -unique $nets]
  }

  if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
  }
  set violations [expr {$route_needed ? [drt::detailed_route_num_drvs] : 0}]
  if {$violations > 0} {
    write_db $out_results/6_eco-failed.odb
    error "eco.tcl: $violations routing violations remain, see $out_reports/6_eco_drc.rpt"
  }
}

# ------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------

# Swaps leave the fill where it was.
if {$eco_mode eq "route"} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect

write_db  $out_results/6_1_fill.odb
write_sdc -no_timestamp $out_results/6_1_fill.sdc

# The result is extracted only once it is written, since the wires are
# not fit for routing afterwards. The estimates that repair leaves on
# the nets it touched can read tens of ps worse than extraction.
set spef $out_results/6_1_fill.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef

set after "[timing_summary {After the ECO}]\n[eco_port_skew_summary {Port registers against their mean, slow corner}]"
puts $after

set report [open $out_reports/6_eco_timing.rpt w]
puts $report "$before\n\n$after"
close $report
