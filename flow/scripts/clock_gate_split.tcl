# ------------------------------------------------------------------
# clock_gate_split.tcl    clone clock gates over their registers
# ------------------------------------------------------------------
#
# Synthesis gives each enable one clock gate, however far its registers
# lie apart: a corner-turn gate drives 64 flops over 150 x 45 um, a tile
# buffer gate 512 flops over 50 x 137 um. The tree builder then gives each
# gated net a tree of its own, three or four levels deep, below a unit gate
# with its own tree, and balances the two levels badly (runs/05 to 07:
# 550 to 630 ps of insertion, 240 to 290 ps of skew at the slow corner).
#
# Here each gate is cloned so that every copy drives one compact group of
# its registers, and sits at the group's centre. The copies share the
# gate's clock, enable and test-enable nets, so the function is unchanged.
# Gates that drive registers only go first; a unit gate then splits over
# the copies below it and its own registers.
#
# Sourced from pre_cts.tcl. Reads ::kvg_split_leaf and ::kvg_split_unit,
# each {most_sinks widest_um}, when set.

global split_block split_dbu
set split_block  [ord::get_db_block]
set split_dbu    [$split_block getDbUnitsPerMicron]
set leaf_direct  [expr {[info exists ::env(KVG_LEAF_DIRECT)] && $::env(KVG_LEAF_DIRECT)}]
set split_leaf   [expr {[info exists ::kvg_split_leaf] ? $::kvg_split_leaf : ($leaf_direct ? {16 20.0} : {32 30.0})}]
set split_unit   [expr {[info exists ::kvg_split_unit] ? $::kvg_split_unit : {24 40.0}}]

# Input pins on a net, each as {x y iterm}, at the pin's instance origin
proc split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  return $sinks
}

# Halve a group along its longer side until each part holds at most
# most_sinks pins within widest_um on either side
proc split_groups {sinks most_sinks widest_um} {
  global split_dbu
  set xs [lsort -integer [lmap s $sinks {lindex $s 0}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set width  [expr {([lindex $xs end] - [lindex $xs 0]) / double($split_dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($split_dbu)}]
  set count  [llength $sinks]
  if {$count <= 1 || ($count <= $most_sinks && $width <= $widest_um && $height <= $widest_um)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$count / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $most_sinks $widest_um] \
    [split_groups [lrange $sorted $half end] $most_sinks $widest_um]]
}

# Span of a group in um, the larger of its width and height
proc split_span {group} {
  global split_dbu
  set xs [lsort -integer [lmap s $group {lindex $s 0}]]
  set ys [lsort -integer [lmap s $group {lindex $s 1}]]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($split_dbu)}]
}

# Halving leaves a register or two alone wherever a gate's registers lie
# apart (run 11: 208 copies drove one flop, 427 two). Every copy puts
# 2.3 fF of clock pin on the ungated tree, a flop's clock pin 0.5 fF, so
# such a copy costs more clock power at idle than the registers it stops.
# A group of fewer than most_sinks / 4 pins joins the nearest group of the
# same gate when the two stay within half as many pins again and twice
# the span.
proc split_merge_small {groups most_sinks widest_um} {
  set small    [expr {max(2, $most_sinks / 4)}]
  set most     [expr {$most_sinks + $most_sinks / 2}]
  set widest   [expr {2.0 * $widest_um}]
  set merged 1
  while {$merged && [llength $groups] > 1} {
    set merged 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] >= $small} {
        continue
      }
      lassign [split_centre $group] gx gy
      set best -1
      set best_distance 0
      for {set j 0} {$j < [llength $groups]} {incr j} {
        if {$j == $i} {
          continue
        }
        set other [lindex $groups $j]
        if {[llength $group] + [llength $other] > $most} {
          continue
        }
        if {[split_span [concat $group $other]] > $widest} {
          continue
        }
        lassign [split_centre $other] ox oy
        set distance [expr {abs($ox - $gx) + abs($oy - $gy)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $j
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        set joined [concat [lindex $groups $best] $group]
        set groups [lreplace $groups $best $best $joined]
        set groups [lreplace $groups $i $i]
        set merged 1
        break
      }
    }
  }
  return $groups
}

