// ============================================================================
// rxl_sram_256x128.sv : fakeram_256x128 macro wrapper
// ============================================================================

module rxl_sram_256x128 (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [127:0]     wdata,
  output logic [127:0]     rdata
);

  // Scan shift must never touch the array
  logic ce_func;

  assign ce_func = ce & ~test_mode;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce_func),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
