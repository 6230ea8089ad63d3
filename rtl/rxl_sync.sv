// ============================================================================
// rxl_sync.sv : two-flop synchroniser
// ============================================================================

module rxl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: both stages flush while the reset of their domain is held,
  // because the clock keeps running through reset.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
