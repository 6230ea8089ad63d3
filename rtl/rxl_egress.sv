// ============================================================================
// rxl_egress.sv : egress buffers and fabric valid/ready ports
// ============================================================================

module rxl_egress #(
  parameter int HDR_DEPTH = 4,
  parameter int DAT_DEPTH = 5
) (
  input  logic          clk,
  input  logic          rst_n,

  // read data from the class buffers
  input  logic          req_push,
  input  logic [127:0]  req_data,
  input  logic          snp_push,
  input  logic [127:0]  snp_data,
  input  logic          rsp_push,
  input  logic [63:0]   rsp_data,
  input  logic          dat_push,
  input  logic [255:0]  dat_data,
  input  logic          dat_last,
  input  logic [4:0]    dat_chan,

  // acceptance back to the class buffers
  output logic          req_accept,
  output logic          snp_accept,
  output logic          rsp_accept,
  output logic          dat_accept,
  output logic          dat_accept_last,

  input  logic [3:0]    flight,
  output logic          clk_want,

  // fabric ports
  output logic          eg_req_valid,
  input  logic          eg_req_ready,
  output logic [127:0]  eg_req_data,
  output logic          eg_snp_valid,
  input  logic          eg_snp_ready,
  output logic [127:0]  eg_snp_data,
  output logic          eg_rsp_valid,
  input  logic          eg_rsp_ready,
  output logic [63:0]   eg_rsp_data,
  output logic          eg_dat_valid,
  input  logic          eg_dat_ready,
  output logic          eg_dat_last,
  output logic [4:0]    eg_dat_chan,
  output logic [255:0]  eg_dat_data
);

  // ==========================================================================
  // Per-class buffers
  // ==========================================================================
  // Entries are written in place and read through a registered pointer, so a
  // ready pin reaches only the pointer, the count and the valid flop.
  logic [3:0]  push;
  logic [3:0]  ready;
  logic [3:0]  valid;
  logic [3:0]  pop;

  assign push  = {dat_push, rsp_push, snp_push, req_push};
  assign ready = {eg_dat_ready, eg_rsp_ready, eg_snp_ready, eg_req_ready};

  for (genvar c = 0; c < 4; c++) begin : g_fifo
    localparam int W  = (c == 3) ? 262 : (c == 2) ? 64 : 128;
    localparam int D  = (c == 3) ? DAT_DEPTH : HDR_DEPTH;
    localparam int PW = (D > 1) ? $clog2(D) : 1;
    localparam int CW = $clog2(D + 1);

    logic [W-1:0]         din;
    logic [D-1:0][W-1:0]  entry;
    logic [W-1:0]         head;
    logic [PW-1:0]        wr;
    logic [PW-1:0]        rd;
    logic [PW-1:0]        wr_slot;
    logic [PW-1:0]        rd_slot;
    logic [CW-1:0]        count;
    logic [CW-1:0]        count_d;
    logic                 valid_q;

    if (c == 0) begin : g_req
      assign din = req_data;
    end else if (c == 1) begin : g_snp
      assign din = snp_data;
    end else if (c == 2) begin : g_rsp
      assign din = rsp_data;
    end else begin : g_dat
      assign din = {dat_last, dat_chan, dat_data};
    end

    // A pointer past the end takes the last entry, because D need not be a
    // power of two
    assign wr_slot  = (wr > PW'(D - 1)) ? PW'(D - 1) : wr;
    assign rd_slot  = (rd > PW'(D - 1)) ? PW'(D - 1) : rd;

    assign pop[c]   = valid_q & ready[c];
    assign valid[c] = valid_q;
    assign head     = entry[rd_slot];
    assign count_d  = count + CW'(push[c]) - CW'(pop[c]);

    always_ff @(posedge clk) begin
      if (push[c]) begin
        entry[wr_slot] <= din;
      end
      if (!rst_n) begin
        wr      <= '0;
        rd      <= '0;
        count   <= '0;
        valid_q <= 1'b0;
      end else begin
        if (push[c]) begin
          wr <= (wr == PW'(D - 1)) ? '0 : wr + 1'b1;
        end
        if (pop[c]) begin
          rd <= (rd == PW'(D - 1)) ? '0 : rd + 1'b1;
        end
        count   <= count_d;
        valid_q <= count_d != '0;
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  assign eg_req_valid = valid[0];
  assign eg_req_data  = g_fifo[0].head;
  assign eg_snp_valid = valid[1];
  assign eg_snp_data  = g_fifo[1].head;
  assign eg_rsp_valid = valid[2];
  assign eg_rsp_data  = g_fifo[2].head;
  assign eg_dat_valid = valid[3];
  assign eg_dat_data  = g_fifo[3].head[255:0];
  assign eg_dat_chan  = g_fifo[3].head[260:256];
  assign eg_dat_last  = g_fifo[3].head[261];

  assign req_accept      = pop[0];
  assign snp_accept      = pop[1];
  assign rsp_accept      = pop[2];
  assign dat_accept      = pop[3];
  assign dat_accept_last = pop[3] & g_fifo[3].head[261];

  assign clk_want = (|flight) | (|valid);

endmodule
