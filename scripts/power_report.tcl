# ------------------------------------------------------------------
# power_report.tcl    power of one load at the typical corner
# ------------------------------------------------------------------

# Run by power_loads.sh in OpenSTA, with its inputs in KVG_* variables
foreach lib $::env(KVG_LIBS) {
  read_liberty $lib
}
read_verilog $::env(KVG_NETLIST)
link_design kv_gather

# A routed design brings parasitics and a built clock tree. Without them
# the clocks stay ideal, as in the flow before the tree.
if {$::env(KVG_SPEF) ne ""} {
  read_spef $::env(KVG_SPEF)
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(KVG_SDC)

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

read_saif -scope $::env(KVG_SCOPE) $::env(KVG_SAIF)

# Every line but the unannotated count names a source of activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$annotated + $unannotated == 0} {
  puts "no activity annotation reported"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

report_power

# design_power gives internal, switching, leakage and total for the whole
# design, then sequential, combinational, clock, macro and pad cells.
set power      [sta::design_power [sta::cmd_scene]]
set total_mw   [expr {1e3 * [lindex $power 3]}]
set macro_mw   [expr {1e3 * [lindex $power 19]}]
set pad_mw     [expr {1e3 * [lindex $power 23]}]
set cell_mw    [expr {$total_mw - $macro_mw - $pad_mw}]
puts [format "POWER %s %.4f %.4f %.4f %.1f" $::env(KVG_LOAD) $total_mw $macro_mw $cell_mw $annotated_pct]

# ------------------------------------------------------------------
# Split by class
# ------------------------------------------------------------------

set clock_gate_pattern ICG*

# Buffers and inverters between a clock port and the clock pins of flops,
# gates and macros, found by walking up from each clock pin. The walk goes
# on through a clock gate to the tree above it.
array set tree_net {}
array set tree_buffer {}
proc walk_clock_net {net} {
  global tree_net tree_buffer clock_gate_pattern
  set name [get_full_name $net]
  if {[info exists tree_net($name)]} {
    return
  }
  set tree_net($name) 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      continue
    }
    if {[string match $clock_gate_pattern [get_name $lib_cell]]} {
      set inputs [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set tree_buffer([get_full_name $cell]) 1
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      continue
    }
    foreach input $inputs {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne ""} {
        walk_clock_net $input_net
      }
    }
  }
}

set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "name == clk"]]
foreach clock_pin $clock_pins {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net ne ""} {
    walk_clock_net $net
  }
}

# Dummy loads and unloaded buffers hang on a tree net but reach no clock pin
proc clock_load {cell} {
  global tree_net
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    return 0
  }
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  return [expr {$net ne "" && [info exists tree_net([get_full_name $net])]}]
}

array set register {}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

foreach class {clock_tree clock_gates flops combinational macros} {
  set class_mw($class) 0.0
  set class_count($class) 0
}

# Each instance with its class, when KVG_INSTANCES names a file
set instances ""
if {[info exists ::env(KVG_INSTANCES)] && $::env(KVG_INSTANCES) ne ""} {
  set instances [open $::env(KVG_INSTANCES) w]
  puts $instances "instance\tcell\tclass\ttotal_w"
}

# A clock gate counts as a gate even where all_registers lists it
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    set class macros
  } elseif {[string match $clock_gate_pattern $ref]} {
    set class clock_gates
  } elseif {[info exists register($name)]} {
    set class flops
  } elseif {[info exists tree_buffer($name)] || [clock_load $cell]} {
    set class clock_tree
  } else {
    set class combinational
  }
  set power_w [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set class_mw($class) [expr {$class_mw($class) + 1e3 * $power_w}]
  incr class_count($class)
  if {$instances ne ""} {
    puts $instances [join [list [string map {\\ {}} $name] $ref $class $power_w] \t]
  }
}
if {$instances ne ""} {
  close $instances
}
foreach class {clock_tree clock_gates flops combinational macros} {
  puts [format "POWER_CLASS %s %s %.4f %d" $::env(KVG_LOAD) $class $class_mw($class) $class_count($class)]
}
