# ------------------------------------------------------------------
# feco_fill.tcl    fill around the functional ECO's new cells
# ------------------------------------------------------------------

# functional_eco.tcl has put back every fill cell of the start database
# that no new cell covers, under its own name. This session fills the
# gaps that are left, with new names, and writes the variant's
# 6_1_fill.odb and its constraints. A fresh session, since the placer of the routing session
# still held the rows without fill.

source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_exists_and_non_empty KVG_FECO_SDC]} {
  error "feco_fill.tcl: KVG_FECO_SDC is not set"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_feco_route.odb
set block [ord::get_db_block]

# The constraints are the start database's, as its ECO wrote them, read
# on the changed netlist (the ECO removes no cell that they name) and
# written out again beside the result.
utl::teeStringBegin
read_sdc $::env(KVG_FECO_SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp {(?m)^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log line]} {
  error "feco_fill.tcl: reading $::env(KVG_FECO_SDC): $line"
}

set before [llength [$block getInsts]]
filler_placement -prefix FECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
set added [expr {[llength [$block getInsts]] - $before}]
foreach inst [$block getInsts] {
  if {[string match FECO_FILL_* [$inst getName]]} {
    incr named
  }
}
if {![info exists named] || $named != $added} {
  error "feco_fill.tcl: $added cells added, but [expr {[info exists named] ? $named : 0}] named FECO_FILL_*"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# The routing session's report gets the count, once however often this
# step runs
set report_file $::env(REPORTS_DIR)/6_feco_cells.rpt
set handle [open $report_file]
set lines [lsearch -all -inline -not -glob [split [string trimright [read $handle] \n] \n] "fill placed new: *"]
close $handle
set handle [open $report_file w]
puts $handle [join [concat $lines [list "fill placed new: $added"]] \n]
close $handle
puts "Fill placed new: $added cells"
