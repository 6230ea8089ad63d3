# ==============================================================================
# rxl_top_func.sdc    functional mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name lclk -period 1111 [get_ports lclk]
create_clock -name hclk -period 3333 [get_ports hclk]

set_clock_uncertainty -setup 35  [get_clocks lclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {lclk hclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the clock muxes pass lclk and hclk to their roots and the
# reset synchronisers follow lrst_n and hresetn.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D and the regional gates follow their
# registered enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: sclk is held low. Left free, it would reach the unselected
# input of each clock mux and be checked as a gate on lclk and hclk.
set_case_analysis 0 [get_ports sclk]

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
set_load 10 [get_ports {fcr_* eg_*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set lclk_edge [at_mean_arrival lclk]
set hclk_edge [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# lclk: link ingress and link credit return
# ------------------------------------------------------------------------------
set link_in [get_ports lrx_*]
set_input_delay  {*}$lclk_edge -max 500 $link_in
set_input_delay  {*}$lclk_edge -min 0   $link_in

set link_credit [get_ports lcr_*]
set_output_delay {*}$lclk_edge -max 450 $link_credit
set_output_delay {*}$lclk_edge -min 0   $link_credit

# ------------------------------------------------------------------------------
# lclk: fabric credits and egress
# ------------------------------------------------------------------------------
set fabric_in [get_ports {fcr_* eg_*} -filter "direction == input"]
set_input_delay  {*}$lclk_edge -max 560 $fabric_in
set_input_delay  {*}$lclk_edge -min 0   $fabric_in

set fabric_out [get_ports {fcr_* eg_*} -filter "direction == output"]
set_output_delay {*}$lclk_edge -max 560 $fabric_out
set_output_delay {*}$lclk_edge -min 0   $fabric_out

# ------------------------------------------------------------------------------
# lclk: test ports
# ------------------------------------------------------------------------------
# Chain 15 holds the hclk flops, so its scan ports are timed on hclk below.
set test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                        scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
                        scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  {*}$lclk_edge -max 500 $test_in
set_input_delay  {*}$lclk_edge -min 0   $test_in

set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                         scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                         scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$lclk_edge -max 500 $test_out
set_output_delay {*}$lclk_edge -min 0   $test_out

# ------------------------------------------------------------------------------
# hclk: register port
# ------------------------------------------------------------------------------
# hresetn is timed as a bus input as well, because it reaches the bus
# outputs through gates. Only its paths into the reset synchroniser are
# bounded instead, under Resets.
set bus_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay  {*}$hclk_edge -max 1500 $bus_in
set_input_delay  {*}$hclk_edge -min 0    $bus_in

set bus_out [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$hclk_edge -max 1500 $bus_out
set_output_delay {*}$hclk_edge -min 0    $bus_out

set_input_delay  {*}$hclk_edge -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$hclk_edge -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0   [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# lrst_n asserts asynchronously and is released through the two-flop reset
# synchroniser, so its path is bounded at one lclk period instead of timed.
set_max_delay 1111 -ignore_clock_latency -from [get_ports lrst_n]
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
  puts "func: hresetn reaches [llength $hresetn_clears] pins of u_hrst_sync"

  # hresetn clears the two synchroniser flops asynchronously and is released
  # through them, so its paths into them are bounded at one hclk period instead
  # of timed. Its other paths stay timed with the register port's budgets.
  set_max_delay 3333 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_clears
  # No hold check into the synchroniser: it absorbs any arrival of hresetn.
  set_false_path -hold -from [get_ports hresetn] -to $hresetn_clears
}

# ------------------------------------------------------------------------------
# Crossings between hclk and lclk
# ------------------------------------------------------------------------------
# hclk to lclk carries the load and clear requests into synchronisers and the
# configuration words that stay stable until the acknowledge returns, so only
# the wire and gate delay is bounded, at one lclk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks lclk]
# No hold check from hclk to lclk: the two clocks are asynchronous and every
# receiving flop is a synchroniser stage or waits for a synchronised request.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks lclk]

# lclk to hclk carries the acknowledges, status bits and counter snapshots,
# each held until the synchronised request or status has been seen, so the
# path is bounded at one hclk period.
set_max_delay 3333 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks hclk]
# No hold check from lclk to hclk, for the same reason as the other direction.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks hclk]
