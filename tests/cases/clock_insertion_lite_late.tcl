# ------------------------------------------------------------------
# clock_insertion_lite_late.tcl    lite_clk root lengthened by buffers
# ------------------------------------------------------------------

# Sourced by scripts/clock_insertion.tcl after loading, in memory only.
# Six BUFx4 in a chain at the lite_clk port add about 150 ps at the slow
# corner, well beyond the 30 ps allowed between the two clock means.
set block     [ord::get_db_block]
set master    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net  [[$block findBTerm lite_clk] getNet]
set buffers   6

# Each new buffer takes over every load of the port net
for {set index 0} {$index < $buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master lite_clk_fault_$index]
  set net    [odb::dbNet_create $block lite_clk_fault_${index}_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
}
puts "clock_insertion_lite_late: $buffers buffers in a chain behind net [$port_net getName]"
