# ------------------------------------------------------------------
# pre_cts.tcl    clock wires, gates and macro clock pins
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed
# on M4 to M7, and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

# Clock wire repair takes any buffer. The tree stays LVT, so the other
# flavours are barred until it is built (post_cts.tcl frees them).
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

# Clock gates
# Synthesis maps every gate to ICGx1, which drives its subtree's root
# with a 170 ps slew at the slow corner. ICGx4 took the clk tree from
# 630 to 570 ps and its skew at the fast corner from 176 to 144 ps.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder would give the ten SRAMs a macro tree of their own,
# clocked well ahead of the registers. Their clock pins come off the
# gated unit clocks here and go back onto the register tree afterwards
# (post_cts.tcl).
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  dict set ::macro_clock_nets [$inst getName] [$net getName]
  $pin disconnect
  puts [format "  %-56s off %s" [$inst getName] [$net getName]]
}

# Kept beside the results, so that post_cts.tcl can run again on the
# snapshot taken after the tree
set saved [open $::env(RESULTS_DIR)/4_macro_clock_nets.tcl w]
puts $saved [list set ::macro_clock_nets $::macro_clock_nets]
close $saved

# ------------------------------------------------------------------
# Gate copies and root nets
# ------------------------------------------------------------------

# Each gate is cloned over compact groups of its registers
# (clock_gate_split.tcl), after the gates are sized, so the copies are
# ICGx4 too.
source [file join [file dirname [info script]] clock_gate_split.tcl]
