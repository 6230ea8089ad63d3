# ==============================================================================
# final_check.tcl    slack and clock tree of the final database
# ==============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

report_stage_slack 6_final
report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.rpt
