// ============================================================================
// rxl_dat_buf.sv : data line buffer, queues and release
// ============================================================================

module rxl_dat_buf
  import rxl_pkg::*;
#(
  parameter int QUEUES  = 16,
  parameter int EG_ROOM = 5,
  parameter int QW      = $clog2(QUEUES)
) (
  input  logic                     clk,
  input  logic                     lclk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // I1 slots
  input  logic [1:0]               in_vld,
  input  logic [1:0][1:0]          in_cls,
  input  logic [1:0][QW-1:0]       in_q,
  input  logic [1:0][4:0]          in_chan,
  input  logic [1:0][1:0]          in_chunk,
  input  logic [1:0]               in_first,
  input  logic [1:0]               in_last,
  input  logic [1:0]               in_abort,
  input  logic [1:0][127:0]        in_data,
  input  logic [1:0][1:0]          in_wait,
  input  logic [1:0]               in_mark,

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

  // egress
  output logic                     out_push,
  output logic [255:0]             out_data,
  output logic                     out_last,
  output logic [4:0]               out_chan,
  input  logic                     out_accept,
  input  logic                     out_accept_last,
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
  localparam int LINES = (EG_ROOM + 1) / 2;
  localparam int FW    = (LINES > 1) ? $clog2(LINES) : 1;
  localparam int FCW   = $clog2(LINES + 1);
  localparam int RW    = $clog2(EG_ROOM + 1);

  // Next-pointer word of a line: its successor and its own marks
  typedef struct packed {
    logic [16:0] spare;
    logic [1:0]  marks;
    logic [4:0]  chan;
    logic [7:0]  line;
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

  function automatic logic [FW-1:0] fl_step(input logic [FW-1:0] ptr);
    return (ptr == FW'(LINES - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Entry of a flight pointer. A pointer past the end takes the last entry,
  // because LINES need not be a power of two.
  function automatic logic [FW-1:0] fl_slot(input logic [FW-1:0] ptr);
    return (ptr > FW'(LINES - 1)) ? FW'(LINES - 1) : ptr;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // I2 slots
  logic [1:0]                 i2_vld;
  logic [1:0]                 i2_first;
  logic [1:0]                 i2_last;
  logic [1:0]                 i2_abort;
  logic [1:0][1:0]            i2_mk;
  logic [1:0][1:0]            i2_chunk;
  logic [1:0][QW-1:0]         i2_q;
  logic [1:0][4:0]            i2_chan;
  logic [1:0][127:0]          i2_data;

  // line under construction
  logic                       cur_open;
  logic                       cur_drop;
  logic [7:0]                 cur_line;

  // free lines
  logic [255:0]               free_map;
  logic [7:0]                 cand;
  logic                       cand_ok;

  // link credits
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
  logic [QUEUES-1:0][7:0]     q_head;
  logic [QUEUES-1:0][4:0]     q_h_chan;
  logic [QUEUES-1:0][1:0]     q_h_marks;
  logic [QUEUES-1:0][7:0]     q_s_line;
  logic [QUEUES-1:0][4:0]     q_s_chan;
  logic [QUEUES-1:0][7:0]     q_tail;
  logic [QUEUES-1:0][1:0]     q_tm;

  // refill read
  logic                       rfv;
  logic [QW-1:0]              rf_q;
  logic [QUEUES-1:0]          rf_above;

  // release
  logic [QUEUES-1:0]          gnt_above;
  logic                       rd_v;
  logic                       rd_beat;
  logic [7:0]                 rd_line;
  logic [4:0]                 rd_chan;
  logic                       r1_v;
  logic                       r1_beat;
  logic [15:0]                r1_sel;
  logic [255:0]               r1_low;
  logic [255:0]               r1_high;
  logic [4:0]                 r1_chan;
  logic [RW-1:0]              room;
  logic                       room_ok;

  // lines in flight to egress
  logic [LINES-1:0][1:0]             fl_marks;
  logic [LINES-1:0][QW-1:0]          fl_q;
  logic [FW-1:0]                     fl_wr;
  logic [FW-1:0]                     fl_rd;
  logic [FCW-1:0]                    fl_cnt;
  logic                              acc_q;
  logic [QUEUES-1:0]                 fl_has;

  // fence counts
  logic [1:0][QUEUES-1:0][10:0]  done;

  // pulses
  logic                       cnt_in_q;
  logic                       ovf_q;

  // data bank write queues
  logic [3:0]                 wq_v;
  logic [3:0][7:0]            wq_row;
  logic [3:0][127:0]          wq_data;

  // SRAM ports
  logic [3:0]                 db_ce;
  logic [3:0]                 db_we;
  logic [3:0][7:0]            db_addr;
  logic [3:0][127:0]          db_wdata;
  logic [3:0][127:0]          db_rdata;
  logic                       np_ce;
  logic                       np_we;
  logic [7:0]                 np_addr;
  logic [31:0]                np_wdata;
  logic [31:0]                np_rdata;

  // ==========================================================================
  // I2 slot registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      i2_chunk[s] <= in_chunk[s];
      i2_q[s]     <= in_q[s];
      i2_chan[s]  <= in_chan[s];
      i2_data[s]  <= in_data[s];
    end
    if (!rst_n) begin
      i2_vld   <= '0;
      i2_first <= '0;
      i2_last  <= '0;
      i2_abort <= '0;
      i2_mk    <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        i2_vld[s]   <= in_vld[s] & (in_cls[s] == CLS_DAT);
        i2_first[s] <= in_vld[s] & (in_cls[s] == CLS_DAT) & in_first[s];
        i2_last[s]  <= in_vld[s] & (in_cls[s] == CLS_DAT) & in_last[s];
        i2_abort[s] <= in_abort[s];
        if (in_vld[s] && in_mark[s] && (in_wait[s] == WAIT_DAT)) begin
          i2_mk[s] <= (in_cls[s] == CLS_SNP) ? 2'b10 : 2'b01;
        end else begin
          i2_mk[s] <= 2'b00;
        end
      end
    end
  end

  // ==========================================================================
  // Line assembly at I2
  // ==========================================================================
  // Slots are taken in order. An abort of the line opened in this same cycle
  // cancels its allocation, so the next chunk 0 takes the same candidate.
  logic              alloc;
  logic              abandon;
  logic [7:0]        abandon_line;
  logic              abandon_now;
  logic              open_d;
  logic              drop_d;
  logic [7:0]        line_d;
  logic              complete;
  logic              complete_slot;
  logic [7:0]        complete_line;
  logic              dropped;
  logic [3:0]        nw_v;
  logic [3:0][7:0]   nw_row;
  logic [3:0]        nw_slot;

  always_comb begin
    logic opened_now;

    alloc         = 1'b0;
    abandon       = 1'b0;
    abandon_line  = cur_line;
    abandon_now   = 1'b0;
    open_d        = cur_open;
    drop_d        = cur_drop;
    line_d        = cur_line;
    complete      = 1'b0;
    complete_slot = 1'b0;
    complete_line = cur_line;
    dropped       = 1'b0;
    nw_v          = '0;
    nw_row        = '0;
    nw_slot       = '0;
    opened_now    = 1'b0;

    for (int s = 0; s < 2; s++) begin
      if (i2_abort[s] && open_d && !drop_d) begin
        if (opened_now) begin
          alloc       = 1'b0;
          abandon_now = 1'b1;
        end else begin
          abandon      = 1'b1;
          abandon_line = line_d;
        end
      end
      if (i2_abort[s]) begin
        open_d = 1'b0;
        drop_d = 1'b0;
      end

      if (i2_first[s]) begin
        open_d = 1'b1;
        if (cand_ok) begin
          alloc      = 1'b1;
          opened_now = 1'b1;
          line_d     = cand;
          drop_d     = 1'b0;
        end else begin
          drop_d  = 1'b1;
          dropped = 1'b1;
        end
      end

      if (i2_vld[s] && open_d && !drop_d) begin
        nw_v[i2_chunk[s]]    = 1'b1;
        nw_row[i2_chunk[s]]  = line_d;
        nw_slot[i2_chunk[s]] = s[0];
      end

      if (i2_last[s]) begin
        if (open_d && !drop_d) begin
          complete      = 1'b1;
          complete_slot = s[0];
          complete_line = line_d;
        end
        open_d = 1'b0;
        drop_d = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cur_line <= line_d;
    if (!rst_n) begin
      cur_open <= 1'b0;
      cur_drop <= 1'b0;
    end else begin
      cur_open <= open_d;
      cur_drop <= drop_d;
    end
  end

  // ==========================================================================
  // Data banks
  // ==========================================================================
  // Reads come first. A bank takes at most one chunk and one beat read in two
  // cycles, so its queued write drains in the next cycle. A write that finds
  // the queue full in a read cycle replaces it: two chunk writes to one bank in
  // consecutive cycles only come from an abandoned line.
  logic [3:0]  bank_rd;
  logic [3:0]  wq_v_d;
  logic        line_free;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_rd[k] = rd_v & (rd_beat == k[1]);
      db_ce[k]   = bank_rd[k] | wq_v[k] | nw_v[k];
      db_we[k]   = ~bank_rd[k] & (wq_v[k] | nw_v[k]);
      if (bank_rd[k]) begin
        db_addr[k]  = rd_line;
        db_wdata[k] = wq_data[k];
      end else if (wq_v[k]) begin
        db_addr[k]  = wq_row[k];
        db_wdata[k] = wq_data[k];
      end else begin
        db_addr[k]  = nw_row[k];
        db_wdata[k] = i2_data[nw_slot[k]];
      end
      wq_v_d[k] = bank_rd[k] ? (wq_v[k] | nw_v[k]) : (wq_v[k] & nw_v[k]);
    end
    line_free = rd_v & rd_beat;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (nw_v[k] && (bank_rd[k] || wq_v[k])) begin
        wq_row[k]  <= nw_row[k];
        wq_data[k] <= i2_data[nw_slot[k]];
      end
    end
    if (!rst_n) begin
      wq_v <= '0;
    end else begin
      wq_v <= wq_v_d;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    rxl_sram_256x128 u_data (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (db_ce[k]),
      .we        (db_we[k]),
      .addr      (db_addr[k]),
      .wdata     (db_wdata[k]),
      .rdata     (db_rdata[k])
    );
  end

  rxl_sram_256x32 u_next (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (np_ce),
    .we        (np_we),
    .addr      (np_addr),
    .wdata     (np_wdata),
    .rdata     (np_rdata)
  );

  // ==========================================================================
  // Free map and link credits
  // ==========================================================================
  logic [255:0]  free_map_d;
  logic [8:0]    next_low;
  logic          lcr_send;
  logic          adv_start;
  logic [9:0]    owe_d;

  always_comb begin
    free_map_d = free_map;
    if (alloc) begin
      free_map_d[cand] = 1'b0;
    end
    if (abandon) begin
      free_map_d[abandon_line] = 1'b1;
    end
    if (line_free) begin
      free_map_d[rd_line] = 1'b1;
    end
    next_low = lowest_set(free_map & ~(256'(cand_ok) << cand));

    adv_start = cfg_enable & ~adv_done;
    lcr_send  = cfg_enable & adv_done & (owe != '0);
    owe_d     = owe + 10'(line_free) + 10'(abandon) + 10'(abandon_now) - 10'(lcr_send);
    if (adv_start) begin
      owe_d = owe_d + cfg_credits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      cand     <= '0;
      cand_ok  <= 1'b1;
      owe      <= '0;
      adv_done <= 1'b0;
      lcr_q    <= 1'b0;
    end else begin
      free_map <= free_map_d;
      if (alloc || !cand_ok) begin
        cand    <= next_low[7:0];
        cand_ok <= next_low[8];
      end
      owe      <= owe_d;
      adv_done <= adv_done | adv_start;
      lcr_q    <= lcr_send;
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
  // Release arbiter
  // ==========================================================================
  logic                     gnt_en;
  logic [QUEUES-1:0]        gnt_pick;
  logic [QUEUES-1:0]        gnt;
  logic [7:0]               gnt_line;
  logic [4:0]               gnt_chan;
  logic [1:0]               gnt_marks;
  logic [QW-1:0]            gnt_q;
  logic [QUEUES-1:0][1:0]   gone_marks;

  // One line in two cycles: a grant waits for the beat 1 read of the last one
  always_comb begin
    gnt_en   = fc_nz & room_ok & (~rd_v | rd_beat);
    gnt_pick = rr_pick(q_elig, gnt_above);
    gnt      = gnt_pick & {QUEUES{gnt_en}};
    gnt_any  = gnt_en & (|q_elig);

    gnt_line  = '0;
    gnt_chan  = '0;
    gnt_marks = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (gnt_pick[q]) begin
        gnt_line  = gnt_line | q_head[q];
        gnt_chan  = gnt_chan | q_h_chan[q];
        gnt_marks = gnt_marks | gone_marks[q];
      end
    end
    gnt_q = encode(gnt_pick);
  end

  // ==========================================================================
  // Next-pointer link and refill read
  // ==========================================================================
  logic [QW-1:0]      link_qn;
  logic               link_v;
  logic [1:0]         link_marks;
  logic [QUEUES-1:0]  need;
  logic [QUEUES-1:0]  rf_pick;
  logic               rf_go;
  logic [7:0]         rf_row;
  // The macro word is wider than a link
  /* verilator lint_off UNUSEDSIGNAL */
  link_t              rf_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    link_qn    = i2_q[complete_slot];
    link_v     = complete & q_hv[link_qn] & q_more[link_qn];
    link_marks = q_tm[link_qn];
    if (complete_slot && (i2_q[0] == i2_q[1])) begin
      link_marks = link_marks | i2_mk[0];
    end

    for (int q = 0; q < QUEUES; q++) begin
      need[q] = q_hv[q] & q_more[q] & ~q_sv[q] & ~(rfv & (rf_q == QW'(q)));
    end
    rf_pick = rr_pick(need, rf_above);
    rf_go   = (|need) & ~link_v;
    rf_row  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (rf_pick[q]) begin
        rf_row = rf_row | q_head[q];
      end
    end

    np_ce    = link_v | rf_go;
    np_we    = link_v;
    np_addr  = link_v ? q_tail[link_qn] : rf_row;
    np_wdata = {17'd0, link_marks, i2_chan[complete_slot], complete_line};
    rf_data  = link_t'(np_rdata);
  end

  always_ff @(posedge clk) begin
    rf_q <= encode(rf_pick);
    if (!rst_n) begin
      rfv      <= 1'b0;
      rf_above <= '0;
    end else begin
      rfv <= rf_go;
      if (rf_go) begin
        rf_above <= ~((rf_pick - 1'b1) | rf_pick);
      end
    end
  end

  // ==========================================================================
  // Queue lists
  // ==========================================================================
  logic [1:0][QUEUES-1:0]   extra;
  logic [QUEUES-1:0]        q_hv_d;
  logic [QUEUES-1:0]        q_more_d;
  logic [QUEUES-1:0]        q_sv_d;
  logic [QUEUES-1:0]        q_elig_d;
  logic [QUEUES-1:0][7:0]   q_head_d;
  logic [QUEUES-1:0][4:0]   q_h_chan_d;
  logic [QUEUES-1:0][1:0]   q_h_marks_d;
  logic [QUEUES-1:0][7:0]   q_s_line_d;
  logic [QUEUES-1:0][4:0]   q_s_chan_d;
  logic [QUEUES-1:0][7:0]   q_tail_d;
  logic [QUEUES-1:0][1:0]   q_tm_d;
  logic [QUEUES-1:0]        rq_hit;
  logic [QUEUES-1:0][7:0]   sc_line;
  logic [QUEUES-1:0][4:0]   sc_chan;
  logic [QUEUES-1:0][1:0]   sc_marks;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      rq_hit[q] = rfv & (rf_q == QW'(q));
      if (q_sv[q]) begin
        sc_line[q]  = q_s_line[q];
        sc_chan[q]  = q_s_chan[q];
        sc_marks[q] = q_h_marks[q];
      end else begin
        sc_line[q]  = rf_data.line;
        sc_chan[q]  = rf_data.chan;
        sc_marks[q] = rf_data.marks;
      end
      gone_marks[q] = q_more[q] ? sc_marks[q] : q_tm[q];
    end
  end

  always_comb begin
    extra = '0;

    for (int q = 0; q < QUEUES; q++) begin
      q_tail_d[q] = q_tail[q];
      q_tm_d[q]   = q_tm[q];
      if (gnt[q]) begin
        q_hv_d[q]      = q_more[q];
        q_head_d[q]    = sc_line[q];
        q_h_chan_d[q]  = sc_chan[q];
        q_more_d[q]    = q_more[q] & (sc_line[q] != q_tail[q]);
        q_sv_d[q]      = 1'b0;
        q_s_line_d[q]  = q_s_line[q];
        q_s_chan_d[q]  = q_s_chan[q];
        q_h_marks_d[q] = q_h_marks[q];
      end else begin
        q_hv_d[q]      = q_hv[q];
        q_head_d[q]    = q_head[q];
        q_h_chan_d[q]  = q_h_chan[q];
        q_more_d[q]    = q_more[q];
        q_sv_d[q]      = q_sv[q] | rq_hit[q];
        if (!q_sv[q] && rq_hit[q]) begin
          q_s_line_d[q]  = rf_data.line;
          q_s_chan_d[q]  = rf_data.chan;
          q_h_marks_d[q] = rf_data.marks;
        end else begin
          q_s_line_d[q]  = q_s_line[q];
          q_s_chan_d[q]  = q_s_chan[q];
          q_h_marks_d[q] = q_h_marks[q];
        end
      end

      // Enqueue at the closing chunk and marks, in slot order
      for (int s = 0; s < 2; s++) begin
        if (i2_q[s] == QW'(q)) begin
          if (q_hv_d[q]) begin
            q_tm_d[q] = q_tm_d[q] | i2_mk[s];
          end else begin
            extra[0][q] = extra[0][q] | i2_mk[s][0];
            extra[1][q] = extra[1][q] | i2_mk[s][1];
          end
          if (complete && (complete_slot == s[0])) begin
            if (q_hv_d[q]) begin
              if (!q_more_d[q]) begin
                q_sv_d[q]      = 1'b1;
                q_s_line_d[q]  = complete_line;
                q_s_chan_d[q]  = i2_chan[s];
                q_h_marks_d[q] = q_tm_d[q];
              end
              q_more_d[q] = 1'b1;
            end else begin
              q_hv_d[q]     = 1'b1;
              q_head_d[q]   = complete_line;
              q_h_chan_d[q] = i2_chan[s];
              q_more_d[q]   = 1'b0;
              q_sv_d[q]     = 1'b0;
            end
            q_tail_d[q] = complete_line;
            q_tm_d[q]   = 2'b00;
          end
        end
      end

      q_elig_d[q] = q_hv_d[q] & (~q_more_d[q] | q_sv_d[q] | (rf_go & rf_pick[q]));
    end
  end

  // Line fields and marks are only read behind the valid flags, so they take no reset
  always_ff @(posedge clk) begin
    q_head    <= q_head_d;
    q_h_marks <= q_h_marks_d;
    q_tm      <= q_tm_d;
    q_h_chan  <= q_h_chan_d;
    q_s_line  <= q_s_line_d;
    q_s_chan  <= q_s_chan_d;
    q_tail    <= q_tail_d;
    if (!rst_n) begin
      q_hv      <= '0;
      q_more    <= '0;
      q_sv      <= '0;
      q_elig    <= '0;
      gnt_above <= '0;
    end else begin
      q_hv      <= q_hv_d;
      q_more    <= q_more_d;
      q_sv      <= q_sv_d;
      q_elig    <= q_elig_d;
      if (gnt_any) begin
        gnt_above <= ~((gnt_pick - 1'b1) | gnt_pick);
      end
    end
  end

  // ==========================================================================
  // Beat reads and egress room
  // ==========================================================================
  logic [RW-1:0] room_d;

  always_comb begin
    room_d = room - (gnt_any ? RW'(2) : RW'(0)) + RW'(out_accept);
  end

  always_ff @(posedge clk) begin
    if (gnt_any) begin
      rd_line <= gnt_line;
      rd_chan <= gnt_chan;
    end
    r1_chan <= rd_chan;
    if (!rst_n) begin
      rd_v    <= 1'b0;
      rd_beat <= 1'b0;
      r1_v    <= 1'b0;
      r1_beat <= 1'b0;
      r1_sel  <= '0;
      room    <= RW'(EG_ROOM);
      room_ok <= 1'b1;
    end else begin
      if (gnt_any) begin
        rd_v    <= 1'b1;
        rd_beat <= 1'b0;
      end else if (rd_v && rd_beat) begin
        rd_v <= 1'b0;
      end else if (rd_v) begin
        rd_beat <= 1'b1;
      end
      r1_v    <= rd_v;
      r1_beat <= rd_beat;
      r1_sel  <= {16{rd_beat}};
      room    <= room_d;
      room_ok <= room_d >= RW'(2);
    end
  end

  assign out_push = r1_v;
  // Beat select copied once per 16 bits: a single flop driving the 256-bit
  // select reached the egress buffer only through a long slew-repair chain.
  assign r1_low  = {db_rdata[1], db_rdata[0]};
  assign r1_high = {db_rdata[3], db_rdata[2]};

  always_comb begin
    for (int part = 0; part < 16; part++) begin
      out_data[16*part +: 16] = r1_sel[part] ? r1_high[16*part +: 16] : r1_low[16*part +: 16];
    end
  end

  assign out_last = r1_beat;
  assign out_chan = r1_chan;
  assign flight   = room != RW'(EG_ROOM);

  // ==========================================================================
  // Lines in flight and done counts
  // ==========================================================================
  // A mark that finds its queue empty rides on the youngest line of that
  // queue in flight, and is done at once when there is none. The list is
  // popped one cycle after the last beat is accepted, which keeps the ready
  // pin off the done counts.
  logic [LINES-1:0][FW-1:0]    fl_age;
  logic [LINES-1:0]            fl_live;
  logic [LINES-1:0]            fl_youngest;
  logic [LINES-1:0][1:0]       fl_join;
  logic [1:0]                  gnt_join;
  logic [1:0][QUEUES-1:0][1:0] done_inc;

  always_comb begin
    // Lines that stay in flight after this edge, oldest at age 0
    for (int j = 0; j < LINES; j++) begin
      if (FW'(j) >= fl_slot(fl_rd)) begin
        fl_age[j] = FW'(j) - fl_slot(fl_rd);
      end else begin
        fl_age[j] = FW'(32'(LINES + j) - 32'(fl_slot(fl_rd)));
      end
      fl_live[j] = (FCW'(fl_age[j]) < fl_cnt) & ~(acc_q & (fl_age[j] == '0));
    end

    // Youngest live line of each queue
    for (int j = 0; j < LINES; j++) begin
      fl_youngest[j] = fl_live[j];
      for (int k = 0; k < LINES; k++) begin
        if (fl_live[k] && (fl_age[k] > fl_age[j]) && (fl_q[k] == fl_q[j])) begin
          fl_youngest[j] = 1'b0;
        end
      end
    end

    fl_has = '0;
    for (int j = 0; j < LINES; j++) begin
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
      for (int j = 0; j < LINES; j++) begin
        fl_join[j][p] = fl_youngest[j] & extra[p][fl_q[j]] & ~(gnt_any & (gnt_q == fl_q[j]));
      end
    end

    // An accepted line and a mark that finds nothing of its queue left can
    // complete two marks of one pair and queue at the same edge.
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        done_inc[p][q][0] = extra[p][q] & ~fl_has[q] & ~(gnt_any & (gnt_q == QW'(q)));
        done_inc[p][q][1] = acc_q & fl_marks[fl_slot(fl_rd)][p] & (fl_q[fl_slot(fl_rd)] == QW'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LINES; j++) begin
      if (gnt_any && (fl_slot(fl_wr) == FW'(j))) begin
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
      fl_cnt <= fl_cnt + FCW'(gnt_any) - FCW'(acc_q);
      acc_q  <= out_accept_last;
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          done[p][q] <= done[p][q] + 11'(done_inc[p][q][0]) + 11'(done_inc[p][q][1]);
        end
      end
    end
  end

  // Lines of each queue from their last chunk at I1 until their acceptance,
  // for the fence issue in the order unit
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_held[q] = q_hv[q] | fl_has[q];
      for (int s = 0; s < 2; s++) begin
        if (in_vld[s] && (in_cls[s] == CLS_DAT) && in_last[s] && (in_q[s] == QW'(q))) begin
          queue_held[q] = 1'b1;
        end
        if (i2_last[s] && (i2_q[s] == QW'(q))) begin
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
      cnt_in_q <= 1'b0;
      ovf_q    <= 1'b0;
    end else begin
      cnt_in_q <= complete;
      ovf_q    <= dropped;
    end
  end

  assign cnt_in  = {1'b0, cnt_in_q};
  assign cnt_out = acc_q;
  assign err_ovf = ovf_q;

  assign buf_busy = (|i2_vld) | cur_open | (|q_hv) | rd_v | r1_v | flight;
  assign clk_want = buf_busy | acc_q | (|i2_mk) | (|i2_abort) | (|wq_v) | (owe != '0) | adv_start |
                    rfv | lcr_q | cnt_in_q | ovf_q;

endmodule
