// ============================================================================
// rxl_rst_sync.sv : reset synchroniser, asynchronous assert
// ============================================================================

module rxl_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= meta;
    end
  end

  // Test mode keeps the domain out of reset so that scan shift is not disturbed
  assign rst_out_n = held | test_mode;

endmodule
