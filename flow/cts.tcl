# ==============================================================================
# cts.tcl    timing repair once the clock tree exists
# ==============================================================================

# Port delays count from the mean clock arrival at the registers, which the SDC
# can only find once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(RXL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
