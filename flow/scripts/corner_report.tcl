# ------------------------------------------------------------------
# corner_report.tcl    extracted timing at each corner
# ------------------------------------------------------------------
#
# Run after the final report in a session of its own (flow.mk, eco.mk).
# As POST_FINAL_REPORT_TCL it ended run 12's final report with a
# segmentation fault after the supply analysis; in a fresh session the
# same commands ran through. The stock report reads the SPEF once; each
# corner gets it here, which brings fast-corner hold in line with
# sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report [format "%-6s %-6s %10s %12s %8s" corner check "worst (ps)" "total (ps)" failing]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts $report [format "%-6s %-6s %10.1f %12.1f %8d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}] [llength $failing]]
  }
}
close $report

# Three worst paths of each check at each corner, across path groups,
# with the launch and capture clock network delays
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    report_checks -path_delay $side -scenes $corner -group_path_count 3 -sort_by_slack -digits 1 \
      > $::env(REPORTS_DIR)/6_worst_${check}_${corner}.rpt
  }
}
