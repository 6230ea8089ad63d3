// ============================================================================
// rxl_ingress.sv : link capture, decode and line framing
// ============================================================================

module rxl_ingress
  import rxl_pkg::*;
#(
  parameter int QUEUES = 16,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                  lclk,
  input  logic                  gclk,
  input  logic                  rst_n,

  // link slots
  input  logic [1:0]            lrx_valid,
  input  logic [3:0]            lrx_class,
  input  logic [9:0]            lrx_chan,
  input  logic [3:0]            lrx_chunk,
  input  logic [255:0]          lrx_data,

  // configuration
  input  logic [31:0][QW-1:0]   cfg_qmap,
  input  logic [31:0]           cfg_mask_req,
  input  logic [31:0]           cfg_mask_snp,

  // decode to the order unit
  output logic [1:0]            dec_vld,
  output logic [1:0][1:0]       dec_cls,
  output logic [1:0][QW-1:0]    dec_q,
  output logic [1:0][1:0]       dec_wait,
  output logic [1:0]            dec_arrive,

  // I1 slots
  output logic [1:0]            in_vld,
  output logic [1:0][1:0]       in_cls,
  output logic [1:0][QW-1:0]    in_q,
  output logic [1:0][4:0]       in_chan,
  output logic [1:0][1:0]       in_chunk,
  output logic [1:0]            in_first,
  output logic [1:0]            in_last,
  output logic [1:0]            in_abort,
  output logic [1:0][127:0]     in_data,
  output logic [1:0][1:0]       in_wait,

  // clocking and status
  output logic                  clk_want,
  output logic [3:0]            ing_want,
  output logic                  ing_busy,
  output logic                  err_frame
);

  // ==========================================================================
  // I0 capture, ungated
  // ==========================================================================
  // The queue lookup and the order mask are applied ahead of the capture
  // registers, from the pins, to keep the fence issue within one cycle at I1.
  logic [1:0]          cap_valid;
  logic [1:0][1:0]     cap_class;
  logic [1:0][4:0]     cap_chan;
  logic [1:0][1:0]     cap_chunk;
  logic [1:0][127:0]   cap_data;
  logic [1:0][QW-1:0]  cap_q;
  logic [1:0][1:0]     cap_wait;

  logic [1:0][1:0]     pin_class;
  logic [1:0][4:0]     pin_chan;
  logic [1:0][4:0]     pin_opcode;
  logic [1:0][1:0]     pin_wait_field;
  logic [1:0][QW-1:0]  pin_q;
  logic [1:0][1:0]     pin_wait;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pin_class[s]      = lrx_class[2*s +: 2];
      pin_chan[s]       = lrx_chan[5*s +: 5];
      pin_opcode[s]     = lrx_data[128*s +: 5];
      pin_wait_field[s] = lrx_data[128*s + 5 +: 2];
      pin_q[s]          = cfg_qmap[pin_chan[s]];
      pin_wait[s]       = WAIT_NONE;
      if (pin_class[s] == CLS_REQ && cfg_mask_req[pin_opcode[s]]) begin
        pin_wait[s] = pin_wait_field[s];
      end
      if (pin_class[s] == CLS_SNP && cfg_mask_snp[pin_opcode[s]] && pin_wait_field[s][1]) begin
        pin_wait[s] = pin_wait_field[s];
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cap_valid <= 2'b00;
    end else begin
      cap_valid <= lrx_valid;
    end
  end

  // Fields are taken every cycle and qualified by cap_valid. An enable from
  // lrx_valid would fan out to every capture bit behind the pin's input delay.
  always_ff @(posedge lclk) begin
    for (int s = 0; s < 2; s++) begin
      cap_class[s] <= pin_class[s];
      cap_chan[s]  <= pin_chan[s];
      cap_chunk[s] <= lrx_chunk[2*s +: 2];
      cap_data[s]  <= lrx_data[128*s +: 128];
      cap_q[s]     <= pin_q[s];
      cap_wait[s]  <= pin_wait[s];
    end
  end

  // ==========================================================================
  // I1 decode
  // ==========================================================================
  // An idle slot's fields are whatever the pins held. They are forced to 0
  // here, behind the registered valid, so that no select, write enable or
  // next-state term after I1 depends on them. The data words are only stored
  // under a valid write enable and pass unmasked.
  logic [1:0][4:0]     dec_chan;
  logic [1:0][1:0]     dec_chunk;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dec_cls[s]   = cap_valid[s] ? cap_class[s] : CLS_REQ;
      dec_q[s]     = cap_valid[s] ? cap_q[s] : '0;
      dec_wait[s]  = cap_valid[s] ? cap_wait[s] : WAIT_NONE;
      dec_chan[s]  = cap_valid[s] ? cap_chan[s] : '0;
      dec_chunk[s] = cap_valid[s] ? cap_chunk[s] : '0;
    end
  end

  // line framing, slot 0 ahead of slot 1
  // line_next is the chunk expected next, 0 when no line is open
  logic [1:0]      line_next;
  logic [1:0]      line_after;
  logic [1:0]      dec_first;
  logic [1:0]      dec_last;
  logic [1:0]      dec_abort;
  logic [1:0]      dec_error;

  always_comb begin : p_frame
    logic [1:0] chunk_due;
    chunk_due = line_next;
    for (int s = 0; s < 2; s++) begin
      dec_vld[s]       = cap_valid[s];
      dec_arrive[s]    = cap_valid[s];
      dec_first[s]     = 1'b0;
      dec_last[s]      = 1'b0;
      dec_abort[s]     = 1'b0;
      dec_error[s]     = 1'b0;
      if (cap_valid[s] && cap_class[s] == CLS_DAT) begin
        dec_arrive[s] = 1'b0;
        if (cap_chunk[s] == 2'd0) begin
          dec_first[s]     = 1'b1;
          dec_abort[s]     = chunk_due != 2'd0;
          dec_error[s]     = chunk_due != 2'd0;
          chunk_due        = 2'd1;
        end else if (cap_chunk[s] == chunk_due) begin
          dec_last[s]      = cap_chunk[s] == 2'd3;
          dec_arrive[s]    = cap_chunk[s] == 2'd3;
          chunk_due        = cap_chunk[s] + 2'd1;
        end else begin
          dec_vld[s]       = 1'b0;
          dec_abort[s]     = chunk_due != 2'd0;
          dec_error[s]     = 1'b1;
          chunk_due        = 2'd0;
        end
      end
    end
    line_after = chunk_due;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      line_next <= 2'd0;
    end else begin
      line_next <= line_after;
    end
  end

  // ==========================================================================
  // I1 registers, ingress gate
  // ==========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_vld    <= 2'b00;
      in_first  <= 2'b00;
      in_last   <= 2'b00;
      in_abort  <= 2'b00;
      err_frame <= 1'b0;
    end else begin
      in_vld    <= dec_vld;
      in_first  <= dec_first;
      in_last   <= dec_last;
      in_abort  <= dec_abort;
      err_frame <= |dec_error;
    end
  end

  always_ff @(posedge gclk) begin
    in_cls   <= dec_cls;
    in_q     <= dec_q;
    in_chan  <= dec_chan;
    in_chunk <= dec_chunk;
    in_data  <= cap_data;
    in_wait  <= dec_wait;
  end

  // ==========================================================================
  // Clock requests and status
  // ==========================================================================

  // A slot at the pins needs I1 two edges later, a slot in I0 needs I1 cleared
  assign clk_want = (|lrx_valid) | (|cap_valid);

  // Class regions take I2 from I1 and must also see the edge that clears it
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ing_want[c] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (cap_valid[s] && cap_class[s] == c[1:0]) begin
          ing_want[c] = 1'b1;
        end
        if (c != 0 && cap_valid[s] && cap_wait[s] == c[1:0]) begin
          ing_want[c] = 1'b1;
        end
        if ((in_vld[s] || in_abort[s]) && in_cls[s] == c[1:0]) begin
          ing_want[c] = 1'b1;
        end
        if (c != 0 && in_vld[s] && in_wait[s] == c[1:0]) begin
          ing_want[c] = 1'b1;
        end
      end
    end
  end

  // A slot at the pins has already taken its queue from the current map
  assign ing_busy = (|lrx_valid) | (|cap_valid) | (|in_vld);

endmodule
