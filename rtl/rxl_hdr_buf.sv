// ============================================================================
// rxl_hdr_buf.sv : header class buffer, queues and release
// ============================================================================

module rxl_hdr_buf
  import rxl_pkg::*;
#(
  parameter int         QUEUES  = 16,
  parameter logic [1:0] CLASS   = CLS_REQ,
  parameter int         DW      = 128,
  parameter int         EG_ROOM = 4,
  parameter int         WB_LOG  = 1,
  parameter int         QW      = $clog2(QUEUES)
) (
  input  logic                     clk,
  input  logic                     lclk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // I1 slots
  input  logic [1:0]               in_vld,
  input  logic [1:0][1:0]          in_cls,
  input  logic [1:0][QW-1:0]       in_q,
  input  logic [1:0][1:0]          in_wait,
  input  logic [1:0][10:0]         in_fence,
  input  logic [1:0]               in_mark,
  input  logic [1:0][127:0]        in_data,

  // configuration
  input  logic                     cfg_enable,
  input  logic [9:0]               cfg_credits,

  // credits
  input  logic                     fcr_valid,
  output logic                     lcr_valid,

  // fences
  output logic [QUEUES-1:0][10:0]  done_req,
  output logic [QUEUES-1:0][10:0]  done_snp,
  output logic [QUEUES-1:0]        queue_held,
  input  logic [QUEUES-1:0][10:0]  wait_done_snp,
  input  logic [QUEUES-1:0][10:0]  wait_done_rsp,
  input  logic [QUEUES-1:0][10:0]  wait_done_dat,

  // egress
  output logic                     out_push,
  output logic [DW-1:0]            out_data,
  input  logic                     out_accept,
  output logic                     flight,

  // clocking, counters and errors
  output logic                     clk_want,
  output logic                     buf_busy,
  output logic [1:0]               cnt_in,
  output logic                     cnt_out,
  output logic                     err_ovf,
  output logic                     err_sat
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam int LQ  = QUEUES + 1;
  localparam int LW  = $clog2(LQ);
  localparam int LCW = $clog2(LQ + 1);
  localparam int FW  = (EG_ROOM > 1) ? $clog2(EG_ROOM) : 1;
  localparam int RW  = $clog2(EG_ROOM + 1);

  // Cycles a recorded head may wait before link credit return stops
  localparam int LATE_HOLD = 8;
  localparam int LAW       = $clog2(LATE_HOLD + 1);

  // Write buffer entries per bank, a power of two and at least 2
  localparam int WB  = 1 << WB_LOG;

  // Pairs that name this class: bit 0 Req waits on it, bit 1 Snp waits on it
  localparam logic [1:0] NAMED = (CLASS == CLS_SNP) ? 2'b01 :
                                 (CLASS == CLS_RSP) ? 2'b11 : 2'b00;

  // Wait codes this class may carry, bit n for code n
  localparam logic [3:0] WAITS = (CLASS == CLS_REQ) ? 4'b1110 :
                                 (CLASS == CLS_SNP) ? 4'b1100 : 4'b0000;

  // Next-pointer word: successor of the owning entry and the owner's own marks
  typedef struct packed {
    logic [7:0]  spare;
    logic [1:0]  marks;
    logic [10:0] fence;
    logic [1:0]  wcls;
    logic [8:0]  entry;
  } link_t;

  // Lowest set bit of a 256-bit map as {found, index}, built as a tree
  function automatic logic [8:0] lowest_set(input logic [255:0] map);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    found = map;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int n = 0; n < (128 >> level); n++) begin
        if (found[2*n]) begin
          index[n] = index[2*n];
        end else begin
          index[n] = index[2*n+1] | (8'd1 << level);
        end
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Round-robin pick: first request above the last grant, else the first one
  function automatic logic [QUEUES-1:0] rr_pick(input logic [QUEUES-1:0] request,
                                                input logic [QUEUES-1:0] above);
    logic [QUEUES-1:0] upper;
    logic [QUEUES-1:0] pick;
    upper = request & above;
    if (|upper) begin
      pick = upper & (~upper + 1'b1);
    end else begin
      pick = request & (~request + 1'b1);
    end
    return pick;
  endfunction

  function automatic logic [QW-1:0] encode(input logic [QUEUES-1:0] onehot);
    logic [QW-1:0] index;
    index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (onehot[q]) begin
        index = index | QW'(q);
      end
    end
    return index;
  endfunction

  // Link queue entry of a pointer. A pointer past the end takes the last
  // entry, because LQ need not be a power of two.
  function automatic logic [LW-1:0] lq_slot(input logic [LW-1:0] ptr);
    return (ptr > LW'(LQ - 1)) ? LW'(LQ - 1) : ptr;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // I2 slots
  logic [1:0]                 i2_vld;
  logic [1:0][1:0]            i2_mk;
  logic [1:0][QW-1:0]         i2_q;
  logic [1:0][1:0]            i2_wcls;
  logic [1:0][10:0]           i2_fence;
  logic [1:0][DW-1:0]         i2_data;

  // free entries
  logic [1:0][255:0]          free_map;
  logic [1:0][7:0]            cand;
  logic [1:0]                 cand_ok;
  logic [1:0][8:0]            free_cnt;
  logic                       tight;
  logic                       fuller;
  logic                       credit_ok;

  // link credits
  logic [9:0]                 held;
  logic [9:0]                 owe;
  logic                       adv_done;
  logic                       lcr_q;

  // fabric credits, ungated
  logic                       fcr_q;
  logic [7:0]                 fc_cnt;
  logic                       fc_nz;
  logic                       sat_q;

  // queues
  logic [QUEUES-1:0]          q_hv;
  logic [QUEUES-1:0]          q_more;
  logic [QUEUES-1:0]          q_sv;
  logic [QUEUES-1:0]          q_elig;
  logic [QUEUES-1:0]          q_ok;
  logic [QUEUES-1:0][8:0]     q_head;
  logic [QUEUES-1:0][1:0]     q_h_wcls;
  logic [QUEUES-1:0][10:0]    q_h_fence;
  logic [QUEUES-1:0][1:0]     q_h_marks;
  logic [QUEUES-1:0][8:0]     q_s_entry;
  logic [QUEUES-1:0][1:0]     q_s_wcls;
  logic [QUEUES-1:0][10:0]    q_s_fence;
  logic [QUEUES-1:0][8:0]     q_tail;
  logic [QUEUES-1:0][1:0]     q_tm;

  // link queues and refill reads, one per next-pointer macro
  logic [1:0][LQ-1:0][7:0]    lq_row;
  logic [1:0][LQ-1:0]         lq_word_live;
  logic [1:0][LQ-1:0][23:0]   lq_word;
  logic [1:0][LW-1:0]         lq_rd;
  logic [1:0][LW-1:0]         lq_wr;
  logic [1:0][LCW-1:0]        lq_cnt;
  logic [1:0]                 rfv;
  logic [1:0][QW-1:0]         rf_q;
  logic [1:0]                 rf_cam;
  logic [1:0][23:0]           rf_word;
  logic [1:0][QUEUES-1:0]     rf_above;

  // release
  logic [QUEUES-1:0]          gnt_above;
  logic [QUEUES-1:0]          q_young;
  logic [QUEUES-1:0]          late;
  logic [LAW-1:0]             late_age;
  logic                       late_hold;
  logic                       rd_v;
  logic [8:0]                 rd_entry;
  logic                       r1_v;
  logic                       r1_bank;
  logic                       r1_hit;
  logic [DW-1:0]              r1_data;
  logic [RW-1:0]              room;
  logic                       room_ok;

  // messages in flight to egress
  logic [EG_ROOM-1:0][1:0]    fl_marks;
  logic [EG_ROOM-1:0][QW-1:0] fl_q;
  logic [FW-1:0]              fl_wr;
  logic [FW-1:0]              fl_rd;
  logic [RW-1:0]              fl_cnt;
  logic                       acc_q;
  logic [QUEUES-1:0]          fl_has;

  // fence counts
  logic [1:0][QUEUES-1:0][10:0]  done;
  logic [QUEUES-1:0][10:0]       dc_snp;
  logic [QUEUES-1:0][10:0]       dc_rsp;
  logic [QUEUES-1:0][10:0]       dc_dat;

  // pulses
  logic [1:0]                 cnt_in_q;
  logic                       ovf_q;

  // payload write buffers, one ring per bank
  logic [1:0][WB-1:0][7:0]    wb_row;
  logic [1:0][WB-1:0][DW-1:0] wb_data;
  logic [1:0][WB-1:0]         wb_live;
  logic [1:0][WB_LOG-1:0]     wb_rd;
  logic [1:0][WB_LOG-1:0]     wb_wr;
  logic [1:0][WB_LOG:0]       wb_cnt;
  logic [1:0]                 wb_open;

  // SRAM ports
  logic [1:0]                 pb_ce;
  logic [1:0]                 pb_we;
  logic [1:0][7:0]            pb_addr;
  logic [1:0][DW-1:0]         pb_wdata;
  logic [1:0][DW-1:0]         pb_rdata;
  logic [1:0]                 np_ce;
  logic [1:0]                 np_we;
  logic [1:0][7:0]            np_addr;
  logic [1:0][31:0]           np_wdata;
  logic [1:0][31:0]           np_rdata;

  // ==========================================================================
  // I2 slot registers
  // ==========================================================================
  logic [1:0] i1_mine;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      i1_mine[s] = in_vld[s] & (in_cls[s] == CLASS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      i2_q[s]     <= in_q[s];
      i2_fence[s] <= in_fence[s];
      i2_data[s]  <= in_data[s][DW-1:0];
      if (WAITS[in_wait[s]]) begin
        i2_wcls[s] <= in_wait[s];
      end else begin
        i2_wcls[s] <= WAIT_NONE;
      end
    end
    if (!rst_n) begin
      i2_vld <= '0;
      i2_mk  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        i2_vld[s] <= i1_mine[s];
        if (in_vld[s] && in_mark[s] && (in_wait[s] == CLASS)) begin
          i2_mk[s] <= ((in_cls[s] == CLS_SNP) ? 2'b10 : 2'b01) & NAMED;
        end else begin
          i2_mk[s] <= 2'b00;
        end
      end
    end
  end

  // ==========================================================================
  // Done counts of the named classes, one register stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_snp <= '0;
      dc_rsp <= '0;
      dc_dat <= '0;
    end else begin
      dc_snp <= WAITS[1] ? wait_done_snp : '0;
      dc_rsp <= WAITS[2] ? wait_done_rsp : '0;
      dc_dat <= WAITS[3] ? wait_done_dat : '0;
    end
  end

  // A waiter passes once done has reached its fence number
  function automatic logic order_ok(input logic [1:0]  wcls,
                                    input logic [10:0] fence,
                                    input logic [10:0] done_snp_q,
                                    input logic [10:0] done_rsp_q,
                                    input logic [10:0] done_dat_q);
    logic [10:0] named_done;
    logic [10:0] distance;
    case (wcls)
      WAIT_SNP: named_done = done_snp_q;
      WAIT_RSP: named_done = done_rsp_q;
      default:  named_done = done_dat_q;
    endcase
    distance = named_done - fence;
    return (wcls == WAIT_NONE) | (distance < 11'd1024);
  endfunction

  // ==========================================================================
  // Bank allocation at I2
  // ==========================================================================
  logic             pair;
  logic             pref_bank;
  logic             single_bank;
  logic [1:0]       slot_bank;
  logic [1:0]       stored;
  logic [1:0][8:0]  new_entry;
  logic [1:0]       bank_wr;
  logic [1:0]       bank_slot;
  logic             rd_go;
  logic [1:0]       bank_free;

  always_comb begin
    pair = i2_vld[0] & i2_vld[1];

    // A single avoids the bank read at I3 unless the credit rule needs the fuller bank
    if (tight) begin
      pref_bank = fuller;
    end else if (rd_v) begin
      pref_bank = ~rd_entry[0];
    end else begin
      pref_bank = fuller;
    end
    single_bank = cand_ok[pref_bank] ? pref_bank : ~pref_bank;

    // A pair that finds bank 0 full keeps its first slot, so an overflow drops the later one
    if (pair && cand_ok[0]) begin
      slot_bank = 2'b10;
    end else if (pair) begin
      slot_bank = 2'b01;
    end else begin
      slot_bank = {2{single_bank}};
    end

    for (int s = 0; s < 2; s++) begin
      stored[s]    = i2_vld[s] & cand_ok[slot_bank[s]];
      new_entry[s] = {cand[slot_bank[s]], slot_bank[s]};
    end

    for (int b = 0; b < 2; b++) begin
      bank_wr[b]   = (stored[0] & (slot_bank[0] == b[0])) | (stored[1] & (slot_bank[1] == b[0]));
      bank_slot[b] = pair ? (slot_bank[1] == b[0]) : i2_vld[1];
    end
  end

  // ==========================================================================
  // Payload write buffers and bank ports
  // ==========================================================================
  // Every I3 write enters its bank's ring and drains when the port is free. A
  // read of a held entry takes it from the ring, which then never writes it.
  logic [1:0][WB-1:0]    wb_hit;
  logic                  rd_hit;
  logic [DW-1:0]         hit_data;
  logic [1:0]            head_live;
  logic [1:0]            wb_skip;
  logic [1:0]            wb_must;
  logic [1:0]            rd_port;
  logic [1:0]            wb_drain;
  logic [1:0]            wb_pop;
  logic [1:0][WB-1:0]    wb_live_d;
  logic [1:0][WB_LOG:0]  wb_cnt_d;
  logic [1:0]            wb_open_d;

  always_comb begin
    hit_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < WB; k++) begin
        wb_hit[b][k] = rd_v & (rd_entry[0] == b[0]) & wb_live[b][k] & (wb_row[b][k] == rd_entry[8:1]);
        if (wb_hit[b][k]) begin
          hit_data = hit_data | wb_data[b][k];
        end
      end
    end
    rd_hit = |wb_hit;

    for (int b = 0; b < 2; b++) begin
      // A hole or an entry read this cycle leaves the ring without the port
      head_live[b] = wb_live[b][wb_rd[b]] & ~wb_hit[b][wb_rd[b]];
      wb_skip[b]   = (wb_cnt[b] != '0) & ~head_live[b];

      // Reads come first unless a write arrives at a full ring
      wb_must[b]  = bank_wr[b] & (wb_cnt[b] == (WB_LOG + 1)'(WB)) & ~wb_skip[b];
      rd_port[b]  = rd_v & ~rd_hit & (rd_entry[0] == b[0]) & ~wb_must[b];
      wb_drain[b] = head_live[b] & ~rd_port[b];
      wb_pop[b]   = wb_skip[b] | wb_drain[b];
    end

    rd_go = rd_hit | rd_port[0] | rd_port[1];

    for (int b = 0; b < 2; b++) begin
      bank_free[b] = rd_go & (rd_entry[0] == b[0]);

      wb_live_d[b] = wb_live[b] & ~wb_hit[b];
      if (wb_drain[b]) begin
        wb_live_d[b][wb_rd[b]] = 1'b0;
      end
      if (bank_wr[b]) begin
        wb_live_d[b][wb_wr[b]] = 1'b1;
      end
      wb_cnt_d[b] = wb_cnt[b] + (WB_LOG + 1)'(bank_wr[b]) - (WB_LOG + 1)'(wb_pop[b]);

      // A read granted while the ring is open cannot meet a full ring with a
      // write. I2 of the next cycle is taken as a write to both banks.
      wb_open_d[b] = (wb_cnt_d[b] < (WB_LOG + 1)'(WB - 1)) |
                     ((wb_cnt_d[b] == (WB_LOG + 1)'(WB - 1)) & ~(|i1_mine));
    end

    for (int b = 0; b < 2; b++) begin
      pb_ce[b]    = rd_port[b] | wb_drain[b];
      pb_we[b]    = wb_drain[b];
      pb_addr[b]  = wb_drain[b] ? wb_row[b][wb_rd[b]] : rd_entry[8:1];
      pb_wdata[b] = wb_data[b][wb_rd[b]];
    end
  end

  // Row and data are read only behind the live bits
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_wr[b]) begin
        wb_row[b][wb_wr[b]]  <= cand[b];
        wb_data[b][wb_wr[b]] <= i2_data[bank_slot[b]];
      end
    end
    if (!rst_n) begin
      wb_live <= '0;
      wb_rd   <= '0;
      wb_wr   <= '0;
      wb_cnt  <= '0;
      wb_open <= 2'b11;
    end else begin
      wb_live <= wb_live_d;
      wb_cnt  <= wb_cnt_d;
      wb_open <= wb_open_d;
      for (int b = 0; b < 2; b++) begin
        if (wb_pop[b]) begin
          wb_rd[b] <= wb_rd[b] + 1'b1;
        end
        if (bank_wr[b]) begin
          wb_wr[b] <= wb_wr[b] + 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    if (DW == 128) begin : g_wide
      rxl_sram_256x128 u_payload (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (pb_ce[b]),
        .we        (pb_we[b]),
        .addr      (pb_addr[b]),
        .wdata     (pb_wdata[b]),
        .rdata     (pb_rdata[b])
      );
    end else begin : g_narrow
      rxl_sram_256x64 u_payload (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (pb_ce[b]),
        .we        (pb_we[b]),
        .addr      (pb_addr[b]),
        .wdata     (pb_wdata[b]),
        .rdata     (pb_rdata[b])
      );
    end

    rxl_sram_256x32 u_next (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (np_ce[b]),
      .we        (np_we[b]),
      .addr      (np_addr[b]),
      .wdata     (np_wdata[b]),
      .rdata     (np_rdata[b])
    );
  end

  // ==========================================================================
  // Free maps, candidates and the pair credit rule
  // ==========================================================================
  logic [1:0][255:0]  free_map_d;
  logic [1:0][8:0]    free_cnt_d;
  logic [1:0][8:0]    next_low;
  logic [9:0]         held_d;
  logic [8:0]         min_free_d;
  logic               lcr_send;
  logic               adv_start;
  logic [9:0]         owe_d;
  logic [1:0]         i2_count;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_map_d[b] = free_map[b];
      if (bank_wr[b]) begin
        free_map_d[b][cand[b]] = 1'b0;
      end
      if (bank_free[b]) begin
        free_map_d[b][rd_entry[8:1]] = 1'b1;
      end
      free_cnt_d[b] = free_cnt[b] - 9'(bank_wr[b]) + 9'(bank_free[b]);
      next_low[b]   = lowest_set(free_map[b] & ~(256'(cand_ok[b]) << cand[b]));
    end

    i2_count  = 2'(i2_vld[0]) + 2'(i2_vld[1]);
    adv_start = cfg_enable & ~adv_done;
    lcr_send  = cfg_enable & adv_done & (owe != '0) & credit_ok & ~late_hold;

    // A slot sent without a credit must not wrap the count
    if (held + 10'(lcr_send) < 10'(i2_count)) begin
      held_d = '0;
    end else begin
      held_d = held + 10'(lcr_send) - 10'(i2_count);
    end

    owe_d = owe + 10'(bank_free[0] | bank_free[1]) - 10'(lcr_send);
    if (adv_start) begin
      owe_d = owe_d + cfg_credits;
    end

    if (free_cnt_d[0] < free_cnt_d[1]) begin
      min_free_d = free_cnt_d[0];
    end else begin
      min_free_d = free_cnt_d[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map  <= '1;
      free_cnt  <= {2{9'd256}};
      cand      <= '0;
      cand_ok   <= 2'b11;
      tight     <= 1'b0;
      fuller    <= 1'b0;
      credit_ok <= 1'b1;
      held      <= '0;
      owe       <= '0;
      adv_done  <= 1'b0;
      lcr_q     <= 1'b0;
    end else begin
      free_map <= free_map_d;
      free_cnt <= free_cnt_d;
      // The candidate stays until it is taken; a full bank looks again every cycle
      for (int b = 0; b < 2; b++) begin
        if (bank_wr[b] || !cand_ok[b]) begin
          cand[b]    <= next_low[b][7:0];
          cand_ok[b] <= next_low[b][8];
        end
      end
      tight     <= {1'b0, held_d} > {1'b0, min_free_d, 1'b0};
      fuller    <= free_cnt_d[1] > free_cnt_d[0];
      credit_ok <= {1'b0, held_d} < {1'b0, min_free_d, 1'b0};
      held      <= held_d;
      owe       <= owe_d;
      adv_done  <= adv_done | adv_start;
      lcr_q     <= lcr_send;
    end
  end

  assign lcr_valid = lcr_q;

  // ==========================================================================
  // Fabric credit count, ungated
  // ==========================================================================
  logic gnt_any;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      fcr_q  <= 1'b0;
      fc_cnt <= '0;
      fc_nz  <= 1'b0;
      sat_q  <= 1'b0;
    end else begin
      fcr_q <= fcr_valid;
      sat_q <= fcr_q & ~gnt_any & (fc_cnt == 8'hFF);
      if (fcr_q && !gnt_any) begin
        if (fc_cnt != 8'hFF) begin
          fc_cnt <= fc_cnt + 8'd1;
        end
        fc_nz <= 1'b1;
      end else if (!fcr_q && gnt_any) begin
        fc_cnt <= fc_cnt - 8'd1;
        fc_nz  <= |fc_cnt[7:1];
      end
    end
  end

  assign err_sat = sat_q;

  // ==========================================================================
  // Next-pointer links written at I3
  // ==========================================================================
  logic [1:0]              link_v;
  logic [1:0][8:0]         link_tgt;
  logic [1:0]              link_live;
  logic                    link_after0;
  logic [1:0][1:0]         link_marks;
  logic [1:0]              slot_q_hv;
  logic [1:0]              slot_q_more;
  logic [QUEUES-1:0]       gnt;
  logic [QUEUES-1:0]       base_more;
  logic [1:0]              slot_gnt;
  logic [1:0]              slot_base_more;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_q_hv[s]      = q_hv[i2_q[s]];
      slot_q_more[s]    = q_more[i2_q[s]];
      slot_gnt[s]       = gnt[i2_q[s]];
      slot_base_more[s] = base_more[i2_q[s]];
    end

    link_after0 = stored[0] & (i2_q[0] == i2_q[1]);

    // A link is written whenever the old tail is not the head, so that the port
    // does not wait for the grant. When the tail becomes the head at this same
    // edge, its successor is also loaded directly and the queued copy is pushed
    // dead: no refill reads it, and a later link to the reused entry must be the
    // only live match.

    // Slot 0 links behind its queue's tail
    link_v[0]     = stored[0] & slot_q_hv[0] & slot_q_more[0];
    link_tgt[0]   = q_tail[i2_q[0]];
    link_marks[0] = q_tm[i2_q[0]];
    link_live[0]  = ~(slot_gnt[0] & ~slot_base_more[0]);

    // Slot 1 links behind slot 0 or behind its queue's tail
    if (link_after0) begin
      link_v[1]     = stored[1] & slot_q_hv[1];
      link_tgt[1]   = new_entry[0];
      link_marks[1] = 2'b00;
      link_live[1]  = ~(slot_gnt[1] & ~slot_q_more[1]);
    end else begin
      link_v[1]     = stored[1] & slot_q_hv[1] & slot_q_more[1];
      link_tgt[1]   = q_tail[i2_q[1]];
      link_marks[1] = q_tm[i2_q[1]] | ((i2_q[0] == i2_q[1]) ? i2_mk[0] : 2'b00);
      link_live[1]  = ~(slot_gnt[1] & ~slot_base_more[1]);
    end
  end

  // ==========================================================================
  // Link queues and next-pointer macro ports
  // ==========================================================================
  logic [1:0]              np_write;
  logic [1:0]              lq_pop;
  logic [1:0]              push_a;
  logic [1:0]              push_b;
  logic [1:0][7:0]         push_a_row;
  logic [1:0][23:0]        push_a_word;
  logic                    push_a_live [2];
  logic [1:0][7:0]         push_b_row;
  logic [1:0][23:0]        push_b_word;
  logic                    push_b_live [2];
  logic [1:0][QUEUES-1:0]  rf_pick;
  logic [1:0]              rf_any;
  logic [1:0][7:0]         rf_row;
  logic [1:0][LQ-1:0]      cam_hit;
  logic [1:0]              cam_any;
  logic [1:0][23:0]        cam_word;
  logic [1:0]              rf_go;
  logic [1:0]              rf_read;
  logic [QUEUES-1:0]       rf_issue;
  logic [QUEUES-1:0]       need;
  logic [QUEUES-1:0]       rq_hit;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      rq_hit[q] = (rfv[0] & (rf_q[0] == QW'(q))) | (rfv[1] & (rf_q[1] == QW'(q)));
      need[q]   = q_hv[q] & q_more[q] & ~q_sv[q] & ~rq_hit[q];
    end
  end

  always_comb begin
    rf_issue = '0;

    for (int b = 0; b < 2; b++) begin
      logic       l0;
      logic       l1;
      logic [7:0] first_row;
      logic [23:0] first_word;
      logic       first_live;
      logic [QUEUES-1:0] bank_need;

      l0 = link_v[0] & (link_tgt[0][0] == b[0]);
      l1 = link_v[1] & (link_tgt[1][0] == b[0]);
      if (l0) begin
        first_row  = link_tgt[0][8:1];
        first_word = {link_marks[0], i2_fence[0], i2_wcls[0], new_entry[0]};
        first_live = link_live[0];
      end else begin
        first_row  = link_tgt[1][8:1];
        first_word = {link_marks[1], i2_fence[1], i2_wcls[1], new_entry[1]};
        first_live = link_live[1];
      end

      np_write[b] = (lq_cnt[b] != '0) | l0 | l1;
      lq_pop[b]   = lq_cnt[b] != '0;

      // Queued links drain first; new links queue behind them
      if (lq_cnt[b] != '0) begin
        push_a[b]      = l0 | l1;
        push_a_row[b]  = first_row;
        push_a_word[b] = first_word;
        push_a_live[b] = first_live;
        np_addr[b]     = lq_row[b][lq_slot(lq_rd[b])];
        np_wdata[b]    = {8'd0, lq_word[b][lq_slot(lq_rd[b])]};
      end else begin
        push_a[b]      = l0 & l1;
        push_a_row[b]  = link_tgt[1][8:1];
        push_a_word[b] = {link_marks[1], i2_fence[1], i2_wcls[1], new_entry[1]};
        push_a_live[b] = link_live[1];
        np_addr[b]     = first_row;
        np_wdata[b]    = {8'd0, first_word};
      end
      push_b[b]      = (lq_cnt[b] != '0) & l0 & l1;
      push_b_row[b]  = link_tgt[1][8:1];
      push_b_word[b] = {link_marks[1], i2_fence[1], i2_wcls[1], new_entry[1]};
      push_b_live[b] = link_live[1];

      // Refill read of a head's successor, from a queued link or the macro
      for (int q = 0; q < QUEUES; q++) begin
        bank_need[q] = need[q] & (q_head[q][0] == b[0]);
      end
      rf_any[b]  = |bank_need;
      rf_pick[b] = rr_pick(bank_need, rf_above[b]);
      rf_row[b]  = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (rf_pick[b][q]) begin
          rf_row[b] = rf_row[b] | q_head[q][8:1];
        end
      end

      cam_word[b] = '0;
      for (int i = 0; i < LQ; i++) begin
        cam_hit[b][i] = lq_word_live[b][i] & (lq_row[b][i] == rf_row[b]);
        if (cam_hit[b][i]) begin
          cam_word[b] = cam_word[b] | lq_word[b][i];
        end
      end
      cam_any[b] = |cam_hit[b];

      rf_go[b]   = rf_any[b] & (cam_any[b] | ~np_write[b]);
      rf_read[b] = rf_any[b] & ~cam_any[b] & ~np_write[b];
      if (rf_go[b]) begin
        rf_issue = rf_issue | rf_pick[b];
      end

      np_ce[b] = np_write[b] | rf_read[b];
      np_we[b] = np_write[b];
      if (!np_write[b]) begin
        np_addr[b] = rf_row[b];
      end
    end
  end

  // Link queue pointers wrap at LQ, which need not be a power of two
  function automatic logic [LW-1:0] lq_step(input logic [LW-1:0] ptr);
    return (ptr == LW'(LQ - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [1:0][LQ-1:0]   lq_live_d;
  logic [1:0][LW-1:0]   lq_wr_b;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lq_wr_b[b]   = lq_step(lq_wr[b]);
      lq_live_d[b] = lq_word_live[b];
      if (lq_pop[b]) begin
        lq_live_d[b][lq_slot(lq_rd[b])] = 1'b0;
      end
      if (rf_go[b]) begin
        lq_live_d[b] = lq_live_d[b] & ~cam_hit[b];
      end
      if (push_a[b]) begin
        lq_live_d[b][lq_slot(lq_wr[b])] = push_a_live[b];
      end
      if (push_b[b]) begin
        lq_live_d[b][lq_slot(lq_wr_b[b])] = push_b_live[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (push_a[b]) begin
        lq_row[b][lq_slot(lq_wr[b])]  <= push_a_row[b];
        lq_word[b][lq_slot(lq_wr[b])] <= push_a_word[b];
      end
      if (push_b[b]) begin
        lq_row[b][lq_slot(lq_wr_b[b])]  <= push_b_row[b];
        lq_word[b][lq_slot(lq_wr_b[b])] <= push_b_word[b];
      end
      rf_word[b] <= cam_word[b];
      rf_q[b]    <= encode(rf_pick[b]);
    end
    if (!rst_n) begin
      lq_word_live <= '0;
      lq_rd        <= '0;
      lq_wr        <= '0;
      lq_cnt       <= '0;
      rfv          <= '0;
      rf_cam       <= '0;
      rf_above     <= '0;
    end else begin
      lq_word_live <= lq_live_d;
      for (int b = 0; b < 2; b++) begin
        if (lq_pop[b]) begin
          lq_rd[b] <= lq_step(lq_rd[b]);
        end
        if (push_b[b]) begin
          lq_wr[b] <= lq_step(lq_wr_b[b]);
        end else if (push_a[b]) begin
          lq_wr[b] <= lq_wr_b[b];
        end
        lq_cnt[b] <= lq_cnt[b] + LCW'(push_a[b]) + LCW'(push_b[b]) - LCW'(lq_pop[b]);
        rfv[b]    <= rf_go[b];
        rf_cam[b] <= cam_any[b];
        if (rf_go[b]) begin
          rf_above[b] <= ~((rf_pick[b] - 1'b1) | rf_pick[b]);
        end
      end
    end
  end

  // ==========================================================================
  // Release arbiter
  // ==========================================================================
  logic                     gnt_en;
  logic [QUEUES-1:0]        gnt_pick;
  logic [8:0]               gnt_entry;
  logic [1:0]               gnt_marks;
  logic [QW-1:0]            gnt_q;
  logic [QUEUES-1:0][1:0]   gone_marks;
  logic [QUEUES-1:0]        q_ready;
  logic                     late_hit;
  logic                     any_young;
  logic [1:0]               open_now;

  // Eligibility is registered, so only the enables and the pick sit before the credit
  always_comb begin
    // Only heads whose read cannot wait are offered. A head written at the last
    // edge is still in its ring, or left it while the ring held nothing else.
    // With no such head offered, a ring one short of full that no read holds
    // drains or drops an entry in this cycle, so its bank is open too.
    any_young = |(q_elig & q_young);
    for (int b = 0; b < 2; b++) begin
      open_now[b] = wb_open[b] |
                    (~any_young & (wb_cnt[b] == (WB_LOG + 1)'(WB - 1)) & ~(rd_v & (rd_entry[0] == b[0])));
    end
    for (int q = 0; q < QUEUES; q++) begin
      q_ready[q] = q_elig[q] & (q_young[q] | open_now[q_head[q][0]]);
    end

    // A recorded head goes ahead of the round robin whenever it is offered
    gnt_en   = fc_nz & room_ok & (~rd_v | rd_go);
    late_hit = |(late & q_ready);
    if (late_hit) begin
      gnt_pick = late;
    end else begin
      gnt_pick = rr_pick(q_ready, gnt_above);
    end
    gnt      = gnt_pick & {QUEUES{gnt_en}};
    gnt_any  = gnt_en & (|q_ready);

    gnt_entry = '0;
    gnt_marks = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (gnt_pick[q]) begin
        gnt_entry = gnt_entry | q_head[q];
        gnt_marks = gnt_marks | gone_marks[q];
      end
    end
    gnt_q = encode(gnt_pick);
  end

  // ==========================================================================
  // Late record
  // ==========================================================================
  // An older head is offered only while its bank is open, so the round robin
  // alone can pass it over for as long as headers of the class keep arriving.
  // A head passed over by another grant is recorded, one per class, and the
  // record goes on in round-robin order from the granted queue. Its age
  // counts the cycles with another grant or a header of the class at I2, the
  // only things that keep an eligible head waiting. Once it reaches LATE_HOLD
  // the class returns no link credit, so that the partner's headers stop and
  // the banks open.
  logic [QUEUES-1:0] passed;
  logic [QUEUES-1:0] late_d;
  logic [LAW-1:0]    late_age_d;

  always_comb begin
    passed = q_ok & ~gnt_pick & {QUEUES{gnt_any}};
    late_d = late;
    if (gnt_any && late_hit) begin
      late_d = '0;
    end
    if (late_d == '0) begin
      late_d = rr_pick(passed, ~((gnt_pick - 1'b1) | gnt_pick));
    end

    if (late == '0 || (gnt_any && late_hit)) begin
      late_age_d = '0;
    end else if ((gnt_any || (|i2_vld)) && late_age != LAW'(LATE_HOLD)) begin
      late_age_d = late_age + 1'b1;
    end else begin
      late_age_d = late_age;
    end
  end

  assign late_hold = late_age == LAW'(LATE_HOLD);

  // ==========================================================================
  // Queue lists
  // ==========================================================================
  link_t                    rf_data [2];
  logic [1:0]               ok_n;
  logic [QUEUES-1:0]        ok_h;
  logic [1:0][QUEUES-1:0]   extra;

  logic [QUEUES-1:0]        q_hv_d;
  logic [QUEUES-1:0]        q_more_d;
  logic [QUEUES-1:0]        q_sv_d;
  logic [QUEUES-1:0]        q_elig_d;
  logic [QUEUES-1:0]        q_ok_d;
  logic [QUEUES-1:0][8:0]   q_head_d;
  logic [QUEUES-1:0][1:0]   q_h_wcls_d;
  logic [QUEUES-1:0][10:0]  q_h_fence_d;
  logic [QUEUES-1:0][1:0]   q_h_marks_d;
  logic [QUEUES-1:0][8:0]   q_s_entry_d;
  logic [QUEUES-1:0][1:0]   q_s_wcls_d;
  logic [QUEUES-1:0][10:0]  q_s_fence_d;
  logic [QUEUES-1:0][8:0]   q_tail_d;
  logic [QUEUES-1:0][1:0]   q_tm_d;
  logic [QUEUES-1:0]        q_young_d;

  logic [QUEUES-1:0][8:0]   sc_entry;
  logic [QUEUES-1:0][1:0]   sc_wcls;
  logic [QUEUES-1:0][10:0]  sc_fence;
  logic [QUEUES-1:0][1:0]   sc_marks;
  link_t                    rq [QUEUES];

  // Successor of each head as known this cycle, from its flops or arriving refill data
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rf_data[b] = rf_cam[b] ? link_t'({8'd0, rf_word[b]}) : link_t'(np_rdata[b]);
    end
    for (int s = 0; s < 2; s++) begin
      ok_n[s] = order_ok(i2_wcls[s], i2_fence[s], dc_snp[i2_q[s]], dc_rsp[i2_q[s]], dc_dat[i2_q[s]]);
    end

    for (int q = 0; q < QUEUES; q++) begin
      ok_h[q] = order_ok(q_h_wcls[q], q_h_fence[q], dc_snp[q], dc_rsp[q], dc_dat[q]);

      if (rfv[1] && (rf_q[1] == QW'(q))) begin
        rq[q] = rf_data[1];
      end else begin
        rq[q] = rf_data[0];
      end

      if (q_sv[q]) begin
        sc_entry[q] = q_s_entry[q];
        sc_wcls[q]  = q_s_wcls[q];
        sc_fence[q] = q_s_fence[q];
        sc_marks[q] = q_h_marks[q];
      end else begin
        sc_entry[q] = rq[q].entry;
        sc_wcls[q]  = rq[q].wcls;
        sc_fence[q] = rq[q].fence;
        sc_marks[q] = rq[q].marks;
      end
      gone_marks[q] = q_more[q] ? sc_marks[q] : q_tm[q];
      base_more[q]  = q_more[q] & (sc_entry[q] != q_tail[q]);
    end
  end

  always_comb begin
    extra = '0;

    for (int q = 0; q < QUEUES; q++) begin
      logic n_ok;

      // List after this edge's grant
      q_tail_d[q]  = q_tail[q];
      q_tm_d[q]    = q_tm[q];
      q_young_d[q] = 1'b0;
      if (gnt[q]) begin
        q_hv_d[q]      = q_more[q];
        q_head_d[q]    = sc_entry[q];
        q_h_wcls_d[q]  = sc_wcls[q];
        q_h_fence_d[q] = sc_fence[q];
        n_ok           = 1'b0;
        q_more_d[q]    = base_more[q];
        q_sv_d[q]      = 1'b0;
        q_s_entry_d[q] = q_s_entry[q];
        q_s_wcls_d[q]  = q_s_wcls[q];
        q_s_fence_d[q] = q_s_fence[q];
        q_h_marks_d[q] = q_h_marks[q];
      end else begin
        q_hv_d[q]      = q_hv[q];
        q_head_d[q]    = q_head[q];
        q_h_wcls_d[q]  = q_h_wcls[q];
        q_h_fence_d[q] = q_h_fence[q];
        n_ok           = ok_h[q];
        q_more_d[q]    = q_more[q];
        q_sv_d[q]      = q_sv[q] | rq_hit[q];
        if (!q_sv[q] && rq_hit[q]) begin
          q_s_entry_d[q] = rq[q].entry;
          q_s_wcls_d[q]  = rq[q].wcls;
          q_s_fence_d[q] = rq[q].fence;
          q_h_marks_d[q] = rq[q].marks;
        end else begin
          q_s_entry_d[q] = q_s_entry[q];
          q_s_wcls_d[q]  = q_s_wcls[q];
          q_s_fence_d[q] = q_s_fence[q];
          q_h_marks_d[q] = q_h_marks[q];
        end
      end

      // Enqueues and marks in slot order
      for (int s = 0; s < 2; s++) begin
        if (i2_q[s] == QW'(q)) begin
          if (q_hv_d[q]) begin
            q_tm_d[q] = q_tm_d[q] | i2_mk[s];
          end else begin
            extra[0][q] = extra[0][q] | i2_mk[s][0];
            extra[1][q] = extra[1][q] | i2_mk[s][1];
          end
          if (stored[s]) begin
            if (q_hv_d[q]) begin
              // Linked behind the head itself: the successor is loaded directly
              if (!q_more_d[q]) begin
                q_sv_d[q]      = 1'b1;
                q_s_entry_d[q] = new_entry[s];
                q_s_wcls_d[q]  = i2_wcls[s];
                q_s_fence_d[q] = i2_fence[s];
                q_h_marks_d[q] = q_tm_d[q];
              end
              q_more_d[q] = 1'b1;
            end else begin
              q_hv_d[q]      = 1'b1;
              q_young_d[q]   = 1'b1;
              q_head_d[q]    = new_entry[s];
              q_h_wcls_d[q]  = i2_wcls[s];
              q_h_fence_d[q] = i2_fence[s];
              n_ok           = ok_n[s];
              q_more_d[q]    = 1'b0;
              q_sv_d[q]      = 1'b0;
            end
            q_tail_d[q] = new_entry[s];
            q_tm_d[q]   = 2'b00;
          end
        end
      end

      // Complete once the successor is known or its read is under way. A granted
      // queue's new head is weighed in the next cycle, one release in two cycles.
      q_ok_d[q]   = q_hv_d[q] & n_ok;
      q_elig_d[q] = q_ok_d[q] & (~q_more_d[q] | q_sv_d[q] | rf_issue[q]);
    end
  end

  // Entry fields and marks are only read behind the valid flags, so they take no reset
  always_ff @(posedge clk) begin
    q_head    <= q_head_d;
    q_h_marks <= q_h_marks_d;
    q_tm      <= q_tm_d;
    q_h_wcls  <= q_h_wcls_d;
    q_h_fence <= q_h_fence_d;
    q_s_entry <= q_s_entry_d;
    q_s_wcls  <= q_s_wcls_d;
    q_s_fence <= q_s_fence_d;
    q_tail    <= q_tail_d;
    q_young   <= q_young_d;
    if (!rst_n) begin
      q_hv      <= '0;
      q_more    <= '0;
      q_sv      <= '0;
      q_elig    <= '0;
      q_ok      <= '0;
      gnt_above <= '0;
      late      <= '0;
      late_age  <= '0;
    end else begin
      q_hv      <= q_hv_d;
      q_more    <= q_more_d;
      q_sv      <= q_sv_d;
      q_elig    <= q_elig_d;
      q_ok      <= q_ok_d;
      late      <= late_d;
      late_age  <= late_age_d;
      if (gnt_any) begin
        gnt_above <= ~((gnt_pick - 1'b1) | gnt_pick);
      end
    end
  end

  // ==========================================================================
  // Payload read and egress room
  // ==========================================================================
  logic [RW-1:0] room_d;

  always_comb begin
    room_d = room - RW'(gnt_any) + RW'(out_accept);
  end

  always_ff @(posedge clk) begin
    if (gnt_any) begin
      rd_entry <= gnt_entry;
    end
    r1_bank <= rd_entry[0];
    r1_hit  <= rd_hit;
    r1_data <= hit_data;
    if (!rst_n) begin
      rd_v    <= 1'b0;
      r1_v    <= 1'b0;
      room    <= RW'(EG_ROOM);
      room_ok <= 1'b1;
    end else begin
      if (gnt_any) begin
        rd_v <= 1'b1;
      end else if (rd_go) begin
        rd_v <= 1'b0;
      end
      r1_v    <= rd_go;
      room    <= room_d;
      room_ok <= room_d != '0;
    end
  end

  assign out_push = r1_v;
  assign out_data = r1_hit ? r1_data : (r1_bank ? pb_rdata[1] : pb_rdata[0]);
  assign flight   = room != RW'(EG_ROOM);

  // ==========================================================================
  // Messages in flight and done counts
  // ==========================================================================
  // A mark that finds its queue empty rides on the youngest message of that
  // queue in flight, and is done at once when there is none. The list is
  // popped one cycle after the acceptance, which keeps the ready pins off the
  // done counts; a done count then only moves a cycle later.
  function automatic logic [FW-1:0] fl_step(input logic [FW-1:0] ptr);
    return (ptr == FW'(EG_ROOM - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [EG_ROOM-1:0][FW-1:0]  fl_age;
  logic [EG_ROOM-1:0]          fl_live;
  logic [EG_ROOM-1:0]          fl_youngest;
  logic [EG_ROOM-1:0][1:0]     fl_join;
  logic [1:0]                  gnt_join;
  logic [1:0][QUEUES-1:0][1:0] done_inc;

  always_comb begin
    // Entries that stay in flight after this edge, oldest at age 0
    for (int j = 0; j < EG_ROOM; j++) begin
      if (FW'(j) >= fl_rd) begin
        fl_age[j] = FW'(j) - fl_rd;
      end else begin
        fl_age[j] = FW'(32'(EG_ROOM + j) - 32'(fl_rd));
      end
      fl_live[j] = (RW'(fl_age[j]) < fl_cnt) & ~(acc_q & (fl_age[j] == '0));
    end

    // Youngest live entry of each queue
    for (int j = 0; j < EG_ROOM; j++) begin
      fl_youngest[j] = fl_live[j];
      for (int k = 0; k < EG_ROOM; k++) begin
        if (fl_live[k] && (fl_age[k] > fl_age[j]) && (fl_q[k] == fl_q[j])) begin
          fl_youngest[j] = 1'b0;
        end
      end
    end

    fl_has = '0;
    for (int j = 0; j < EG_ROOM; j++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (fl_live[j] && (fl_q[j] == QW'(q))) begin
          fl_has[q] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    // Marks of queues emptied at this edge
    for (int p = 0; p < 2; p++) begin
      gnt_join[p] = gnt_any & extra[p][gnt_q];
      for (int j = 0; j < EG_ROOM; j++) begin
        fl_join[j][p] = fl_youngest[j] & extra[p][fl_q[j]] & ~(gnt_any & (gnt_q == fl_q[j]));
      end
    end

    // An accepted message and a mark that finds nothing of its queue left can
    // complete two marks of one pair and queue at the same edge.
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        done_inc[p][q][0] = NAMED[p] & extra[p][q] & ~fl_has[q] & ~(gnt_any & (gnt_q == QW'(q)));
        done_inc[p][q][1] = NAMED[p] & acc_q & fl_marks[fl_rd][p] & (fl_q[fl_rd] == QW'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < EG_ROOM; j++) begin
      if (gnt_any && (fl_wr == FW'(j))) begin
        fl_marks[j] <= gnt_marks | gnt_join;
        fl_q[j]     <= gnt_q;
      end else begin
        fl_marks[j] <= fl_marks[j] | fl_join[j];
      end
    end
    if (!rst_n) begin
      fl_wr  <= '0;
      fl_rd  <= '0;
      fl_cnt <= '0;
      acc_q  <= 1'b0;
      done   <= '0;
    end else begin
      if (gnt_any) begin
        fl_wr <= fl_step(fl_wr);
      end
      if (acc_q) begin
        fl_rd <= fl_step(fl_rd);
      end
      fl_cnt <= fl_cnt + RW'(gnt_any) - RW'(acc_q);
      acc_q  <= out_accept;
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          done[p][q] <= done[p][q] + 11'(done_inc[p][q][0]) + 11'(done_inc[p][q][1]);
        end
      end
    end
  end

  // Messages of each queue from I1 until their acceptance, for the fence
  // issue in the order unit
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_held[q] = q_hv[q] | fl_has[q];
      for (int s = 0; s < 2; s++) begin
        if ((i1_mine[s] && (in_q[s] == QW'(q))) || (i2_vld[s] && (i2_q[s] == QW'(q)))) begin
          queue_held[q] = 1'b1;
        end
      end
    end
  end

  assign done_req = done[0];
  assign done_snp = done[1];

  // ==========================================================================
  // Counters, errors and clock request
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_in_q <= '0;
      ovf_q    <= 1'b0;
    end else begin
      cnt_in_q <= 2'(stored[0]) + 2'(stored[1]);
      ovf_q    <= |(i2_vld & ~stored);
    end
  end

  assign cnt_in  = cnt_in_q;
  assign cnt_out = acc_q;
  assign err_ovf = ovf_q;

  assign buf_busy = (|i2_vld) | (|q_hv) | rd_v | r1_v | flight;
  assign clk_want = buf_busy | acc_q | (|i2_mk) | (owe != '0) | adv_start | (|lq_cnt) | (|rfv) |
                    lcr_q | (|cnt_in_q) | ovf_q | (|wb_cnt);

endmodule
