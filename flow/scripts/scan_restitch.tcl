# ------------------------------------------------------------------
# scan_restitch.tcl    scan chains in clock-group order
# ------------------------------------------------------------------
#
# The chains stitched after global placement follow location only, so a
# flop's neighbour in the chain often hangs on another gate copy of the
# tree, and every such shift path becomes a hold repair. Once the tree is
# built, the chains are stitched again: flops that share a clock net stay
# together, and the groups follow each other by location. Chain lengths,
# the lite_clk lead of chain 0 and its lockup latch are kept.
#
# Sourced from post_cts.tcl after the tree is balanced.

global restitch_band
set restitch_block [ord::get_db_block]
set restitch_dbu   [$restitch_block getDbUnitsPerMicron]
set restitch_band  [expr {10.8 * $restitch_dbu}]
set restitch_chains 8

# Clock port behind a clock pin, through gates and buffers
proc restitch_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine over horizontal bands, of items {x y payload}
proc restitch_serpentine {items} {
  global restitch_band
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y / $restitch_band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Flops of one domain, grouped by clock net, groups in serpentine order
proc restitch_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    lappend keyed [list [expr {int($sx / $n)}] [expr {int($sy / $n)}] $members]
  }
  set order {}
  foreach members [restitch_serpentine $keyed] {
    set items {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend items [list $x $y $inst]
    }
    lappend order {*}[restitch_serpentine $items]
  }
  return $order
}

# ------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------

set lite_flops {}
set core_flops {}
foreach inst [$restitch_block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  switch [restitch_root [$inst findITerm CLK]] {
    lite_clk { lappend lite_flops $inst }
    clk      { lappend core_flops $inst }
    default  { error "scan_restitch: [$inst getName] has no clock port behind it" }
  }
}

set order [concat [restitch_order $lite_flops] [restitch_order $core_flops]]
set total [llength $order]
set lite_count [llength $lite_flops]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set latch [$restitch_block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  error "scan_restitch: no lockup latch scan_lockup_0"
}
set latch_output [[$latch findITerm Q] getNet]

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set start 0
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
  set length  [expr {($total - $start) / ($restitch_chains - $chain)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]

  # The chain starts behind the port's input buffer where there is one,
  # or the port would meet the first scan flop directly.
  set previous [[$restitch_block findBTerm "scan_in\[$chain\]"] getNet]
  set port_loads [$previous getITerms]
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match "BUF*" [[$port_buffer getMaster] getName]]} {
      set previous [[$port_buffer findITerm Y] getNet]
    }
  }
  set previous_domain ""
  set position 0
  foreach inst $members {
    set domain [expr {$start + $position < $lite_count ? "lite_clk" : "clk"}]

    # The latch passes the lite_clk side to the first clk flop. It sits by
    # the last lite_clk flop, whose clock net it shares: placed at the clk
    # end, its clock pin saw a 230 ps slew at SS.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      foreach pin {D CLK} {
        [$latch findITerm $pin] disconnect
      }
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_launch
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      set previous $latch_output
      puts $report "chain $chain lockup [$latch getName]"
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $report "chain $chain $position $domain [$inst getName]"

    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
    set previous_domain $domain
    set previous_launch [[$inst findITerm CLK] getNet]
    incr position
  }

  set buffer [$restitch_block findInst "scan_out_buffer_$chain"]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y

  utl::info FLW 912 "scan_restitch: chain $chain has $length flops"
  incr start $length
}
close $report
