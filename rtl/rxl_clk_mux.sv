// ============================================================================
// rxl_clk_mux.sv : clock root select, functional or scan
// ============================================================================

module rxl_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is test_mode, static in every mode, so the mux never switches
  // under a running clock and needs no glitch-free structure.
  assign clk_out = select ? clk_test : clk_func;

endmodule
