// ============================================================================
// rxl_top.sv : Lumpsucker-RXL receive buffer, top level
// ============================================================================

module rxl_top
  import rxl_pkg::*;
#(
  parameter int QUEUES = 8
) (
  // link ingress
  input  logic [1:0]    lrx_valid,
  input  logic [3:0]    lrx_class,
  input  logic [9:0]    lrx_chan,
  input  logic [3:0]    lrx_chunk,
  input  logic [255:0]  lrx_data,

  // link credit return
  output logic [3:0]    lcr_valid,

  // fabric credits
  input  logic [3:0]    fcr_valid,
  output logic          fcr_ready,

  // egress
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
  output logic [255:0]  eg_dat_data,

  // register port
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,

  // clock, reset, test
  input  logic          lclk,
  input  logic          lrst_n,
  input  logic          sclk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int QW = $clog2(QUEUES);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================
  logic lclk_root;
  logic hclk_root;
  logic lrst_sync_n;
  logic hrst_sync_n;

  rxl_clk_mux u_lclk_mux (
    .clk_func (lclk),
    .clk_test (sclk),
    .select   (test_mode),
    .clk_out  (lclk_root)
  );

  rxl_clk_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (sclk),
    .select   (test_mode),
    .clk_out  (hclk_root)
  );

  rxl_rst_sync u_lrst_sync (
    .clk       (lclk_root),
    .rst_in_n  (lrst_n),
    .test_mode (test_mode),
    .rst_out_n (lrst_sync_n)
  );

  rxl_rst_sync u_hrst_sync (
    .clk       (hclk_root),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_sync_n)
  );

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================
  logic       want_ing;
  logic       want_req;
  logic       want_snp;
  logic       want_rsp;
  logic       want_dat;
  logic       want_eg;
  logic [3:0] ing_want;
  logic       cfg_wake;

  logic en_ing_q;
  logic en_req_q;
  logic en_snp_q;
  logic en_rsp_q;
  logic en_dat_q;
  logic en_eg_q;

  // Enables are forced on in reset so that synchronous resets get clocks
  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n) begin
      en_ing_q <= 1'b1;
      en_req_q <= 1'b1;
      en_snp_q <= 1'b1;
      en_rsp_q <= 1'b1;
      en_dat_q <= 1'b1;
      en_eg_q  <= 1'b1;
    end else begin
      en_ing_q <= want_ing || cfg_wake;
      en_req_q <= want_req || ing_want[CLS_REQ] || cfg_wake;
      en_snp_q <= want_snp || ing_want[CLS_SNP] || cfg_wake;
      en_rsp_q <= want_rsp || ing_want[CLS_RSP] || cfg_wake;
      en_dat_q <= want_dat || ing_want[CLS_DAT] || cfg_wake;
      en_eg_q  <= want_eg || cfg_wake;
    end
  end

  logic gclk_ing;
  logic gclk_req;
  logic gclk_snp;
  logic gclk_rsp;
  logic gclk_dat;
  logic gclk_eg;

  rxl_clk_gate u_gate_ing (
    .clk         (lclk_root),
    .enable      (en_ing_q),
    .test_enable (scan_en),
    .gclk        (gclk_ing)
  );

  rxl_clk_gate u_gate_req (
    .clk         (lclk_root),
    .enable      (en_req_q),
    .test_enable (scan_en),
    .gclk        (gclk_req)
  );

  rxl_clk_gate u_gate_snp (
    .clk         (lclk_root),
    .enable      (en_snp_q),
    .test_enable (scan_en),
    .gclk        (gclk_snp)
  );

  rxl_clk_gate u_gate_rsp (
    .clk         (lclk_root),
    .enable      (en_rsp_q),
    .test_enable (scan_en),
    .gclk        (gclk_rsp)
  );

  rxl_clk_gate u_gate_dat (
    .clk         (lclk_root),
    .enable      (en_dat_q),
    .test_enable (scan_en),
    .gclk        (gclk_dat)
  );

  rxl_clk_gate u_gate_eg (
    .clk         (lclk_root),
    .enable      (en_eg_q),
    .test_enable (scan_en),
    .gclk        (gclk_eg)
  );

  // ==========================================================================
  // Fabric credit ready
  // ==========================================================================
  // Trails the synchronised reset by one edge, so that every credit sent
  // while it is high meets capture flops that have left reset.
  logic fcr_ready_q;

  always_ff @(posedge lclk_root) begin
    if (!lrst_sync_n) begin
      fcr_ready_q <= 1'b0;
    end else begin
      fcr_ready_q <= 1'b1;
    end
  end

  assign fcr_ready = fcr_ready_q;

  // ==========================================================================
  // Ingress and order
  // ==========================================================================
  logic [31:0][QW-1:0]     cfg_qmap;
  logic [31:0]             cfg_mask_req;
  logic [31:0]             cfg_mask_snp;
  logic                    cfg_enable;
  logic [3:0][9:0]         cfg_credits;

  logic [1:0]              dec_vld;
  logic [1:0][1:0]         dec_cls;
  logic [1:0][QW-1:0]      dec_q;
  logic [1:0][1:0]         dec_wait;
  logic [1:0]              dec_arrive;

  logic [1:0]              in_vld;
  logic [1:0][1:0]         in_cls;
  logic [1:0][QW-1:0]      in_q;
  logic [1:0][4:0]         in_chan;
  logic [1:0][1:0]         in_chunk;
  logic [1:0]              in_first;
  logic [1:0]              in_last;
  logic [1:0]              in_abort;
  logic [1:0][127:0]       in_data;
  logic [1:0][1:0]         in_wait;
  logic [1:0][FENCE_W-1:0] in_fence;
  logic [1:0]              in_mark;

  logic                    ing_busy;
  logic                    err_frame;

  rxl_ingress #(
    .QUEUES (QUEUES)
  ) u_ingress (
    .lclk         (lclk_root),
    .gclk         (gclk_ing),
    .rst_n        (lrst_sync_n),
    .lrx_valid    (lrx_valid),
    .lrx_class    (lrx_class),
    .lrx_chan     (lrx_chan),
    .lrx_chunk    (lrx_chunk),
    .lrx_data     (lrx_data),
    .cfg_qmap     (cfg_qmap),
    .cfg_mask_req (cfg_mask_req),
    .cfg_mask_snp (cfg_mask_snp),
    .dec_vld      (dec_vld),
    .dec_cls      (dec_cls),
    .dec_q        (dec_q),
    .dec_wait     (dec_wait),
    .dec_arrive   (dec_arrive),
    .in_vld       (in_vld),
    .in_cls       (in_cls),
    .in_q         (in_q),
    .in_chan      (in_chan),
    .in_chunk     (in_chunk),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_abort     (in_abort),
    .in_data      (in_data),
    .in_wait      (in_wait),
    .clk_want     (want_ing),
    .ing_want     (ing_want),
    .ing_busy     (ing_busy),
    .err_frame    (err_frame)
  );

  logic [QUEUES-1:0] snp_held;
  logic [QUEUES-1:0] rsp_held;
  logic [QUEUES-1:0] dat_held;

  rxl_order #(
    .QUEUES (QUEUES)
  ) u_order (
    .gclk       (gclk_ing),
    .rst_n      (lrst_sync_n),
    .dec_vld    (dec_vld),
    .dec_cls    (dec_cls),
    .dec_q      (dec_q),
    .dec_wait   (dec_wait),
    .dec_arrive (dec_arrive),
    .held_snp   (snp_held),
    .held_rsp   (rsp_held),
    .held_dat   (dat_held),
    .in_fence   (in_fence),
    .in_mark    (in_mark)
  );

  // ==========================================================================
  // Class buffers
  // ==========================================================================
  logic [3:0][1:0]                cnt_in;
  logic [3:0]                     cnt_out;
  logic [3:0]                     err_ovf;
  logic [3:0]                     err_sat;
  logic [3:0]                     buf_busy;
  logic [3:0]                     flight;

  logic [QUEUES-1:0][FENCE_W-1:0] snp_done_req;
  logic [QUEUES-1:0][FENCE_W-1:0] rsp_done_req;
  logic [QUEUES-1:0][FENCE_W-1:0] rsp_done_snp;
  logic [QUEUES-1:0][FENCE_W-1:0] dat_done_req;
  logic [QUEUES-1:0][FENCE_W-1:0] dat_done_snp;

  logic                           req_push;
  logic [127:0]                   req_data;
  logic                           req_accept;
  logic                           snp_push;
  logic [127:0]                   snp_data;
  logic                           snp_accept;
  logic                           rsp_push;
  logic [63:0]                    rsp_data;
  logic                           rsp_accept;
  logic                           dat_push;
  logic [255:0]                   dat_data;
  logic                           dat_last;
  logic [4:0]                     dat_chan;
  logic                           dat_accept;
  logic                           dat_accept_last;

  rxl_hdr_buf #(
    .QUEUES (QUEUES),
    .CLASS  (0),
    .DW     (128)
  ) u_req (
    .clk           (gclk_req),
    .lclk          (lclk_root),
    .rst_n         (lrst_sync_n),
    .test_mode     (test_mode),
    .in_vld        (in_vld),
    .in_cls        (in_cls),
    .in_q          (in_q),
    .in_wait       (in_wait),
    .in_fence      (in_fence),
    .in_mark       (in_mark),
    .in_data       (in_data),
    .cfg_enable    (cfg_enable),
    .cfg_credits   (cfg_credits[CLS_REQ]),
    .fcr_valid     (fcr_valid[CLS_REQ]),
    .lcr_valid     (lcr_valid[CLS_REQ]),
    .done_req      (),
    .done_snp      (),
    .queue_held    (),
    .wait_done_snp (snp_done_req),
    .wait_done_rsp (rsp_done_req),
    .wait_done_dat (dat_done_req),
    .out_push      (req_push),
    .out_data      (req_data),
    .out_accept    (req_accept),
    .flight        (flight[CLS_REQ]),
    .clk_want      (want_req),
    .buf_busy      (buf_busy[CLS_REQ]),
    .cnt_in        (cnt_in[CLS_REQ]),
    .cnt_out       (cnt_out[CLS_REQ]),
    .err_ovf       (err_ovf[CLS_REQ]),
    .err_sat       (err_sat[CLS_REQ])
  );

  rxl_hdr_buf #(
    .QUEUES (QUEUES),
    .CLASS  (1),
    .DW     (128)
  ) u_snp (
    .clk           (gclk_snp),
    .lclk          (lclk_root),
    .rst_n         (lrst_sync_n),
    .test_mode     (test_mode),
    .in_vld        (in_vld),
    .in_cls        (in_cls),
    .in_q          (in_q),
    .in_wait       (in_wait),
    .in_fence      (in_fence),
    .in_mark       (in_mark),
    .in_data       (in_data),
    .cfg_enable    (cfg_enable),
    .cfg_credits   (cfg_credits[CLS_SNP]),
    .fcr_valid     (fcr_valid[CLS_SNP]),
    .lcr_valid     (lcr_valid[CLS_SNP]),
    .done_req      (snp_done_req),
    .done_snp      (),
    .queue_held    (snp_held),
    .wait_done_snp ('0),
    .wait_done_rsp (rsp_done_snp),
    .wait_done_dat (dat_done_snp),
    .out_push      (snp_push),
    .out_data      (snp_data),
    .out_accept    (snp_accept),
    .flight        (flight[CLS_SNP]),
    .clk_want      (want_snp),
    .buf_busy      (buf_busy[CLS_SNP]),
    .cnt_in        (cnt_in[CLS_SNP]),
    .cnt_out       (cnt_out[CLS_SNP]),
    .err_ovf       (err_ovf[CLS_SNP]),
    .err_sat       (err_sat[CLS_SNP])
  );

  rxl_hdr_buf #(
    .QUEUES (QUEUES),
    .CLASS  (2),
    .DW     (64)
  ) u_rsp (
    .clk           (gclk_rsp),
    .lclk          (lclk_root),
    .rst_n         (lrst_sync_n),
    .test_mode     (test_mode),
    .in_vld        (in_vld),
    .in_cls        (in_cls),
    .in_q          (in_q),
    .in_wait       (in_wait),
    .in_fence      (in_fence),
    .in_mark       (in_mark),
    .in_data       (in_data),
    .cfg_enable    (cfg_enable),
    .cfg_credits   (cfg_credits[CLS_RSP]),
    .fcr_valid     (fcr_valid[CLS_RSP]),
    .lcr_valid     (lcr_valid[CLS_RSP]),
    .done_req      (rsp_done_req),
    .done_snp      (rsp_done_snp),
    .queue_held    (rsp_held),
    .wait_done_snp ('0),
    .wait_done_rsp ('0),
    .wait_done_dat ('0),
    .out_push      (rsp_push),
    .out_data      (rsp_data),
    .out_accept    (rsp_accept),
    .flight        (flight[CLS_RSP]),
    .clk_want      (want_rsp),
    .buf_busy      (buf_busy[CLS_RSP]),
    .cnt_in        (cnt_in[CLS_RSP]),
    .cnt_out       (cnt_out[CLS_RSP]),
    .err_ovf       (err_ovf[CLS_RSP]),
    .err_sat       (err_sat[CLS_RSP])
  );

  rxl_dat_buf #(
    .QUEUES (QUEUES)
  ) u_dat (
    .clk             (gclk_dat),
    .lclk            (lclk_root),
    .rst_n           (lrst_sync_n),
    .test_mode       (test_mode),
    .in_vld          (in_vld),
    .in_cls          (in_cls),
    .in_q            (in_q),
    .in_chan         (in_chan),
    .in_chunk        (in_chunk),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_abort        (in_abort),
    .in_data         (in_data),
    .in_wait         (in_wait),
    .in_mark         (in_mark),
    .cfg_enable      (cfg_enable),
    .cfg_credits     (cfg_credits[CLS_DAT]),
    .fcr_valid       (fcr_valid[CLS_DAT]),
    .lcr_valid       (lcr_valid[CLS_DAT]),
    .done_req        (dat_done_req),
    .done_snp        (dat_done_snp),
    .queue_held      (dat_held),
    .out_push        (dat_push),
    .out_data        (dat_data),
    .out_last        (dat_last),
    .out_chan        (dat_chan),
    .out_accept      (dat_accept),
    .out_accept_last (dat_accept_last),
    .flight          (flight[CLS_DAT]),
    .clk_want        (want_dat),
    .buf_busy        (buf_busy[CLS_DAT]),
    .cnt_in          (cnt_in[CLS_DAT]),
    .cnt_out         (cnt_out[CLS_DAT]),
    .err_ovf         (err_ovf[CLS_DAT]),
    .err_sat         (err_sat[CLS_DAT])
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  rxl_egress u_egress (
    .clk             (gclk_eg),
    .rst_n           (lrst_sync_n),
    .req_push        (req_push),
    .req_data        (req_data),
    .snp_push        (snp_push),
    .snp_data        (snp_data),
    .rsp_push        (rsp_push),
    .rsp_data        (rsp_data),
    .dat_push        (dat_push),
    .dat_data        (dat_data),
    .dat_last        (dat_last),
    .dat_chan        (dat_chan),
    .req_accept      (req_accept),
    .snp_accept      (snp_accept),
    .rsp_accept      (rsp_accept),
    .dat_accept      (dat_accept),
    .dat_accept_last (dat_accept_last),
    .flight          (flight),
    .clk_want        (want_eg),
    .eg_req_valid    (eg_req_valid),
    .eg_req_ready    (eg_req_ready),
    .eg_req_data     (eg_req_data),
    .eg_snp_valid    (eg_snp_valid),
    .eg_snp_ready    (eg_snp_ready),
    .eg_snp_data     (eg_snp_data),
    .eg_rsp_valid    (eg_rsp_valid),
    .eg_rsp_ready    (eg_rsp_ready),
    .eg_rsp_data     (eg_rsp_data),
    .eg_dat_valid    (eg_dat_valid),
    .eg_dat_ready    (eg_dat_ready),
    .eg_dat_last     (eg_dat_last),
    .eg_dat_chan     (eg_dat_chan),
    .eg_dat_data     (eg_dat_data)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================
  logic                 reg_enable;
  logic [3:0][9:0]      reg_credits;
  logic [31:0]          reg_mask_req;
  logic [31:0]          reg_mask_snp;
  logic [31:0][QW-1:0]  reg_qmap;
  logic                 load_start;
  logic                 clear_start;
  logic [ERR_W-1:0]     clear_bits;
  logic                 cmd_hold;
  logic                 snap_start;
  logic [2:0]           snap_sel;
  logic                 load_busy;
  logic                 cmd_idle;
  logic                 snap_idle;
  logic                 snap_done;
  logic [31:0]          snap_data;
  logic                 lreset_status;
  logic [ERR_W-1:0]     err_status;
  logic                 regs_hresp;

  rxl_regs #(
    .QUEUES (QUEUES)
  ) u_regs (
    .hclk          (hclk_root),
    .rst_n         (hrst_sync_n),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (regs_hresp),
    .hrdata        (hrdata),
    .reg_enable    (reg_enable),
    .reg_credits   (reg_credits),
    .reg_mask_req  (reg_mask_req),
    .reg_mask_snp  (reg_mask_snp),
    .reg_qmap      (reg_qmap),
    .load_start    (load_start),
    .clear_start   (clear_start),
    .clear_bits    (clear_bits),
    .cmd_hold      (cmd_hold),
    .snap_start    (snap_start),
    .snap_sel      (snap_sel),
    .load_busy     (load_busy),
    .cmd_idle      (cmd_idle),
    .snap_idle     (snap_idle),
    .snap_done     (snap_done),
    .snap_data     (snap_data),
    .lreset_status (lreset_status),
    .err_status    (err_status)
  );

  // OKAY while hresetn is low, when hreadyout is already high, so that an
  // ERROR response cut by hresetn never ends after one cycle
  assign hresp = hresetn && regs_hresp;

  rxl_cdc #(
    .QUEUES (QUEUES)
  ) u_cdc (
    .hclk          (hclk_root),
    .hrst_n        (hrst_sync_n),
    .reg_enable    (reg_enable),
    .reg_credits   (reg_credits),
    .reg_mask_req  (reg_mask_req),
    .reg_mask_snp  (reg_mask_snp),
    .reg_qmap      (reg_qmap),
    .load_start    (load_start),
    .clear_start   (clear_start),
    .clear_bits    (clear_bits),
    .cmd_hold      (cmd_hold),
    .snap_start    (snap_start),
    .snap_sel      (snap_sel),
    .load_busy     (load_busy),
    .cmd_idle      (cmd_idle),
    .snap_idle     (snap_idle),
    .snap_done     (snap_done),
    .snap_data     (snap_data),
    .lreset_status (lreset_status),
    .err_status    (err_status),
    .lclk          (lclk_root),
    .lrst_n        (lrst_sync_n),
    .cfg_enable    (cfg_enable),
    .cfg_credits   (cfg_credits),
    .cfg_mask_req  (cfg_mask_req),
    .cfg_mask_snp  (cfg_mask_snp),
    .cfg_qmap      (cfg_qmap),
    .cfg_wake      (cfg_wake),
    .cnt_in        (cnt_in),
    .cnt_out       (cnt_out),
    .err_ovf       (err_ovf),
    .err_sat       (err_sat),
    .err_frame     (err_frame),
    .buf_busy      (buf_busy),
    .ing_busy      (ing_busy)
  );

endmodule
