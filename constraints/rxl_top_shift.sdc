# ==============================================================================
# rxl_top_shift.sdc    scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# lclk and hclk stay undefined: in shift the clock muxes at both roots pass sclk.
create_clock -name sclk -period 10000 [get_ports sclk]

set_clock_uncertainty -setup 100 [get_clocks sclk]
set_clock_uncertainty -hold  8   [get_clocks sclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: the clock muxes pass sclk to the lclk and hclk roots, and the
# synchronised resets are held inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI and the regional gates are held open by
# their test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: lclk and hclk are held low. Left free, they would reach the
# unselected inputs of the clock muxes and be checked as gates on sclk.
set_case_analysis 0 [get_ports lclk]
set_case_analysis 0 [get_ports hclk]

# ------------------------------------------------------------------------------
# Chain flops
# ------------------------------------------------------------------------------
# The scan flop's Liberty keeps one setup and one hold check on D with no
# condition, beside the two that scan_en = 1 turns off, so shift would still
# time every functional path into a chain flop, the lclk and hclk crossings
# among them. Shift loads SI alone, so those checks are false paths here. The
# shift proof on the routed netlist shows that, with test_mode and scan_en at
# 1, no chain flop's next state depends on its D pin or on a flop off the
# chains. SI, SE, the scan ports, the gates' test enables and the clock muxes
# stay timed.
set chain_flops [get_cells * -filter "ref_name =~ SDFH*"]
set chain_d     [get_pins -of_objects $chain_flops -filter "lib_pin_name == D"]
puts "shift: [llength $chain_d] D pins of [llength $chain_flops] chain flops are false paths"
set_false_path -to $chain_d

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports eg_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set sclk_edge [at_mean_arrival sclk]

# ------------------------------------------------------------------------------
# sclk: every port
# ------------------------------------------------------------------------------
# hresetn keeps its budget, because it reaches the bus outputs through gates.
set shift_in [get_ports * -filter "direction == input"]
foreach name {lclk hclk sclk lrst_n} {
  set shift_in [delete_from_list $shift_in [get_ports $name]]
}
set_input_delay  {*}$sclk_edge -max 2000 $shift_in
set_input_delay  {*}$sclk_edge -min 0    $shift_in

set shift_out [all_outputs]
set_output_delay {*}$sclk_edge -max 2000 $shift_out
set_output_delay {*}$sclk_edge -min 0    $shift_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# lrst_n still reaches the clear pins of its reset synchroniser, now clocked by
# sclk. It is asynchronous to sclk, so its path is bounded at one sclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lrst_n]
# No hold check: the reset synchroniser absorbs any arrival of lrst_n.
set_false_path -hold -from [get_ports lrst_n]

# Clear pins of the hclk reset synchroniser. The views' model check reads
# this file against the block's timing model, which has no such pins and
# sets block_model, so the exceptions are left out there.
if {![info exists ::block_model]} {
  set hresetn_clears {}
  foreach pin [get_fanout -from [get_ports hresetn] -endpoints_only -flat] {
    if {[string match u_hrst_sync.* [get_full_name $pin]]} {
      lappend hresetn_clears $pin
    }
  }
  if {![llength $hresetn_clears]} {
    error "hresetn reaches no pin of u_hrst_sync, so its reset exceptions would match nothing"
  }
  puts "shift: hresetn reaches [llength $hresetn_clears] pins of u_hrst_sync"

  # In shift, sclk clocks the reset synchroniser and hresetn is asynchronous to
  # it, so the paths into its clear pins are bounded at one sclk period instead
  # of timed. Its paths to the bus outputs are timed as shift inputs.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_clears
  # No hold check into the synchroniser: it absorbs any arrival of hresetn.
  set_false_path -hold -from [get_ports hresetn] -to $hresetn_clears
}
