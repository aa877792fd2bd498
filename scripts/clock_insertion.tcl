# ------------------------------------------------------------------
# clock_insertion.tcl    insertion delay of clk and lite_clk per corner
# ------------------------------------------------------------------

# Run as openroad -exit scripts/clock_insertion.tcl with KVG_CLOCK_DB and
# KVG_CLOCK_SPEF set, as scripts/clock_insertion.mk does. Each corner is
# measured in an OpenROAD session of its own, because the views of several
# corners loaded together mix.
set gap_limit  30.0
set plan_delay 300.0
set clocks     {clk lite_clk}
set corners    {slow fast}

set database    [expr {[info exists ::env(KVG_CLOCK_DB)] ? $::env(KVG_CLOCK_DB) : ""}]
set spef        [expr {[info exists ::env(KVG_CLOCK_SPEF)] ? $::env(KVG_CLOCK_SPEF) : ""}]
set parasitics  [expr {[info exists ::env(KVG_PARASITICS)] ? $::env(KVG_PARASITICS) : "spef"}]
set fault       [expr {[info exists ::env(KVG_FAULT)] ? $::env(KVG_FAULT) : ""}]
set out         [expr {[info exists ::env(KVG_CLOCK_OUT)] ? $::env(KVG_CLOCK_OUT) : "build/clock_insertion"}]

# Missing or wrong inputs
set input_fault ""
if {$database eq ""} {
  set input_fault "no database given in KVG_CLOCK_DB"
} elseif {![file exists $database]} {
  set input_fault "database $database not found"
} elseif {$parasitics ni {spef global_route}} {
  set input_fault "unknown parasitics source $parasitics"
} elseif {$parasitics eq "spef" && $spef eq ""} {
  set input_fault "no parasitics file given in KVG_CLOCK_SPEF"
} elseif {$parasitics eq "spef" && ![file exists $spef]} {
  set input_fault "parasitics file $spef not found"
} elseif {$fault ne "" && ![file exists $fault]} {
  set input_fault "fault case $fault not found"
}

# ------------------------------------------------------------------
# All corners
# ------------------------------------------------------------------

if {![info exists ::env(KVG_CLOCK_CORNER)]} {
  if {$input_fault ne ""} {
    puts "CLOCK_INSERTION FAIL $input_fault"
    exit 1
  }
  file mkdir $out

  set reasons {}
  foreach corner $corners {
    set log [file join $out $corner.log]
    set ::env(KVG_CLOCK_CORNER) $corner
    set status [catch {exec openroad -threads 1 -no_init -no_splash -exit [info script] >& $log}]

    set verdict ""
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[string match "clock_insertion: *" $line]} {
        puts $line
      } elseif {[regexp "^CORNER $corner (PASS|FAIL .*)\$" $line -> verdict]} {
        puts $line
      }
    }
    close $channel

    if {$verdict eq ""} {
      lappend reasons "$corner session ended without a verdict, see $log"
    } elseif {$verdict ne "PASS"} {
      lappend reasons [string range $verdict 5 end]
    } elseif {$status != 0} {
      lappend reasons "$corner session exited with an error after its verdict, see $log"
    }
  }

  if {[llength $reasons]} {
    puts "CLOCK_INSERTION FAIL [join $reasons {, }]"
    exit 1
  }
  puts "CLOCK_INSERTION PASS"
  exit 0
}

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------

set corner $::env(KVG_CLOCK_CORNER)

proc corner_fail {reason} {
  puts "CORNER $::corner FAIL $reason"
  exit 1
}

# Late rising arrival in ps of one clock at a pin, or "" where the pin has
# none of that clock or its value is not a finite number
proc late_arrival {pin clock} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "* clk_src $clock *" " [$path tag] "]} {
    return ""
  }
  if {[catch {expr {[$path arrival] * 1e12}} arrival] || !(abs($arrival) < 1e6)} {
    return ""
  }
  return $arrival
}

if {$input_fault ne ""} {
  corner_fail $input_fault
}
if {$corner ni $corners} {
  corner_fail "unknown corner $corner"
}

# Liberty of the corner
set process [dict get {slow SS fast FF} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date extension} {AO 211120 .lib.gz  INVBUF 220122 .lib.gz  OA 211120 .lib.gz
                                   SIMPLE 211120 .lib.gz  SEQ 220123 .lib} {
    set file $library/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date$extension
    if {![file exists $file]} {
      corner_fail "Liberty $file not found"
    }
    read_liberty $file
  }
}

# The macros have a typical view only, read at both corners
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  if {![file exists $library/$macro.lib]} {
    corner_fail "Liberty of $macro not found"
  }
  read_liberty $library/$macro.lib
}

read_db $database

# Parasitics
if {$parasitics eq "spef"} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "clock_insertion: $corner parasitics estimated from the global routes in $database, no SPEF read"
  } else {
    estimate_parasitics -placement
    puts "clock_insertion: $corner parasitics estimated from the placement of $database, no global routes and no SPEF read"
  }
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow constraints kv_gather.sdc]
set_propagated_clock [all_clocks]

if {$fault ne ""} {
  source $fault
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

sta::find_timing
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    corner_fail "clock $clock not defined at $corner"
  }

  set count 0
  set missing 0
  set sum 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![regexp {^(SDFH|DFF)} [[[$pin instance] cell] name]]} {
      continue
    }
    set arrival [late_arrival $pin $clock]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {$count == 0} {
      set earliest $arrival
      set latest $arrival
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
    set sum      [expr {$sum + $arrival}]
    incr count
  }

  if {$count + $missing == 0} {
    corner_fail "no flops of $clock found at $corner"
  }
  if {$missing > 0} {
    corner_fail "$missing of [expr {$count + $missing}] flops of $clock without a finite rising arrival of $clock at $corner"
  }
  set mean($clock) [expr {$sum / $count}]
  puts [format "clock_insertion: %-4s %-8s mean %6.1f min %6.1f max %6.1f flops %5d plan %.0f ps" \
    $corner $clock $mean($clock) $earliest $latest $count $plan_delay]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

# Paths between clk and lite_clk are timed as synchronous, so the two
# trees must end at the same mean.
set gap [expr {$mean(lite_clk) - $mean(clk)}]
puts [format "clock_insertion: %-4s gap      lite_clk %+6.1f from clk, limit %.0f ps" $corner $gap $gap_limit]
if {abs($gap) > $gap_limit} {
  corner_fail [format "lite_clk mean %.1f ps %s clk at %s, limit %.0f ps" \
    [expr {abs($gap)}] [expr {$gap > 0 ? "after" : "before"}] $corner $gap_limit]
}
puts "CORNER $corner PASS"
