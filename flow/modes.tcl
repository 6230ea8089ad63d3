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
  set_hold_margins [expr {8 + $::env(FLOW_HOLD_MARGIN)}]

  # shift at both corners
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc $::env(RXL_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_hold_margins [expr {8 + $::env(FLOW_HOLD_MARGIN)}]

  # Commands and written constraints go back to func.
  set_mode func
}

# Hold margins as uncertainty
# Both SDCs give every clock 8 ps of hold uncertainty. The flow's margin over
# sign-off is added to it rather than given to the repair as its hold margin,
# because the repair pads ends that already meet a margin of 0 or more.
proc set_hold_margins {uncertainty} {
  set_clock_uncertainty -hold $uncertainty [all_clocks]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::env(SRAM_HOLD_MARGIN)}] $pins
}

# Sign-off's own hold uncertainty in both modes, for the last report and the
# written SDC
proc clear_hold_margins {} {
  foreach mode {shift func} {
    set_mode $mode
    set_hold_margins 8
  }
}
