# ------------------------------------------------------------------
# bump_sources.tcl    supply feed points under the bump array
# ------------------------------------------------------------------

# Run as openroad -exit scripts/bump_sources.tcl with KVG_BUMP_DB set to the
# database and KVG_BUMP_BLOCK to the TOML block to write.
set bump_pitch_um 50.0
set pad_um        16.0
set feed_step_um  2.0
set layer_name    M9

proc fail_bumps {message} {
  puts "BUMP_SOURCES FAIL $message"
  exit 1
}

set database $::env(KVG_BUMP_DB)
if {![file exists $database]} {
  fail_bumps "database $database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(round(log10($dbu)))}]

# ------------------------------------------------------------------
# Straps of each supply net
# ------------------------------------------------------------------

# A strap is kept as {centre low high}: centre across the strap, extent along it
foreach kind {POWER GROUND} {
  set nets($kind) {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne $kind} {
      continue
    }
    set found {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set across [expr {[$box xMax] - [$box xMin]}]
        set along  [expr {[$box yMax] - [$box yMin]}]
        if {$along >= $across} {
          set axis x
          lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax]]
        } else {
          set axis y
          lappend found [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box xMin] [$box xMax]]
        }
        set net_axis([$net getName]) $axis
      }
    }
    if {[llength $found] > 0} {
      lappend nets($kind) [$net getName]
      set straps([$net getName]) [lsort -real -index 0 $found]
    }
  }
  if {[llength $nets($kind)] == 0} {
    fail_bumps "no $layer_name strap on any $kind net in $database"
  }
  if {[llength $nets($kind)] > 1} {
    fail_bumps "several $kind nets with $layer_name straps ([join $nets($kind) {, }]), one bump pattern serves one pair"
  }
}
set power_net  [lindex $nets(POWER) 0]
set ground_net [lindex $nets(GROUND) 0]
set axis $net_axis($power_net)
if {$net_axis($ground_net) ne $axis} {
  fail_bumps "$power_net and $ground_net straps on $layer_name run in different directions"
}

# ------------------------------------------------------------------
# Bump array centred in the die
# ------------------------------------------------------------------

set pitch [expr {round($bump_pitch_um * $dbu)}]
set pad   [expr {round($pad_um * $dbu)}]
set half  [expr {$pad / 2}]
set feed_step [expr {round($feed_step_um * $dbu)}]
set die   [$block getDieArea]
foreach side {x y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
  set count($side) [expr {($high - $low - $pad) / $pitch + 1}]
  if {$count($side) < 1} {
    fail_bumps "die is narrower than one $pad_um um pad along $side"
  }
  set first($side) [expr {$low + ($high - $low - ($count($side) - 1) * $pitch) / 2}]
  set die_low($side)  $low
  set die_high($side) $high
}

# The bump moves across its straps, along the other axis it stays put.
if {$axis eq "x"} {
  set along y
} else {
  set along x
}

# A moved pad stays in its own pitch cell, so it never reaches a neighbour.
set max_shift [expr {($pitch - $pad) / 2}]

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# A strap counts for a pad when its centre line lies under the pad and its
# extent reaches the pad centre. The feed point is on that centre line.
proc straps_under {net_straps centre height half} {
  set hits {}
  foreach strap $net_straps {
    lassign $strap line low high
    if {abs($line - $centre) <= $half && $height >= $low && $height <= $high} {
      lappend hits $line
    }
  }
  return $hits
}

