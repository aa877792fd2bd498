# ------------------------------------------------------------------
# layout_image.tcl    instance boxes of a database for a picture
# ------------------------------------------------------------------

read_db $::env(KVG_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(KVG_IMAGE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances with their names and signal nets
#
# Synthesis flattens the design and names a register after its output
# net, so the picture script sorts cells by these names and finds the
# unnamed ones through the nets.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "SDFH*" [$master getName]] || [string match "DFF*" [$master getName]]} {
    set kind flop
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  }

  set output -
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend nets [$net getId]
    if {[$iterm isOutputSignal]} {
      set output [$net getName]
    }
  }

  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $output [join $nets ,]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
