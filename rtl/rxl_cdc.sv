// ============================================================================
// rxl_cdc.sv : configuration load, counters and error crossings
// ============================================================================

module rxl_cdc
  import rxl_pkg::*;
#(
  parameter int QUEUES = 16,
  parameter int QW     = $clog2(QUEUES)
) (
  // hclk side
  input  logic                   hclk,
  input  logic                   hrst_n,
  input  logic                   reg_enable,
  input  logic [3:0][9:0]        reg_credits,
  input  logic [31:0]            reg_mask_req,
  input  logic [31:0]            reg_mask_snp,
  input  logic [31:0][QW-1:0]    reg_qmap,
  input  logic                   load_start,
  input  logic                   clear_start,
  input  logic [ERR_W-1:0]       clear_bits,
  input  logic                   cmd_hold,
  input  logic                   snap_start,
  input  logic [2:0]             snap_sel,
  output logic                   load_busy,
  output logic                   cmd_idle,
  output logic                   snap_idle,
  output logic                   snap_done,
  output logic [31:0]            snap_data,
  output logic                   lreset_status,
  output logic [ERR_W-1:0]       err_status,

  // lclk side, ungated
  input  logic                   lclk,
  input  logic                   lrst_n,
  output logic                   cfg_enable,
  output logic [3:0][9:0]        cfg_credits,
  output logic [31:0]            cfg_mask_req,
  output logic [31:0]            cfg_mask_snp,
  output logic [31:0][QW-1:0]    cfg_qmap,
  output logic                   cfg_wake,
  input  logic [3:0][1:0]        cnt_in,
  input  logic [3:0]             cnt_out,
  input  logic [3:0]             err_ovf,
  input  logic [3:0]             err_sat,
  input  logic                   err_frame,
  input  logic [3:0]             buf_busy,
  input  logic                   ing_busy
);

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic                 cmd_req;
  logic                 cmd_ack;
  logic                 cmd_req_l;
  logic                 cmd_ack_h;
  logic                 snap_req;
  logic                 snap_ack;
  logic                 snap_req_l;
  logic                 snap_ack_h;
  logic                 reload;
  logic                 reload_h;
  logic                 lrst_n_h;
  logic [ERR_W-1:0]     sticky;

  rxl_sync #(.WIDTH(2)) u_sync_req (
    .clk (lclk),
    .d   ({snap_req, cmd_req}),
    .q   ({snap_req_l, cmd_req_l})
  );

  rxl_sync #(.WIDTH(4)) u_sync_ack (
    .clk (hclk),
    .d   ({lrst_n, reload, snap_ack, cmd_ack}),
    .q   ({lrst_n_h, reload_h, snap_ack_h, cmd_ack_h})
  );

  rxl_sync #(.WIDTH(ERR_W)) u_sync_err (
    .clk (hclk),
    .d   (sticky),
    .q   (err_status)
  );

  assign lreset_status = !lrst_n_h;

  // ==========================================================================
  // hclk: command channel (load and error clear)
  // ==========================================================================
  // The load data is never reset and is written only while the channel is
  // idle, so it stays stable under the lclk capture.
  logic                 cmd_arm;
  logic                 load_kind_clear;
  logic                 load_enable;
  logic [3:0][9:0]      load_credits;
  logic [31:0]          load_mask_req;
  logic [31:0]          load_mask_snp;
  logic [31:0][QW-1:0]  load_qmap;
  logic [ERR_W-1:0]     load_clear;
  logic                 auto_start;
  logic                 start_load;

  assign cmd_idle   = !cmd_arm && !cmd_req && !cmd_ack_h;
  assign auto_start = reload_h && lrst_n_h && cmd_idle && !cmd_hold && !clear_start;
  assign start_load = load_start || auto_start;

  // The channel is busy from the data phase of a LOAD write on, so that a
  // command in the next address phase is refused before the load is armed.
  assign load_busy  = !cmd_idle || reload_h || load_start;

  always_ff @(posedge hclk) begin
    if (start_load) begin
      load_kind_clear <= 1'b0;
      load_enable     <= reg_enable;
      load_credits    <= reg_credits;
      load_mask_req   <= reg_mask_req;
      load_mask_snp   <= reg_mask_snp;
      load_qmap       <= reg_qmap;
    end else if (clear_start) begin
      load_kind_clear <= 1'b1;
      load_clear      <= clear_bits;
    end
  end

  // The request goes up one cycle after the data. An hclk reset does not
  // withdraw a request: lclk may already be reading the load data, and a
  // withdrawn request would let the data be rewritten under that read. The
  // handshake runs to its end instead, and the request is cleared while the
  // lclk domain is seen in reset, which also sets it idle at power-up.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      cmd_arm <= 1'b0;
    end else begin
      cmd_arm <= start_load || clear_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (!lrst_n_h) begin
      cmd_req <= 1'b0;
    end else if (cmd_arm) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_h) begin
      cmd_req <= 1'b0;
    end
  end

  // ==========================================================================
  // hclk: snapshot channel
  // ==========================================================================
  logic       snap_arm;
  logic [2:0] snap_sel_held;
  logic [31:0] snap_value;

  assign snap_idle = !snap_arm && !snap_req && !snap_ack_h;
  assign snap_done = snap_req && snap_ack_h;

  always_ff @(posedge hclk) begin
    if (snap_start) begin
      snap_sel_held <= snap_sel;
    end
  end

  // kept through an hclk reset like the command request
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_arm <= 1'b0;
    end else begin
      snap_arm <= snap_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (!lrst_n_h) begin
      snap_req <= 1'b0;
    end else if (snap_arm) begin
      snap_req <= 1'b1;
    end else if (snap_ack_h) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (snap_done) begin
      snap_data <= snap_value;
    end
  end

  // ==========================================================================
  // lclk: command apply
  // ==========================================================================
  // cmd_taken and snap_taken are not reset: after an lclk reset in
  // mid-handshake a request already served is acknowledged again without a
  // second apply or capture. Both clear while the request is low.
  logic                 cmd_apply;
  logic                 cmd_taken;
  logic                 qmap_change;
  logic                 qmap_refuse;
  logic                 apply_load;
  logic                 apply_clear;

  assign apply_load  = cmd_apply && !load_kind_clear;
  assign apply_clear = cmd_apply && load_kind_clear;
  assign qmap_change = load_qmap != cfg_qmap;
  assign qmap_refuse = apply_load && qmap_change && (ing_busy || (|buf_busy));
  assign cfg_wake    = cmd_apply || (cmd_req_l && !cmd_taken);

  always_ff @(posedge lclk) begin
    if (cmd_apply) begin
      cmd_taken <= 1'b1;
    end else if (!cmd_req_l) begin
      cmd_taken <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      cmd_apply <= 1'b0;
      cmd_ack   <= 1'b0;
    end else begin
      cmd_apply <= cmd_req_l && !cmd_taken && !cmd_apply;
      cmd_ack   <= cmd_req_l && cmd_taken;
    end
  end

  // configuration, defaults until the first load after reset
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      reload       <= 1'b1;
      cfg_enable   <= 1'b0;
      cfg_mask_req <= '1;
      cfg_mask_snp <= '1;
      for (int c = 0; c < 4; c++) begin
        cfg_credits[c] <= capacity(c[1:0]);
      end
    end else if (apply_load) begin
      reload       <= 1'b0;
      cfg_enable   <= load_enable;
      cfg_credits  <= load_credits;
      cfg_mask_req <= load_mask_req;
      cfg_mask_snp <= load_mask_snp;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      for (int ch = 0; ch < 32; ch++) begin
        cfg_qmap[ch] <= QW'(ch % QUEUES);
      end
    end else if (apply_load && !qmap_refuse) begin
      cfg_qmap <= load_qmap;
    end
  end

  // ==========================================================================
  // lclk: sticky errors
  // ==========================================================================
  logic [ERR_W-1:0] err_event;

  always_comb begin
    err_event                   = '0;
    err_event[ERR_OVF +: 4]     = err_ovf;
    err_event[ERR_FRAME + 3]    = err_frame;
    err_event[ERR_SAT +: 4]     = err_sat;
    err_event[ERR_QMAP]         = qmap_refuse;
  end

  // a new event wins over a clear in the same cycle
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      sticky <= '0;
    end else if (apply_clear) begin
      sticky <= (sticky & ~load_clear) | err_event;
    end else begin
      sticky <= sticky | err_event;
    end
  end

  // ==========================================================================
  // lclk: counters and snapshot
  // ==========================================================================
  logic [3:0][1:0]   in_event;
  logic [3:0]        out_event;
  logic [7:0][31:0]  count;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      in_event  <= '0;
      out_event <= '0;
      count     <= '0;
    end else begin
      in_event  <= cnt_in;
      out_event <= cnt_out;
      for (int c = 0; c < 4; c++) begin
        count[c]     <= count[c] + {30'd0, in_event[c]};
        count[c + 4] <= count[c + 4] + {31'd0, out_event[c]};
      end
    end
  end

  logic snap_taken;

  always_ff @(posedge lclk) begin
    if (snap_req_l && !snap_taken) begin
      snap_taken <= 1'b1;
      snap_value <= count[snap_sel_held];
    end else if (!snap_req_l) begin
      snap_taken <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_l && snap_taken;
    end
  end

endmodule