set bumps 0
set moved 0
set dropped 0
set points($power_net)  {}
set points($ground_net) {}
for {set row 0} {$row < $count(y)} {incr row} {
  for {set column 0} {$column < $count(x)} {incr column} {
    set position(x) [expr {$first(x) + $column * $pitch}]
    set position(y) [expr {$first(y) + $row * $pitch}]
    incr bumps

    # Checkerboard with the power net on the lower left bump
    if {($row + $column) % 2 == 0} {
      set net $power_net
    } else {
      set net $ground_net
    }

    set centre $position($axis)
    set height $position($along)
    set lines [straps_under $straps($net) $centre $height $half]
    if {[llength $lines] == 0} {
      set nearest {}
      foreach strap $straps($net) {
        lassign $strap line low high
        if {$height < $low || $height > $high} {
          continue
        }
        if {$line - $half < $die_low($axis) || $line + $half > $die_high($axis)} {
          continue
        }
        set shift [expr {abs($line - $centre)}]
        if {$shift <= $max_shift && ($nearest eq "" || $shift < abs($nearest - $centre))} {
          set nearest $line
        }
      }
      if {$nearest eq ""} {
        incr dropped
        puts [format "bump_sources: dropped %s bump at (%.*f, %.*f), no strap within %.*f um" \
          $net $digits [expr {double($position(x)) / $dbu}] $digits [expr {double($position(y)) / $dbu}] \
          $digits [expr {double($max_shift) / $dbu}]]
        continue
      }
      incr moved
      set lines [straps_under $straps($net) $nearest $height $half]
    }

    # The pad lands on the strap over its whole width, so the strap carries
    # feed points every feed_step_um along the pad, not only at its centre.
    # With a single point each bump fed the grid through one strap-wide
    # square (run 12: 7.6% drop on VDD, limit 3%).
    foreach line $lines {
      foreach strap $straps($net) {
        lassign $strap strap_line strap_low strap_high
        if {$strap_line == $line && $height >= $strap_low && $height <= $strap_high} {
          break
        }
      }
      for {set offset [expr {-$half}]} {$offset <= $half} {incr offset $feed_step} {
        set at [expr {$height + $offset}]
        if {$at < $strap_low || $at > $strap_high} {
          continue
        }
        set feed($axis)  $line
        set feed($along) $at
        lappend points($net) [list $feed(x) $feed(y)]
      }
    }
  }
}
puts "bump_sources: $bumps bumps, $moved moved onto a strap of their net, $dropped dropped"
foreach net [list $power_net $ground_net] {
  if {[llength $points($net)] == 0} {
    fail_bumps "no bump of $net lands on a $layer_name strap"
  }
}

# ------------------------------------------------------------------
# TOML block
# ------------------------------------------------------------------

# The database is named from the working directory when it lies below it.
# Paths are compared as written, because build/ is a link out of the tree.
set source $database
if {[string first "[pwd]/" $source] == 0} {
  set source [string range $source [string length "[pwd]/"] end]
}
set stage [file rootname [file tail $database]]
set die_width  [format %.*f $digits [expr {double($die_high(x) - $die_low(x)) / $dbu}]]
set die_height [format %.*f $digits [expr {double($die_high(y) - $die_low(y)) / $dbu}]]

set out [open $::env(KVG_BUMP_BLOCK) w]
puts $out "# BEGIN bump-sources"
puts $out "# ------------------------------------------------------------------"
puts $out "# Supply feed points"
puts $out "# ------------------------------------------------------------------"
puts $out ""
puts $out "# Generated by scripts/bump_sources.tcl from the $stage database $source"
puts $out "# [format %g $bump_pitch_um] um bump pitch, [format %g $pad_um] um pads fed every [format %g $feed_step_um] um along their strap, die $die_width x $die_height um"
puts $out "# $bumps bumps, $moved moved onto a strap of their net, $dropped dropped"
puts $out "\[power\]"
foreach net [list $power_net $ground_net] {
  puts $out "sources.$net = \["
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points($net)]] {
    lassign $point x y
    puts $out [format "  \[\"%s\", %.*f, %.*f\]," $layer_name \
      $digits [expr {double($x) / $dbu}] $digits [expr {double($y) / $dbu}]]
  }
  puts $out "\]"
  puts "bump_sources: $net [llength $points($net)] feed points"
}
puts $out "# END bump-sources"
close $out
puts "BUMP_SOURCES PASS"
