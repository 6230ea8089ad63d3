// ============================================================================
// rxl_rst_sync.sv : reset synchroniser, asynchronous assert
// ============================================================================

module rxl_rst_sync #(
  parameter bit EARLY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n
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

  // A second chain beside it, whose first stage takes the falling edge, shows
  // a release in the first half of a cycle at the next rising edge, one edge
  // ahead of rst_out_n. That first stage has half a cycle to resolve.
  if (EARLY) begin : g_early
    logic early_meta;
    logic early_held;

    always_ff @(negedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        early_meta <= 1'b0;
      end else begin
        early_meta <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        early_held <= 1'b0;
      end else begin
        early_held <= early_meta;
      end
    end

    assign rst_early_n = early_held | test_mode;
  end else begin : g_late
    assign rst_early_n = rst_out_n;
  end

endmodule
