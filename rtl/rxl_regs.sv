// ============================================================================
// rxl_regs.sv : AHB-Lite register slave
// ============================================================================

module rxl_regs
  import rxl_pkg::*;
#(
  parameter int QUEUES = 16,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hresetn,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // configuration registers
  output logic                   reg_enable,
  output logic [3:0][9:0]        reg_credits,
  output logic [31:0]            reg_mask_req,
  output logic [31:0]            reg_mask_snp,
  output logic [31:0][QW-1:0]    reg_qmap,

  // crossing unit
  output logic                   load_start,
  output logic                   clear_start,
  output logic [ERR_W-1:0]       clear_bits,
  output logic                   cmd_hold,
  output logic                   snap_start,
  output logic [2:0]             snap_sel,
  input  logic                   load_busy,
  input  logic                   cmd_idle,
  input  logic                   snap_idle,
  input  logic                   snap_done,
  input  logic [31:0]            snap_data,
  input  logic                   lreset_status,
  input  logic [ERR_W-1:0]       err_status
);

  // ---------------------------------------------------------------- address map
  localparam logic [9:0] A_ID      = 10'h000;
  localparam logic [9:0] A_CTRL    = 10'h001;
  localparam logic [9:0] A_STATUS  = 10'h002;
  localparam logic [9:0] A_ERROR   = 10'h003;
  localparam logic [9:0] A_MASKREQ = 10'h008;
  localparam logic [9:0] A_MASKSNP = 10'h009;
  localparam logic [9:0] A_LOAD    = 10'h00A;

  // word address groups
  function automatic logic is_credits(input logic [9:2] word);
    return word == 8'h01;
  endfunction

  function automatic logic is_counter(input logic [9:3] word);
    return word == 7'h02;
  endfunction

  function automatic logic is_qmap(input logic [9:5] word);
    return word == 5'h01;
  endfunction

  function automatic logic is_mapped(input logic [9:0] word);
    return word <= A_LOAD || is_counter(word[9:3]) || is_qmap(word[9:5]);
  endfunction

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ERROR1,
    ST_ERROR2,
    ST_CLEAR,
    ST_CLEAR_WAIT,
    ST_SNAP_START,
    ST_SNAP_WAIT,
    ST_DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       phase_aligned;
  logic       phase_okay;
  logic       slave_ready;
  logic       early_phase;
  logic       taken;
  logic       accept;
  logic [9:0] word;
  logic       aligned;

  assign taken   = hsel && htrans[1] && hready;
  assign accept  = taken || early_phase;
  assign word    = haddr[11:2];
  assign aligned = hsize == 3'd2 && haddr[1:0] == 2'b00;

  // An address phase taken while rst_n is low is kept here and decided at
  // the first edge out of reset. The flop takes no reset from rst_n, which
  // would drop that phase. While hresetn is low hreadyout is 1, so the bus
  // ends the phase at the next edge and the flop lets it go.
  always_ff @(posedge hclk) begin
    early_phase <= !rst_n && (taken || (early_phase && !hready));
  end

  // address phase, from the bus or kept through reset
  logic       address_write;
  logic [9:0] address_word;
  logic       address_aligned;

  assign address_write   = early_phase ? phase_write : hwrite;
  assign address_word    = early_phase ? phase_word : word;
  assign address_aligned = early_phase ? phase_aligned : aligned;

  // address phase decision
  state_t accept_state;

  always_comb begin
    accept_state = ST_IDLE;
    if (!address_aligned || !is_mapped(address_word)) begin
      accept_state = ST_ERROR1;
    end else if (address_write && address_word == A_LOAD) begin
      if (load_busy || lreset_status) begin
        accept_state = ST_ERROR1;
      end
    end else if (address_write && address_word == A_ERROR) begin
      if (load_busy || lreset_status) begin
        accept_state = ST_ERROR1;
      end else begin
        accept_state = ST_CLEAR;
      end
    end else if (!address_write && is_counter(address_word[9:3])) begin
      if (lreset_status) begin
        accept_state = ST_ERROR1;
      end else begin
        accept_state = ST_SNAP_START;
      end
    end
  end

  // data phase
  always_comb begin
    state_next = state;
    case (state)
      ST_ERROR1: begin
        state_next = ST_ERROR2;
      end
      ST_CLEAR: begin
        if (lreset_status) begin
          state_next = ST_ERROR1;
        end else if (hwdata[ERR_W-1:0] == '0) begin
          state_next = ST_DONE;
        end else begin
          state_next = ST_CLEAR_WAIT;
        end
      end
      ST_CLEAR_WAIT: begin
        if (lreset_status) begin
          state_next = ST_ERROR1;
        end else if (cmd_idle) begin
          state_next = ST_DONE;
        end
      end
      ST_SNAP_START: begin
        if (lreset_status) begin
          state_next = ST_ERROR1;
        end else if (snap_idle) begin
          state_next = ST_SNAP_WAIT;
        end
      end
      ST_SNAP_WAIT: begin
        if (lreset_status) begin
          state_next = ST_ERROR1;
        end else if (snap_done) begin
          state_next = ST_DONE;
        end
      end
      default: begin
        if (accept) begin
          state_next = accept_state;
        end else begin
          state_next = ST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      phase_okay  <= 1'b0;
      slave_ready <= 1'b1;
      hresp       <= 1'b0;
    end else begin
      state       <= state_next;
      phase_okay  <= accept && accept_state == ST_IDLE;
      slave_ready <= state_next == ST_IDLE || state_next == ST_ERROR2 || state_next == ST_DONE;
      hresp       <= state_next == ST_ERROR1 || state_next == ST_ERROR2;
    end
  end

  // High while hresetn is low, and low from its release while a kept phase waits
  assign hreadyout = !hresetn || (slave_ready && !early_phase);

  always_ff @(posedge hclk) begin
    if (taken) begin
      phase_write   <= hwrite;
      phase_word    <= word;
      phase_aligned <= aligned;
    end
  end

  // ==========================================================================
  // Commands to the crossing unit
  // ==========================================================================
  logic write_now;

  assign write_now   = phase_okay && phase_write;
  assign load_start  = write_now && phase_word == A_LOAD && hwdata[0];
  assign cmd_hold    = (write_now && phase_word == A_LOAD) || state == ST_CLEAR;
  assign clear_start = state == ST_CLEAR && !lreset_status && hwdata[ERR_W-1:0] != '0;
  assign clear_bits  = hwdata[ERR_W-1:0];
  assign snap_start  = state == ST_SNAP_START && !lreset_status && snap_idle;
  assign snap_sel    = phase_word[2:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  // a queue field at or above QUEUES wraps once, since 2**QW < 2 * QUEUES
  logic [QW-1:0] qmap_field;

  if ((1 << QW) > QUEUES) begin : g_qmap_wrap
    always_comb begin
      if (hwdata[QW-1:0] >= QUEUES[QW-1:0]) begin
        qmap_field = hwdata[QW-1:0] - QUEUES[QW-1:0];
      end else begin
        qmap_field = hwdata[QW-1:0];
      end
    end
  end else begin : g_qmap_exact
    assign qmap_field = hwdata[QW-1:0];
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      reg_enable   <= 1'b0;
      reg_mask_req <= '1;
      reg_mask_snp <= '1;
      for (int c = 0; c < 4; c++) begin
        reg_credits[c] <= capacity(c[1:0]);
      end
      for (int ch = 0; ch < 32; ch++) begin
        reg_qmap[ch] <= QW'(ch % QUEUES);
      end
    end else if (write_now) begin
      if (phase_word == A_CTRL) begin
        reg_enable <= hwdata[0];
      end
      if (phase_word == A_MASKREQ) begin
        reg_mask_req <= hwdata;
      end
      if (phase_word == A_MASKSNP) begin
        reg_mask_snp <= hwdata;
      end
      for (int c = 0; c < 4; c++) begin
        if (is_credits(phase_word[9:2]) && phase_word[1:0] == c[1:0]) begin
          if (hwdata > 32'(capacity(c[1:0]))) begin
            reg_credits[c] <= capacity(c[1:0]);
          end else begin
            reg_credits[c] <= hwdata[9:0];
          end
        end
      end
      for (int ch = 0; ch < 32; ch++) begin
        if (is_qmap(phase_word[9:5]) && phase_word[4:0] == ch[4:0]) begin
          reg_qmap[ch] <= qmap_field;
        end
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    hrdata = '0;
    if (phase_word == A_ID) begin
      hrdata = ID_VALUE;
    end
    if (phase_word == A_CTRL) begin
      hrdata[0] = reg_enable;
    end
    if (phase_word == A_STATUS) begin
      hrdata[0] = lreset_status;
      hrdata[1] = load_busy;
    end
    if (phase_word == A_ERROR) begin
      hrdata[ERR_W-1:0] = err_status;
    end
    if (is_credits(phase_word[9:2])) begin
      hrdata[9:0] = reg_credits[phase_word[1:0]];
    end
    if (phase_word == A_MASKREQ) begin
      hrdata = reg_mask_req;
    end
    if (phase_word == A_MASKSNP) begin
      hrdata = reg_mask_snp;
    end
    if (is_counter(phase_word[9:3])) begin
      hrdata = snap_data;
    end
    if (is_qmap(phase_word[9:5])) begin
      hrdata[QW-1:0] = reg_qmap[phase_word[4:0]];
    end
  end

endmodule
