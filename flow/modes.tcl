# ==============================================================================
# modes.tcl    func and shift constraints for repair
# ==============================================================================

# Both modes are timed together from the tree on, so that hold repair also
# covers shift, where sclk clocks both regions and the hclk to lclk crossings
# become same-clock paths. Setup and hold of func stay in the same repair.
proc load_timing_modes {} {
  set ::clock_tree_built 1

  # func at the session's corners
  set_mode func
  read_sdc $::env(RXL_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_sram_hold_margin

  # shift at both corners
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc $::env(RXL_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_sram_hold_margin

  # Commands and written constraints go back to func.
  set_mode func
}

# The SRAMs need about 50 ps of hold on every input, and their views are
# typical only, so their clock pins carry extra hold margin in the flow alone.
proc set_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN)}] $pins
}