proc split_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach sink $group {
    set sx [expr {$sx + [lindex $sink 0]}]
    set sy [expr {$sy + [lindex $sink 1]}]
  }
  set n [llength $group]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Split one gate; returns the number of copies added
proc split_gate {gate limits} {
  global split_block
  lassign $limits most_sinks widest_um
  set gclk   [[$gate findITerm GCLK] getNet]
  set groups [split_merge_small [split_groups [split_sinks $gclk] $most_sinks $widest_um] \
    $most_sinks $widest_um]

  # The first group stays with the gate, which moves to its centre
  lassign [split_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set added 0
  foreach group [lrange $groups 1 end] {
    incr added
    set name  "[$gate getName]_split_$added"
    set clone [odb::dbInst_create $split_block [$gate getMaster] $name]
    set net   [odb::dbNet_create $split_block "${name}_gclk"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [split_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
  return $added
}

# ------------------------------------------------------------------
# Gates in order: those over registers alone, then those over gates
# ------------------------------------------------------------------

set leaf_gates {}
set unit_gates {}
foreach inst [$split_block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set over_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      set over_gate 1
    }
  }
  if {$over_gate} {
    lappend unit_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}

set leaf_added 0
foreach gate $leaf_gates {
  incr leaf_added [split_gate $gate $split_leaf]
}
set unit_added 0
foreach gate $unit_gates {
  incr unit_added [split_gate $gate $split_unit]
}
utl::info FLW 910 [format "clock_gate_split: %d register gates gained %d copies (%s), %d unit gates gained %d (%s)" \
  [llength $leaf_gates] $leaf_added $split_leaf [llength $unit_gates] $unit_added $split_unit]

# The copies load the enable and scan-enable nets that placement had
# buffered (the scan-enable tree missed setup by 700 ps without this).
global_connect
repair_design
# The stage sets the cells' padding only after this hook.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ------------------------------------------------------------------
# Leaf gates without a tree of their own
# ------------------------------------------------------------------

# With KVG_LEAF_DIRECT set, each register gate's copy drives its group of
# at most 16 registers itself, and the tree builder gets only the nets
# from the clock ports down to the register gates. On the stock setting
# every copy's net got a root and two branch BUFx12 (run 10: 5,400
# buffers for 1,356 copies). The tree builder cannot find a net whose
# name holds an escaped bracket (CTS-0056), so such nets are renamed.
# A gate's net needs a tree when it drives gates, or more registers or a
# wider group than a gate drives alone
proc split_needs_tree {net} {
  set sinks [split_sinks $net]
  foreach sink $sinks {
    if {[string match "ICG*" [[[[lindex $sink 2] getInst] getMaster] getName]]} {
      return 1
    }
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  set group [split_merge_small [split_groups $sinks 16 20.0] 16 20.0]
  return [expr {[llength $group] > 1}]
}

if {$leaf_direct} {
  set tree_nets {}
  set pending {}
  foreach port {clk lite_clk} {
    lappend pending [[$split_block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $tree_nets} {
      continue
    }
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "ICG*" $master]} {
        set gclk [[$inst findITerm GCLK] getNet]
        if {[split_needs_tree $gclk]} {
          lappend pending $gclk
        }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }

  set renamed 0
  set names {}
  foreach net $tree_nets {
    set name [$net getName]
    if {[regexp {[][\\]} $name]} {
      set new_name [regsub -all {[][\\]} $name _]
      foreach {macro macro_net} $::macro_clock_nets {
        if {$macro_net eq $name} {
          dict set ::macro_clock_nets $macro $new_name
        }
      }
      $net rename $new_name
      set name $new_name
      incr renamed
    }
    lappend names $name
  }
  set saved [open $::env(RESULTS_DIR)/4_macro_clock_nets.tcl w]
  puts $saved [list set ::macro_clock_nets $::macro_clock_nets]
  close $saved

  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names " "]]
  utl::info FLW 916 [format "clock_gate_split: trees on %d nets (%d renamed), register gates drive their groups" \
    [llength $names] $renamed]
}
