# ==============================================================================
# global_route_check.tcl    judgement before detailed routing
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

estimate_parasitics -global_routing
report_stage_slack 5_1_grt
report_clock_tree $::env(REPORTS_DIR)/5_1_clock_tree.rpt

# global_route stops on overflow by itself, so reaching this point means none
# is left. Setup alone is judged here; hold is mended again after routing.
set worst ""
foreach scene [sta::get_scenes] {
  set slack [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
set verdict [open $::env(REPORTS_DIR)/5_1_grt_verdict.rpt w]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
  puts $verdict [format "stop: setup misses by %.1f ps, beyond the %s ps allowed" [expr {-$worst}] $::env(ROUTE_SETUP_LIMIT)]
} else {
  puts $verdict route
}
close $verdict
