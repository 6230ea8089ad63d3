// =============================================================================
// rxl_tb.sv: self-checking top-level testbench of the receive buffer
// =============================================================================

`timescale 1ns/1ps

module rxl_tb;

  import rxl_tb_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam int MAX_CYCLES     = 120000;
  localparam int STALL_CYCLES   = 6000;
  localparam int AHB_WAIT_LIMIT = 64;

  // Lumpsucker-RXL requirements, Function (throughput and latency). Rates
  // count per 1000 lclk cycles.
  localparam int LATENCY_LIMIT  = 8;
  localparam int HALVES_LIMIT   = 1000;
  localparam int RELEASE_LIMIT  = 1000;
  localparam int LINES_LIMIT    = 500;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         lclk = 1'b0;
  logic         hclk = 1'b0;
  logic         sclk = 1'b0;
  logic         lrst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [1:0]   lrx_valid = '0;
  logic [3:0]   lrx_class = '0;
  logic [9:0]   lrx_chan = '0;
  logic [3:0]   lrx_chunk = '0;
  logic [255:0] lrx_data = '0;
  wire  [3:0]   lcr_valid;
  logic [3:0]   fcr_valid = '0;
  tri1          fcr_ready;

  wire          eg_req_valid;
  logic         eg_req_ready = 1'b0;
  wire  [127:0] eg_req_data;
  wire          eg_snp_valid;
  logic         eg_snp_ready = 1'b0;
  wire  [127:0] eg_snp_data;
  wire          eg_rsp_valid;
  logic         eg_rsp_ready = 1'b0;
  wire  [63:0]  eg_rsp_data;
  wire          eg_dat_valid;
  logic         eg_dat_ready = 1'b0;
  wire          eg_dat_last;
  wire  [4:0]   eg_dat_chan;
  wire  [255:0] eg_dat_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  // A block without fcr_ready shows it high during lrst_n, and the fabric then
  // keeps the four-edge hold that the interface specification asks for.
  bit has_fcr_ready = 1'b0;

  // Every port has a bench signal of its name. fcr_ready is connected when
  // the block has it and otherwise reads 1 through its pull-up.
  rxl_top dut (.*);

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name;
  int unsigned seed;
  real         lclk_period;
  real         hclk_period = 3.333;
  int unsigned rng_state;
  int          cyc = 0;
  bit          running = 1'b0;

  // hclk register model and the configuration loaded in lclk
  logic [31:0] r_ctrl;
  int          r_credits [4];
  logic [31:0] r_mask [2];
  int          r_qmap [CHANNELS];
  bit          l_enable;
  int          l_qmap [CHANNELS];
  logic [31:0] l_mask [2];
  int          adv [4];
  bit          adv_started;
  bit          credit_allowed;
  int          queues;
  logic [12:0] exp_err;

  // messages
  byte         m_state  [MAX_ID];
  byte         m_cls    [MAX_ID];
  byte         m_chan   [MAX_ID];
  byte         m_queue  [MAX_ID];
  byte         m_opcode [MAX_ID];
  byte         m_wait   [MAX_ID];
  byte         m_eff    [MAX_ID];
  int          m_dep    [MAX_ID];
  int          m_arrive [MAX_ID];
  int          m_accept [MAX_ID];
  bit          m_probe  [MAX_ID];
  byte         m_slot   [MAX_ID];
  int          chunk_edge [MAX_ID][4];
  byte         chunk_slot [MAX_ID][4];
  bit          f_valid  [MAX_ID];
  logic [63:0] f_expect [MAX_ID];
  int          next_id = FILE_IDS;
  localparam int RING = 1024;
  int          ring [4 * MAX_QUEUES][RING];
  int          ring_head [4 * MAX_QUEUES];
  int          ring_count [4 * MAX_QUEUES];
  int          last_arrival [4][MAX_QUEUES];
  int          outstanding = 0;
  int          in_cnt [4];
  int          out_cnt [4];
  int          last_progress = 0;
  int          hold_watchdog = 0;

  // link partner
  msg_t        mq [$];
  slot_t       sq [$];
  int          held [4];
  int          p_gap = 0;
  int          p_single_pct = 0;
  int          p_slot1_pct = 50;
  int          p_start = 0;
  int          open_line = -1;
  bit          junk_in_reset = 1'b0;
  bit          lreset_req = 1'b0;
  bit          lrelease_req = 1'b0;
  int          reset_edges = 0;
  int          halves_sent = 0;
  int          half_window_start = -1;
  int          half_window_end = -1;
  int          half_window_count = 0;
  int          window_low [4];

  // fabric
  int          fab_pool [4];
  int          fab_size [4];
  bit          fab_on [4];
  int          fab_limit [4];
  int          fab_ready [4];
  int          fab_given [4];
  int          fab_adjust [4];
  int          fab_accepted [4];
  int          ready_first [4];
  int          ready_last [4];
  int          fab_hold = 0;
  int          fab_wake = 0;
  int          fab_wake_after = 0;
  bit          fab_open = 1'b0;
  int          fcr_ready_rise = -1;
  int          lrst_rise = 0;

  // egress monitor
  bit          out_busy [4];
  int          out_id [4];
  logic [255:0] out_data [4];
  bit          out_last [4];
  int          dat_beat = 0;
  int          dat_line = -1;

  // measurements
  bit          meas_on = 1'b0;
  int          meas_first [4];
  int          meas_last [4];
  int          meas_n [4];
  int          latency_max = 0;
  int          latency_of [4];

  // case files
  logic [63:0] case_mem [CASE_WORDS];
  logic [63:0] dep_mem [CASE_WORDS];

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period)) begin
      lclk_period = 1.111;
    end
    forever begin
      #(lclk_period / 2.0);
      lclk = ~lclk;
    end
  end

  // hclk starts at a phase of its own in every seed. A stretch lengthens one
  // low phase, which moves hclk against lclk without a short cycle.
  real hclk_stretch = 0.0;

  initial begin
    int unsigned start_seed;
    if (!$value$plusargs("seed=%d", start_seed)) begin
      start_seed = 1;
    end
    #(0.1 + 0.001 * real'((start_seed * 7919) % 3000));
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
      if (!hclk && hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  initial begin
    forever begin
      #5.0;
      sclk = ~sclk;
    end
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // Own generator, so that a seed gives the same run in every simulator.
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int urange(input int lo, input int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(input int pct);
    return (rnd() % 100) < pct;
  endfunction

  // ===========================================================================
  // Failure report
  // ===========================================================================
  function automatic void dump_state();
    for (int c = 0; c < 4; c++) begin
      $display("tb:   %s held %0d adv %0d given %0d accepted %0d in %0d out %0d ready %0d",
               class_name(c), held[c], adv[c], fab_given[c], fab_accepted[c], in_cnt[c],
               out_cnt[c], fab_ready[c]);
      for (int q = 0; q < queues; q++) begin
        if (q_size(c, q) != 0) begin
          int id;
          id = q_front(c, q);
          $display("tb:   %s queue %0d holds %0d, head id %0d opcode %0d wait %0d dep %0d arrived %0d",
                   class_name(c), q, q_size(c, q), id, m_opcode[id], m_eff[id], m_dep[id],
                   m_arrive[id]);
        end
      end
    end
    $display("tb:   partner holds %0d messages and %0d slots, outstanding %0d", mq.size(), sq.size(), outstanding);
  endfunction

  // The first error is reported from one place, so that the report is not
  // copied into every caller.
  bit    failing = 1'b0;
  string fail_reason;
  int    fail_cycle;

  // +keep_going prints every distinct failure and runs on to the end of the
  // test, to look past the first. The run still ends with BENCH FAIL and the
  // first reason, and a watchdog or the 500th failure ends it at once.
  localparam int FAIL_LIMIT = 500;
  bit    keep_going = 1'b0;
  bit    fail_stop  = 1'b0;
  int    fail_count = 0;
  string fail_seen [$];

  function automatic void fail(input string reason);
    if (keep_going) begin
      foreach (fail_seen[i]) begin
        if (fail_seen[i] == reason) begin
          return;
        end
      end
      fail_seen.push_back(reason);
      fail_count++;
      $display("tb: error at lclk edge %0d: %s", cyc, reason);
      if (fail_count >= FAIL_LIMIT || reason.substr(0, 7) == "watchdog") begin
        fail_stop = 1'b1;
      end
    end
    if (!failing) begin
      failing     = 1'b1;
      fail_reason = reason;
      fail_cycle  = cyc;
    end
  endfunction

  initial begin : fail_report
    wait (failing && (!keep_going || fail_stop));
    if (keep_going) begin
      $display("tb: %0d distinct failures", fail_count);
    end else begin
      $display("tb: error at lclk edge %0d: %s", fail_cycle, fail_reason);
    end
    dump_state();
    $display("BENCH FAIL %s: %s", test_name, fail_reason);
    $error("bench failed: %s", fail_reason);
    $finish;
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  // arrival order of each class and queue
  function automatic int q_size(input int c, input int q);
    return ring_count[c * MAX_QUEUES + q];
  endfunction

  function automatic int q_front(input int c, input int q);
    return ring[c * MAX_QUEUES + q][ring_head[c * MAX_QUEUES + q]];
  endfunction

  function automatic void q_push(input int c, input int q, input int id);
    int k;
    k = c * MAX_QUEUES + q;
    if (ring_count[k] == RING) begin
      fail("arrival list overflow");
      return;
    end
    ring[k][(ring_head[k] + ring_count[k]) % RING] = id;
    ring_count[k]++;
  endfunction

  function automatic int effective_wait(input int cls, input int opcode, input int wait_field);
    if (wait_field == 0) begin
      return 0;
    end
    if (cls == REQ && l_mask[0][opcode]) begin
      return wait_field;
    end
    if (cls == SNP && wait_field >= 2 && l_mask[1][opcode]) begin
      return wait_field;
    end
    return 0;
  endfunction

  function automatic int new_msg(input int cls, input int chan, input int opcode, input int wait_field);
    int id;
    id = next_id;
    next_id++;
    if (next_id >= MAX_ID) begin
      fail("message ids exhausted");
    end
    m_state[id]  = ST_PENDING;
    m_cls[id]    = byte'(cls);
    m_chan[id]   = byte'(chan);
    m_opcode[id] = byte'(opcode);
    m_wait[id]   = byte'(wait_field);
    m_dep[id]    = -1;
    m_probe[id]  = 1'b0;
    return id;
  endfunction

  function automatic void sb_arrive(input int id, input int edge_no);
    int c;
    int q;
    int eff;
    c   = m_cls[id];
    q   = l_qmap[m_chan[id]];
    eff = (c == REQ || c == SNP) ? effective_wait(c, m_opcode[id], m_wait[id]) : 0;
    m_queue[id]  = byte'(q);
    m_eff[id]    = byte'(eff);
    m_dep[id]    = (eff != 0) ? last_arrival[eff][q] : -1;
    m_arrive[id] = edge_no;
    m_state[id]  = ST_ARRIVED;
    q_push(c, q, id);
    last_arrival[c][q] = id;
    outstanding++;
    in_cnt[c]++;
    if (f_valid[id]) begin
      logic [63:0] mine;
      mine = {32'd0, 1'b0, eff[1:0], q[4:0], (m_dep[id] < 0) ? 24'hFF_FFFF : m_dep[id][23:0]};
      if (mine != f_expect[id]) begin
        fail($sformatf("reference model disagrees on id %0d: bench %h, model %h", id, mine, f_expect[id]));
      end
    end
  endfunction

  function automatic void sb_lclk_reset();
    for (int id = 1; id < next_id; id++) begin
      if (m_state[id] == ST_ARRIVED) begin
        m_state[id] = ST_LOST;
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < MAX_QUEUES; q++) begin
        ring_count[c * MAX_QUEUES + q] = 0;
        last_arrival[c][q] = -1;
      end
      in_cnt[c]       = 0;
      out_cnt[c]      = 0;
      held[c]         = 0;
      fab_given[c]    = 0;
      fab_adjust[c]   = 0;
      fab_accepted[c] = 0;
      fab_pool[c]     = fab_size[c];
      out_busy[c]     = 1'b0;
    end
    outstanding = 0;
    dat_beat    = 0;
    dat_line    = -1;
    exp_err     = '0;
    adv_started = 1'b0;
    if (open_line >= 0) begin
      for (int i = sq.size() - 1; i >= 0; i--) begin
        if (sq[i].id == open_line[23:0]) begin
          sq.delete(i);
        end
      end
      for (int i = mq.size() - 1; i >= 0; i--) begin
        if (mq[i].id == open_line[23:0]) begin
          mq.delete(i);
        end
      end
      m_state[open_line] = ST_LOST;
      open_line = -1;
    end
  endfunction

  // the lclk side reloads the hclk registers by itself after its reset
  function automatic void expect_reload();
    l_enable = r_ctrl[0];
    l_mask   = r_mask;
    l_qmap   = r_qmap;
    if (l_enable) begin
      adv         = r_credits;
      adv_started = 1'b1;
    end
    credit_allowed = l_enable;
  endfunction

  // ===========================================================================
  // Link partner and fabric drivers
  // ===========================================================================
  // Every input changes at the falling edge and is sampled by the block at
  // the next rising edge, numbered cyc + 1.
  function automatic void note_sent(input slot_t s, input int edge_no);
    if (s.cls == DAT[1:0]) begin
      if (s.chunk == 2'd3 || !s.credit && s.chunk == 2'd0) begin
        open_line = -1;
      end else if (s.credit || open_line == int'(s.id)) begin
        open_line = int'(s.id);
      end
    end
    if (s.arrival) begin
      sb_arrive(int'(s.id), edge_no);
      if (s.cls == DAT[1:0]) begin
        open_line = -1;
      end
    end
  endfunction

  // The fabric holds fcr_valid low after lrst_n rises until fcr_ready is high,
  // or without that port for the first four lclk edges, because the block may
  // still be in reset at the third. fab_wake_after delays the fabric's own start.
  // The partner sends nothing before edge p_start, and a class's ready is high
  // from edge ready_first to ready_last whatever fab_ready gives, so that a test
  // can place a capture and a transfer at set edges.
  always @(negedge lclk) begin : drive_link
    slot_t        sl [2];
    logic [1:0]   v;
    logic [3:0]   fv;
    logic [3:0]   rd;

    if (lreset_req) begin
      lreset_req = 1'b0;
      lrst_n     = 1'b0;
      sb_lclk_reset();
    end else if (lrelease_req) begin
      lrelease_req = 1'b0;
      lrst_n       = 1'b1;
      fab_hold     = 4;
      fab_wake     = fab_wake_after;
      fab_open     = 1'b0;
      lrst_rise    = cyc + 1;
      expect_reload();
    end

    // link slots
    v     = '0;
    sl[0] = '0;
    sl[1] = '0;
    if (!lrst_n) begin
      if (junk_in_reset) begin
        for (int s = 0; s < 2; s++) begin
          sl[s].cls   = 2'(rnd());
          sl[s].chan  = 5'(rnd());
          sl[s].chunk = 2'(rnd());
          sl[s].data  = {rnd(), rnd(), rnd(), 32'hFF_FFFF_00 | 32'(rnd() & 8'hFF)};
          v[s]        = rnd() % 2;
        end
      end
    end else if (p_gap > 0) begin
      p_gap--;
    end else if (cyc + 1 >= p_start) begin
      while (sq.size() < 2 && mq.size() != 0) begin
        msg_t  m;
        slot_t x;
        int    c;
        m = mq.pop_front();
        c = m_cls[m.id];
        x = '0;
        x.id   = m.id;
        x.cls  = 2'(c);
        x.chan = 5'(m_chan[m.id]);
        x.gap  = m.gap;
        x.pos  = m.pos;
        if (m.raw) begin
          x.chunk  = m.chunk;
          x.credit = m.raw_credit;
          sq.push_back(x);
        end else if (c != DAT) begin
          x.chunk    = m.chunk;
          x.credit   = 1'b1;
          x.arrival  = !m.drop;
          x.nocredit = m.drop;
          sq.push_back(x);
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (m.inner != 0 && k == int'(m.inner_at)) begin
              slot_t y;
              y = '0;
              y.id      = m.inner;
              y.cls     = 2'(m_cls[m.inner]);
              y.chan    = 5'(m_chan[m.inner]);
              y.chunk   = 2'(rnd());
              y.credit  = 1'b1;
              y.arrival = 1'b1;
              sq.push_back(y);
            end
            x.chunk    = 2'(k);
            x.gap      = (k == 0) ? m.gap : 8'd0;
            x.pos      = (k == 0) ? m.pos : (k == 3) ? m.last_pos : m.mid_pos;
            x.credit   = (k == 0);
            x.arrival  = (k == 3) && !m.drop;
            x.nocredit = m.drop;
            sq.push_back(x);
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        slot_t h;
        int    target;
        bit    alone;
        if (sq.size() == 0) begin
          break;
        end
        h = sq[0];
        if (h.gap != 0) begin
          if (s == 0) begin
            sq[0].gap = '0;
            p_gap     = int'(h.gap) - 1;
          end
          break;
        end
        if (s == 1 && h.pos != POS_ANY) begin
          break;
        end
        if (!h.nocredit && h.credit && held[h.cls] == 0) begin
          break;
        end
        if (!h.nocredit && h.credit) begin
          held[h.cls]--;
        end
        void'(sq.pop_front());
        target = s;
        alone  = (h.pos == POS_ALONE || h.pos == POS_SLOT1);
        if (s == 0 && h.pos == POS_SLOT1) begin
          target = 1;
        end
        if (s == 0 && h.pos == POS_ANY && p_single_pct != 0 && chance(p_single_pct)) begin
          alone  = 1'b1;
          target = chance(p_slot1_pct) ? 1 : 0;
        end
        if (h.cls == DAT[1:0]) begin
          h.data = chunk_data(int'(h.id), int'(h.chunk));
        end else begin
          h.data = header_data(int'(h.id), m_opcode[h.id][4:0], m_wait[h.id][1:0]);
        end
        sl[target] = h;
        v[target]  = 1'b1;
        m_slot[h.id] = byte'(target);
        if (h.cls == DAT[1:0]) begin
          chunk_edge[h.id][h.chunk] = cyc + 1;
          chunk_slot[h.id][h.chunk] = byte'(target);
        end
        note_sent(h, cyc + 1);
        if (alone || target == 1) begin
          break;
        end
      end
    end
    lrx_valid = v;
    lrx_class = {sl[1].cls, sl[0].cls};
    lrx_chan  = {sl[1].chan, sl[0].chan};
    lrx_chunk = {sl[1].chunk, sl[0].chunk};
    lrx_data  = {sl[1].data, sl[0].data};

    // fabric credits and ready
    fv = '0;
    rd = '0;
    if (!lrst_n) begin
      fab_open = 1'b0;
    end else if (!fab_open) begin
      fab_open = (has_fcr_ready ? (fcr_ready === 1'b1) : (fab_hold == 0)) && fab_wake == 0;
    end
    for (int c = 0; c < 4; c++) begin
      if (!lrst_n) begin
        if (junk_in_reset) begin
          fv[c] = rnd() % 2;
          rd[c] = rnd() % 2;
        end
      end else begin
        if (fab_open && fab_on[c] && fab_pool[c] > 0 && fab_limit[c] != 0) begin
          fv[c] = 1'b1;
          fab_pool[c]--;
          if (fab_limit[c] > 0) begin
            fab_limit[c]--;
          end
        end
        rd[c] = (fab_ready[c] >= 100) ? 1'b1 : (fab_ready[c] <= 0) ? 1'b0 : chance(fab_ready[c]);
        if (cyc + 1 >= ready_first[c] && cyc + 1 <= ready_last[c]) begin
          rd[c] = 1'b1;
        end
      end
    end
    if (lrst_n && fab_hold > 0) begin
      fab_hold--;
    end
    if (lrst_n && fab_wake > 0) begin
      fab_wake--;
    end
    fcr_valid    = fv;
    eg_req_ready = rd[REQ];
    eg_snp_ready = rd[SNP];
    eg_rsp_ready = rd[RSP];
    eg_dat_ready = rd[DAT];
  end

  // ===========================================================================
  // Egress and credit monitor
  // ===========================================================================
  function automatic void first_show(input int c, input int id, input logic [255:0] data);
    if (id <= 0 || id >= MAX_ID) begin
      fail($sformatf("%s egress shows unknown id %0d", class_name(c), id));
    end
    if (m_state[id] == ST_DROPPED) begin
      fail($sformatf("%s id %0d was to be dropped but leaves the block", class_name(c), id));
    end
    if (m_state[id] == ST_LOST) begin
      fail($sformatf("%s id %0d from before an lclk reset leaves the block", class_name(c), id));
    end
    if (m_state[id] == ST_ACCEPTED) begin
      fail($sformatf("%s id %0d leaves twice", class_name(c), id));
    end
    if (m_state[id] != ST_ARRIVED) begin
      fail($sformatf("%s id %0d leaves before it was sent", class_name(c), id));
    end
    if (m_cls[id] != c) begin
      fail($sformatf("id %0d of class %s leaves on the %s port", id, class_name(m_cls[id]), class_name(c)));
    end
    if (fab_accepted[c] + 1 > fab_given[c] - fab_adjust[c]) begin
      fail($sformatf("%s message %0d is offered without a fabric credit (%0d accepted, %0d credits)",
                     class_name(c), id, fab_accepted[c], fab_given[c] - fab_adjust[c]));
    end
    if (m_dep[id] >= 0) begin
      int d;
      d = m_dep[id];
      if (m_state[d] != ST_ACCEPTED || m_accept[d] >= cyc) begin
        fail($sformatf("%s id %0d (queue %0d, waits on %s) leaves before %s id %0d was accepted",
                       class_name(c), id, m_queue[id], class_name(m_eff[id]), class_name(m_eff[id]), d));
      end
    end
  endfunction

  function automatic void accept(input int c, input int id, input logic [255:0] data);
    int q;
    logic [255:0] want;
    q = m_queue[id];
    if (c == DAT) begin
      want = '0;
    end else begin
      want[127:0] = header_data(id, m_opcode[id][4:0], m_wait[id][1:0]);
      if (c == RSP) begin
        want[255:64] = '0;
      end
      if (data[127:0] != want[127:0]) begin
        fail($sformatf("%s id %0d payload %h, sent %h", class_name(c), id, data[127:0], want[127:0]));
      end
    end
    if (q_size(c, q) == 0 || q_front(c, q) != id) begin
      fail($sformatf("%s id %0d leaves queue %0d out of order (oldest is %0d)", class_name(c), id, q,
                     (q_size(c, q) == 0) ? -1 : q_front(c, q)));
    end
    ring_head[c * MAX_QUEUES + q] = (ring_head[c * MAX_QUEUES + q] + 1) % RING;
    ring_count[c * MAX_QUEUES + q]--;
    m_state[id]  = ST_ACCEPTED;
    m_accept[id] = cyc;
    outstanding--;
    out_cnt[c]++;
    fab_accepted[c]++;
    fab_pool[c]++;
    last_progress = cyc;
    if (m_probe[id]) begin
      latency_of[c] = cyc - m_arrive[id];
      if (latency_of[c] > latency_max) begin
        latency_max = latency_of[c];
      end
    end
    if (meas_on) begin
      if (meas_n[c] == 0) begin
        meas_first[c] = cyc;
      end
      meas_last[c] = cyc;
      meas_n[c]++;
    end
  endfunction

  function automatic void watch_header(input int c, input bit valid, input bit ready, input logic [127:0] data);
    int id;
    if (!valid) begin
      if (out_busy[c]) begin
        fail($sformatf("%s valid falls before id %0d is accepted", class_name(c), out_id[c]));
      end
      return;
    end
    id = int'(data[31:8]);
    if (!out_busy[c]) begin
      first_show(c, id, {128'd0, data});
      out_busy[c] = 1'b1;
      out_id[c]   = id;
      out_data[c] = {128'd0, data};
    end else if (out_data[c][127:0] != data) begin
      fail($sformatf("%s data changes while id %0d waits for ready", class_name(c), out_id[c]));
    end
    if (ready) begin
      accept(c, id, {128'd0, data});
      out_busy[c] = 1'b0;
    end
  endfunction

  function automatic void watch_data(input bit valid, input bit ready, input bit last,
                                     input logic [4:0] chan, input logic [255:0] data);
    int id;
    logic [255:0] want;
    if (!valid) begin
      if (out_busy[DAT]) begin
        fail($sformatf("Dat valid falls before line %0d beat %0d is accepted", out_id[DAT], dat_beat));
      end
      return;
    end
    id = int'(data[31:8]);
    if (!out_busy[DAT]) begin
      if (dat_beat == 0) begin
        first_show(DAT, id, data);
        dat_line = id;
      end else if (id != dat_line) begin
        fail($sformatf("Dat beat 1 carries line %0d after beat 0 of line %0d", id, dat_line));
      end
      out_busy[DAT] = 1'b1;
      out_id[DAT]   = id;
      out_data[DAT] = data;
      out_last[DAT] = last;
    end else if (out_data[DAT] != data || out_last[DAT] != last) begin
      fail($sformatf("Dat beat changes while line %0d waits for ready", out_id[DAT]));
    end
    if (!ready) begin
      return;
    end
    out_busy[DAT] = 1'b0;
    if (dat_beat == 0) begin
      want = {chunk_data(id, 1), chunk_data(id, 0)};
    end else begin
      want = {chunk_data(id, 3), chunk_data(id, 2)};
    end
    if (data != want) begin
      fail($sformatf("Dat line %0d beat %0d payload %h, sent %h", id, dat_beat, data, want));
    end
    if (last != (dat_beat == 1)) begin
      fail($sformatf("Dat line %0d beat %0d has eg_dat_last %0d", id, dat_beat, last));
    end
    if (int'(chan) != m_chan[id]) begin
      fail($sformatf("Dat line %0d leaves with channel %0d, sent on %0d", id, chan, m_chan[id]));
    end
    if (dat_beat == 1) begin
      accept(DAT, id, data);
      dat_beat = 0;
    end else begin
      dat_beat = 1;
    end
  endfunction

  always @(posedge lclk) begin : monitor
    logic [3:0] egress_valid;
    cyc = cyc + 1;
    egress_valid = {eg_dat_valid, eg_rsp_valid, eg_snp_valid, eg_req_valid};
    if (running && cyc > MAX_CYCLES) begin
      fail("watchdog: run exceeds its cycle budget");
    end
    if (running && outstanding != 0 && hold_watchdog == 0 && cyc - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no message accepted for %0d cycles", STALL_CYCLES));
    end
    if (outstanding == 0 || hold_watchdog != 0) begin
      last_progress = cyc;
    end
    if (!lrst_n && reset_edges == 3 && cyc < 40) begin
      has_fcr_ready = (fcr_ready === 1'b0);
      if (has_fcr_ready) begin
        $display("tb: the block has fcr_ready");
      end else begin
        $display("tb: the block has no fcr_ready");
      end
    end
    if (has_fcr_ready && running) begin
      if (!lrst_n && reset_edges >= 3 && fcr_ready !== 1'b0) begin
        fail("fcr_ready not low during an lclk reset");
      end
      if (lrst_n && fcr_ready === 1'b1 && fcr_ready_rise < 0) begin
        fcr_ready_rise = cyc;
        $display("tb: fcr_ready rises %0d lclk edges after lrst_n", cyc - lrst_rise);
      end
      if (lrst_n && fcr_ready !== 1'b1 && fcr_ready_rise >= 0) begin
        fail("fcr_ready falls with lrst_n high");
      end
      if (lrst_n && fcr_ready_rise < 0 && cyc - lrst_rise > 12) begin
        fail($sformatf("fcr_ready still low %0d lclk edges after lrst_n rises", cyc - lrst_rise));
      end
      if (!lrst_n) begin
        fcr_ready_rise = -1;
      end
    end
    if (!lrst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && running) begin
        if (lcr_valid !== 4'b0000) begin
          fail("lcr_valid not held low during an lclk reset");
        end
        if (egress_valid !== 4'b0000) begin
          fail("eg_*_valid not held low during an lclk reset");
        end
      end
    end else if (running) begin
      reset_edges = 0;
      if ($isunknown(lcr_valid)) begin
        fail($sformatf("lcr_valid unknown (%b)", lcr_valid));
      end
      if ($isunknown(egress_valid)) begin
        fail($sformatf("eg_*_valid unknown (%b)", egress_valid));
      end
      if (eg_dat_valid && $isunknown(eg_dat_last)) begin
        fail("eg_dat_last unknown with eg_dat_valid high");
      end
      for (int c = 0; c < 4; c++) begin
        if (lcr_valid[c]) begin
          if (!credit_allowed) begin
            fail($sformatf("%s link credit returned while the loaded enable is low", class_name(c)));
          end
          held[c]++;
          if (held[c] > adv[c]) begin
            fail($sformatf("partner holds %0d %s credits, more than LINK_CREDITS %0d", held[c],
                           class_name(c), adv[c]));
          end
        end
        if (fcr_valid[c]) begin
          fab_given[c]++;
        end
      end
      if (cyc >= half_window_start && cyc < half_window_end) begin
        for (int c = 0; c < 4; c++) begin
          if (held[c] < window_low[c]) begin
            window_low[c] = held[c];
          end
        end
      end
      if (lrx_valid != 2'b00) begin
        halves_sent++;
        if (cyc >= half_window_start && cyc < half_window_end) begin
          half_window_count++;
        end
      end
      watch_header(REQ, eg_req_valid, eg_req_ready, eg_req_data);
      watch_header(SNP, eg_snp_valid, eg_snp_ready, eg_snp_data);
      watch_header(RSP, eg_rsp_valid, eg_rsp_ready, {64'd0, eg_rsp_data});
      watch_data(eg_dat_valid, eg_dat_ready, eg_dat_last, eg_dat_chan, eg_dat_data);
    end
  end

  // ===========================================================================
  // AHB-Lite bus
  // ===========================================================================
  // The bus's HREADY is the block's hreadyout in a data phase that the block
  // owns, and the default slave's ready of 1 otherwise. The bus is reset by
  // hresetn, so an address phase at an edge with hresetn low is not taken.
  bit bus_owned = 1'b0;
  int hreset_falls = 0;

  always @(posedge hclk or negedge hresetn) begin : bus_phase
    if (!hresetn) begin
      bus_owned <= 1'b0;
    end else if (hready === 1'b1) begin
      bus_owned <= hsel && htrans[1];
    end
  end

  // With bus_kept set, the bus and its master have a reset of their own
  // (interface specification, section 7.2). The bus then takes an address
  // phase at every edge with HREADY high, hresetn low included, and keeps a
  // data phase that hresetn cuts. Switch it only on an idle bus.
  bit  bus_kept = 1'b0;
  bit  kept_owned = 1'b0;
  wire owned = bus_kept ? kept_owned : bus_owned;

  always @(posedge hclk) begin : kept_phase
    if (hready === 1'b1) begin
      kept_owned <= hsel && htrans[1];
    end
  end

  assign hready = owned ? hreadyout : 1'b1;

  always @(negedge hresetn) begin : hreset_count
    hreset_falls++;
  end

  // A slave keeps hreadyout high in reset and whenever it owns no data phase,
  // and answers OKAY outside its data phases. One exception is stated by the
  // interface specification (sections 6.1 and 7.2): an address phase
  // presented at an hclk edge at which hresetn is low is not taken by the bus,
  // but when hresetn rises before the next edge the slave holds it, and
  // hreadyout is low from the rise until that next edge. reset_phase_seen
  // marks the edge after such an address phase, the only edge at which
  // hreadyout may read 0 while the block owns no data phase. From that edge
  // on the check is whole again, so hreadyout low in the cycle after it still
  // fails.
  bit reset_phase_seen = 1'b0;

  always @(posedge hclk) begin : bus_monitor
    if (running) begin
      if (!hresetn && hreadyout !== 1'b1) begin
        fail("hreadyout low while hresetn is low");
      end
      if (hresetn && !owned && hreadyout !== 1'b1 && !(reset_phase_seen && hreadyout === 1'b0)) begin
        fail("hreadyout low while the block owns no data phase");
      end
      if (hresetn && !owned && hresp !== 1'b0) begin
        fail("hresp high while the block owns no data phase");
      end
    end
    reset_phase_seen = !hresetn && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1;
  end

  // AHB-Lite response rule at every edge, on the bus's HRESP, which is the
  // block's hresp in a data phase that it owns and OKAY otherwise. An ERROR
  // sampled with HREADY high needs HRESP high and HREADY low at the edge
  // before. At an edge with hresetn low the block's hresp must be 0 and
  // HREADY high, also in a data phase that hresetn cut.
  bit error_first = 1'b0;

  always @(posedge hclk) begin : response_monitor
    logic bus_resp;
    real  now;
    bus_resp = owned ? hresp : 1'b0;
    now      = $realtime;
    if (running) begin
      if (!hresetn && (hready !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("HREADY %b and hresp %b at %0.3f ns with hresetn low, expected 1 and 0", hready, hresp, now));
      end
      if (bus_resp === 1'b1 && hready === 1'b1 && !error_first) begin
        fail($sformatf("one-cycle ERROR: HRESP 1 with HREADY 1 at %0.3f ns, no earlier edge of HRESP 1 and HREADY 0",
                       now));
      end
    end
    error_first = bus_resp === 1'b1 && hready === 1'b0;
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  logic [11:0] ahb_addr;
  bit          ahb_write;
  logic [31:0] ahb_wdata;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_rdata;
  bit          ahb_err;
  bit          ahb_req = 1'b0;
  longint      ahb_end_ps;

  // A master reset with the bus drops its transfer when hresetn is low or
  // has fallen since the transfer began. On a kept bus nothing is dropped.
  function automatic bit master_reset(input int falls);
    return !bus_kept && (!hresetn || hreset_falls != falls);
  endfunction

  // one master process; callers queue behind it
  always begin : ahb_master
    int waits;
    int falls;
    bit err_first;
    bit cut;
    wait (ahb_req);
    falls = hreset_falls;
    @(negedge hclk);

    // a master in reset drives no transfer
    cut = master_reset(falls);
    if (!cut) begin
      hsel   = 1'b1;
      haddr  = ahb_addr;
      htrans = 2'b10;
      hwrite = ahb_write;
      hsize  = ahb_size;
    end
    waits  = 0;
    do begin
      @(posedge hclk);
      cut = cut || master_reset(falls);
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("address phase at %h never taken", ahb_addr));
      end
    end while (hready !== 1'b1 || (!hresetn && !bus_kept));
    @(negedge hclk);
    hsel      = 1'b0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hwdata    = ahb_wdata;
    err_first = 1'b0;
    waits     = 0;
    forever begin
      @(posedge hclk);
      cut = cut || master_reset(falls);
      if (hready === 1'b1) begin
        ahb_end_ps = now_ps();
        break;
      end
      if (!cut && hready !== 1'b0) begin
        fail("hreadyout unknown");
      end
      if (hresp === 1'b1) begin
        err_first = 1'b1;
      end else if (err_first && !cut) begin
        fail($sformatf("ERROR response at %h not held for its second cycle", ahb_addr));
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("register access at %h stalls the bus", ahb_addr));
      end
    end

    // a transfer cut by hresetn has no outcome and reads as an ERROR
    if (cut) begin
      ahb_err   = 1'b1;
      ahb_rdata = '0;
    end else begin
      if ($isunknown(hresp)) begin
        fail("hresp unknown");
      end
      ahb_err   = hresp;
      ahb_rdata = hrdata;
      if (ahb_err && !err_first) begin
        fail($sformatf("one-cycle ERROR response at %h", ahb_addr));
      end
      if (!ahb_write && !ahb_err && $isunknown(hrdata)) begin
        fail($sformatf("read data of %h unknown", ahb_addr));
      end
    end
    ahb_req = 1'b0;
  end

  task automatic ahb_xfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit err);
    wait (!ahb_req);
    ahb_addr  = addr;
    ahb_write = write;
    ahb_wdata = wdata;
    ahb_size  = size;
    ahb_req   = 1'b1;
    wait (!ahb_req);
    rdata = ahb_rdata;
    err   = ahb_err;
  endtask

  // back-to-back transfers: each address phase overlaps the previous data phase
  localparam int PIPE_MAX = 8;
  logic [11:0] pp_addr  [PIPE_MAX];
  bit          pp_write [PIPE_MAX];
  logic [31:0] pp_wdata [PIPE_MAX];
  logic [31:0] pp_rdata [PIPE_MAX];
  bit          pp_err   [PIPE_MAX];
  int          pp_count = 0;
  bit          pp_req = 1'b0;

  always begin : ahb_pipeline
    int next;
    int data;
    int waits;
    bit err_first;
    wait (pp_req);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = pp_addr[0];
    htrans = 2'b10;
    hwrite = pp_write[0];
    hsize  = 3'd2;
    next      = 1;
    data      = -1;
    waits     = 0;
    err_first = 1'b0;
    while (data < pp_count) begin
      @(posedge hclk);
      if (hready !== 1'b1) begin
        if (hresp === 1'b1) begin
          err_first = 1'b1;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail("back-to-back transfer stalls the bus");
          break;
        end
        continue;
      end
      if (data >= 0) begin
        pp_err[data]   = hresp;
        pp_rdata[data] = hrdata;
        if (hresp && !err_first) begin
          fail($sformatf("one-cycle ERROR response at %h in a back-to-back sequence", pp_addr[data]));
        end
      end
      err_first = 1'b0;
      waits     = 0;
      data++;
      if (data == pp_count) begin
        break;
      end
      @(negedge hclk);
      hwdata = pp_wdata[data];
      if (next < pp_count) begin
        haddr  = pp_addr[next];
        hwrite = pp_write[next];
        next++;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
    end
    pp_req = 1'b0;
  end

  function automatic void pipe_op(input logic [11:0] addr, input bit write, input logic [31:0] data);
    pp_addr[pp_count]  = addr;
    pp_write[pp_count] = write;
    pp_wdata[pp_count] = data;
    pp_count++;
  endfunction

  task automatic pipe_run();
    wait (!ahb_req);
    pp_req = 1'b1;
    wait (!pp_req);
  endtask

  function automatic void expect_error(input bit err, input string what);
    if (!err) begin
      fail($sformatf("%s ends OKAY", what));
    end
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit err;
    ahb_xfer(addr, 1'b1, data, 3'd2, unused, err);
    if (err != expect_error) begin
      fail($sformatf("write of %h to %h ends %s", data, addr, err ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit err;
    ahb_xfer(addr, 1'b0, '0, 3'd2, data, err);
    if (err != expect_error) begin
      fail($sformatf("read of %h ends %s", addr, err ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want) begin
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, got, want));
    end
  endtask

  task automatic wait_load_done_body();
    logic [31:0] st;
    for (int i = 0; i < 200; i++) begin
      reg_read(A_STATUS, st);
      if (st[1:0] == 2'b00) begin
        return;
      end
    end
    fail("STATUS never shows the lclk side idle and out of reset");
  endtask

  // a load of the registers into lclk; QMAP is refused while the block holds a message
  task automatic do_load_body();
    bit busy_block;
    bit qmap_differs;
    busy_block   = (outstanding != 0 || !partner_idle() || open_line >= 0);
    qmap_differs = (r_qmap != l_qmap);
    if (r_ctrl[0]) begin
      credit_allowed = 1'b1;
      if (!adv_started) begin
        adv         = r_credits;
        adv_started = 1'b1;
      end
    end
    reg_write(A_LOAD, 32'd1);
    wait_load_done_body();
    l_enable = r_ctrl[0];
    l_mask   = r_mask;
    if (qmap_differs && busy_block) begin
      exp_err[12] = 1'b1;
    end else begin
      l_qmap = r_qmap;
    end
    credit_allowed = l_enable;
  endtask

  task automatic write_config_body();
    reg_write(A_CTRL, r_ctrl);
    for (int c = 0; c < 4; c++) begin
      reg_write(A_CREDITS + 12'(4 * c), r_credits[c]);
    end
    reg_write(A_MASK_REQ, r_mask[0]);
    reg_write(A_MASK_SNP, r_mask[1]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_write(A_QMAP + 12'(4 * ch), r_qmap[ch]);
    end
  endtask

  function automatic void default_regs();
    r_ctrl    = '0;
    r_credits = CAPACITY;
    r_mask[0] = '1;
    r_mask[1] = '1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = (queues > 0) ? ch % queues : ch;
    end
  endfunction

  task automatic check_counters_body();
    logic [31:0] v;
    for (int c = 0; c < 4; c++) begin
      reg_read(A_IN + 12'(4 * c), v);
      if (v != in_cnt[c]) begin
        fail($sformatf("IN%0d reads %0d, %0d %s messages were stored", c, v, in_cnt[c], class_name(c)));
      end
      reg_read(A_OUT + 12'(4 * c), v);
      if (v != out_cnt[c]) begin
        fail($sformatf("OUT%0d reads %0d, %0d %s messages were accepted", c, v, out_cnt[c], class_name(c)));
      end
    end
  endtask

  task automatic check_error_reg_body();
    logic [31:0] v;
    reg_read(A_ERROR, v);
    if (v[12:0] != exp_err || v[31:13] != '0) begin
      fail($sformatf("ERROR reads %h, expected %h", v, exp_err));
    end
  endtask

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================
  function automatic bit partner_idle();
    return mq.size() == 0 && sq.size() == 0;
  endfunction

  function automatic void push_msg(input int id, input int gap = 0, input logic [1:0] pos = POS_ANY,
                                   input bit drop = 1'b0, input logic [1:0] last_pos = POS_ANY,
                                   input int header_chunk = 0, input int inner = 0, input int inner_at = 0,
                                   input logic [1:0] mid_pos = POS_ANY);
    msg_t m;
    m          = '0;
    m.id       = 24'(id);
    m.gap      = 8'(gap);
    m.pos      = pos;
    m.mid_pos  = mid_pos;
    m.last_pos = last_pos;
    m.drop     = drop;
    m.chunk    = 2'(header_chunk);
    m.inner    = 24'(inner);
    m.inner_at = 2'(inner_at);
    if (drop) begin
      m_state[id] = ST_DROPPED;
    end
    mq.push_back(m);
  endfunction

  // one slot as given, for framing cases
  function automatic void push_raw(input int id, input int chunk, input bit credit,
                                   input logic [1:0] pos = POS_ANY);
    msg_t m;
    m            = '0;
    m.id         = 24'(id);
    m.pos        = pos;
    m.raw        = 1'b1;
    m.raw_credit = credit;
    m.chunk      = 2'(chunk);
    mq.push_back(m);
  endfunction

  function automatic int send(input int cls, input int chan, input int opcode = 0, input int wait_field = 0,
                              input int gap = 0, input logic [1:0] pos = POS_ANY);
    int id;
    id = new_msg(cls, chan, opcode, wait_field);
    push_msg(id, gap, pos);
    return id;
  endfunction

  function automatic int chan_of_queue(input int q, input int k);
    int found [$];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (l_qmap[ch] == q) begin
        found.push_back(ch);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("no channel maps to queue %0d", q));
    end
    return found[k % found.size()];
  endfunction

  function automatic bit quiet();
    return partner_idle() && outstanding == 0 && open_line < 0 && dat_beat == 0;
  endfunction

  task automatic wait_quiet_body(input int limit, input string what);
    int t0;
    t0 = cyc;
    while (!quiet()) begin
      @(posedge lclk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: messages still held after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_sent(input int limit, input string what);
    int t0;
    t0 = cyc;
    while (!partner_idle()) begin
      @(posedge lclk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: partner still waits for credits after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_accepted(input int id, input int limit, input string what);
    int t0;
    t0 = cyc;
    while (m_state[id] != ST_ACCEPTED) begin
      @(posedge lclk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: id %0d not accepted after %0d cycles", what, id, limit));
      end
    end
  endtask

  task automatic wait_shown(input int c, input int id, input int limit, input string what);
    int t0;
    t0 = cyc;
    while (!(out_busy[c] && out_id[c] == id)) begin
      @(posedge lclk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: id %0d never offered at egress", what, id));
      end
    end
  endtask

  task automatic credits_home_body(input int limit);
    int t0;
    bit home;
    t0 = cyc;
    do begin
      @(posedge lclk);
      home = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (l_enable && held[c] != adv[c]) begin
          home = 1'b0;
        end
      end
      if (cyc - t0 > limit) begin
        fail("link credits not all returned to the partner with the block empty");
      end
    end while (!home);
  endtask

  task automatic idle(input int n);
    repeat (n) @(posedge lclk);
  endtask

  // the fabric's pool counts the credits that the block holds or has used
  // for messages not yet accepted
  function automatic void set_pool(input int c, input int size);
    int held_by_block;
    held_by_block = fab_given[c] - fab_adjust[c] - fab_accepted[c];
    fab_size[c]   = size;
    fab_pool[c] = (size > held_by_block) ? size - held_by_block : 0;
  endfunction

  // the fabric stops and the block spends every fabric credit it holds
  task automatic spend_fabric_credits(input int c);
    int left;
    fab_on[c]    = 1'b0;
    fab_ready[c] = 100;
    idle(3);
    left = fab_given[c] - fab_adjust[c] - fab_accepted[c];
    for (int i = 0; i < left; i++) begin
      void'(send(c, (i * 3 + 1) % CHANNELS, 0, 0));
    end
    wait_quiet(4000, "spending fabric credits");
  endtask

  // The fabric credits that the block holds are spent exactly: of one message
  // more than the count, one stays behind until the fabric gives again.
  task automatic fabric_counts();
    int left [4];
    int sent [4];
    int base [4];
    for (int c = 0; c < 4; c++) begin
      fab_on[c]    = 1'b0;
      fab_ready[c] = 100;
    end
    idle(3);
    for (int c = 0; c < 4; c++) begin
      left[c] = fab_given[c] - fab_adjust[c] - fab_accepted[c];
      sent[c] = credit_allowed ? ((left[c] + 1 < adv[c]) ? left[c] + 1 : adv[c]) : 0;
      base[c] = out_cnt[c];
      for (int i = 0; i < sent[c]; i++) begin
        void'(send(c, (i * 7 + c) % CHANNELS, 0, 0));
      end
    end
    wait_sent(6000, "fabric count check");
    idle(200);
    for (int c = 0; c < 4; c++) begin
      int want;
      want = (left[c] < sent[c]) ? left[c] : sent[c];
      if (out_cnt[c] - base[c] != want) begin
        fail($sformatf("%s moved %0d messages on the %0d fabric credits it should hold", class_name(c),
                       out_cnt[c] - base[c], left[c]));
      end
    end
    $display("tb: fabric credits held at the end: %0d %0d %0d %0d", left[0], left[1], left[2], left[3]);
  endtask

  function automatic void fabric(input int pool, input int ready_pct, input bit on = 1'b1);
    for (int c = 0; c < 4; c++) begin
      set_pool(c, pool);
      fab_on[c]    = on;
      fab_limit[c] = -1;
      fab_ready[c] = ready_pct;
    end
  endfunction

  function automatic void random_config(input int used_queues);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = urange(0, used_queues - 1);
    end
    r_mask[0] = rnd() | rnd();
    r_mask[1] = rnd() | rnd();
    r_credits[REQ] = urange(8, 512);
    r_credits[SNP] = urange(8, 512);
    r_credits[RSP] = urange(8, 512);
    r_credits[DAT] = urange(4, 256);
  endfunction

  // random messages; a line may have header slots between its chunks
  task automatic random_traffic(input int n, input int wait_pct, input int gap_pct);
    int weights [4];
    weights = '{25, 20, 30, 25};
    for (int i = 0; i < n; i++) begin
      int r;
      int c;
      int id;
      r = urange(0, 99);
      c = (r < weights[0]) ? REQ : (r < weights[0] + weights[1]) ? SNP :
          (r < weights[0] + weights[1] + weights[2]) ? RSP : DAT;
      id = new_msg(c, urange(0, CHANNELS - 1), urange(0, 31), chance(wait_pct) ? urange(1, 3) : 0);
      if (c == DAT && chance(20)) begin
        int hid;
        hid = new_msg(urange(0, 2), urange(0, CHANNELS - 1), urange(0, 31), chance(wait_pct) ? urange(1, 3) : 0);
        push_msg(id, chance(gap_pct) ? urange(1, 3) : 0, POS_ANY, 1'b0, POS_ANY, 0, hid, urange(1, 3));
      end else begin
        push_msg(id, chance(gap_pct) ? urange(1, 3) : 0, POS_ANY, 1'b0, POS_ANY, chance(10) ? urange(1, 3) : 0);
      end
    end
  endtask

  // ===========================================================================
  // Services
  // ===========================================================================
  // Long helpers run in one process and are called through it, so that the
  // simulator build does not copy them into every caller.
  localparam int SV_LOAD        = 1;
  localparam int SV_CONFIG      = 2;
  localparam int SV_COUNTERS    = 3;
  localparam int SV_ERROR       = 4;
  localparam int SV_LOAD_DONE   = 5;
  localparam int SV_PROBE       = 6;
  localparam int SV_CREDITS     = 7;
  localparam int SV_QUIET       = 8;
  localparam int SV_CASE        = 9;

  int    sv_cmd = 0;
  int    sv_limit;
  string sv_text;
  int    sv_alt [CHANNELS];

  always begin : service
    wait (sv_cmd != 0);
    case (sv_cmd)
      SV_LOAD:      do_load_body();
      SV_CONFIG:    write_config_body();
      SV_COUNTERS:  check_counters_body();
      SV_ERROR:     check_error_reg_body();
      SV_LOAD_DONE: wait_load_done_body();
      SV_PROBE:     probe_config_body(sv_text, sv_alt);
      SV_CREDITS:   credits_home_body(sv_limit);
      SV_QUIET:     wait_quiet_body(sv_limit, sv_text);
      SV_CASE:      load_case_body(sv_text);
      default:      fail("unknown service");
    endcase
    sv_cmd = 0;
  end

  task automatic service_call(input int cmd, input int limit = 0, input string text = "");
    wait (sv_cmd == 0);
    sv_limit = limit;
    sv_text  = text;
    sv_cmd   = cmd;
    wait (sv_cmd == 0);
  endtask

  task automatic do_load();
    service_call(SV_LOAD);
  endtask

  task automatic write_config();
    service_call(SV_CONFIG);
  endtask

  task automatic check_counters();
    service_call(SV_COUNTERS);
  endtask

  task automatic check_error_reg();
    service_call(SV_ERROR);
  endtask

  task automatic wait_load_done();
    service_call(SV_LOAD_DONE);
  endtask

  task automatic probe_config(input string what, input int alt [CHANNELS]);
    sv_alt = alt;
    service_call(SV_PROBE, 0, what);
  endtask

  task automatic credits_home(input int limit);
    service_call(SV_CREDITS, limit);
  endtask

  task automatic wait_quiet(input int limit, input string what);
    service_call(SV_QUIET, limit, what);
  endtask

  task automatic load_case(input string name);
    service_call(SV_CASE, 0, name);
  endtask

  // ===========================================================================
  // Reset and bring-up
  // ===========================================================================
  task automatic lclk_reset_assert(input bit junk);
    @(posedge lclk);
    junk_in_reset = junk;
    lreset_req    = 1'b1;
    @(negedge lclk);
    credit_allowed = 1'b0;
  endtask

  task automatic lclk_reset_release();
    @(posedge lclk);
    junk_in_reset = 1'b0;
    lrelease_req  = 1'b1;
    @(negedge lclk);
  endtask

  task automatic lclk_reset(input int edges, input bit junk);
    lclk_reset_assert(junk);
    repeat (edges) @(negedge lclk);
    lclk_reset_release();
  endtask

  // hresetn rises between hclk edges, so that the next edge starts the first access
  task automatic hclk_reset(input int edges);
    @(negedge hclk);
    hresetn = 1'b0;
    htrans  = 2'b00;
    hsel    = 1'b0;
    repeat (edges) @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b1;
    default_regs();
  endtask

  task automatic discover_queues();
    logic [31:0] v;
    queues = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_read(A_QMAP + 12'(4 * ch), v);
      if (ch >= 8 && ch <= 24 && v == 0 && queues == 0) begin
        queues = ch;
      end
      if (queues == 0 && v != ch) begin
        fail($sformatf("QMAP%0d resets to %0d", ch, v));
      end
      if (queues != 0 && v != ch % queues) begin
        fail($sformatf("QMAP%0d resets to %0d, not %0d mod %0d", ch, v, ch, queues));
      end
    end
    if (queues == 0) begin
      fail("QMAP defaults give no queue count between 8 and 24");
    end
    $display("tb: QMAP defaults give QUEUES = %0d", queues);
  endtask

  task automatic bring_up();
    logic [31:0] v;
    lrst_n  = 1'b0;
    hresetn = 1'b0;
    for (int c = 0; c < 4; c++) begin
      held[c]       = 0;
      fab_pool[c]   = 0;
      fab_size[c]   = 0;
      fab_on[c]     = 1'b0;
      fab_limit[c]  = -1;
      fab_ready[c]  = 100;
      fab_given[c]  = 0;
      fab_adjust[c]   = 0;
      fab_accepted[c] = 0;
      adv[c]          = 0;
      latency_of[c]   = 0;
      in_cnt[c]       = 0;
      out_cnt[c]      = 0;
      out_busy[c]     = 1'b0;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        last_arrival[c][q]           = -1;
        ring_head[c * MAX_QUEUES + q]  = 0;
        ring_count[c * MAX_QUEUES + q] = 0;
      end
    end
    queues         = 0;
    exp_err        = '0;
    credit_allowed = 1'b0;
    adv_started    = 1'b0;
    l_enable       = 1'b0;
    default_regs();
    l_qmap = r_qmap;
    l_mask = r_mask;
    repeat (4) @(posedge hclk);
    running = 1'b1;

    // first access right after hresetn, while lclk is still in reset
    @(negedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b1;
    reg_check(A_ID, ID_VALUE, "ID in the first access after hresetn");
    reg_read(A_STATUS, v);
    if (v[0] !== 1'b1) begin
      fail("STATUS.lclk_reset low while lrst_n is low");
    end
    reg_read(A_IN, v, 1'b1);

    @(posedge lclk);
    lrelease_req = 1'b1;
    @(negedge lclk);
    wait_load_done();
    discover_queues();
    default_regs();
    l_qmap = r_qmap;
  endtask

  // write a configuration, enable and load it
  task automatic configure();
    r_ctrl = 32'd1;
    write_config();
    do_load();
  endtask

  // Every run ends with the block empty, every link credit back at the
  // partner and the fabric credit counts spent exactly.
  task automatic finish_run();
    fabric(64, 100);
    wait_quiet(20000, "final drain");
    credits_home(1500);
    fabric_counts();
    fabric(64, 100);
    wait_quiet(4000, "final drain");
    credits_home(1500);
    idle(40);
    for (int c = 0; c < 4; c++) begin
      if (l_enable && held[c] != adv[c]) begin
        fail($sformatf("partner holds %0d %s credits at the end, LINK_CREDITS is %0d", held[c],
                       class_name(c), adv[c]));
      end
    end
    check_error_reg();
    check_counters();
  endtask

  // ===========================================================================
  // Case files from the reference model
  // ===========================================================================
  task automatic load_case_body(input string name);
    string path;
    int count;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
      dep_mem[i]  = '0;
    end
    path = $sformatf("tests/cases/%s_q%0d.hex", name, queues);
    $readmemh(path, case_mem);
    if (case_mem[0][63:48] != 16'hCA5E || case_mem[0][47:40] != 8'(queues)) begin
      fail($sformatf("%s is missing or not made for QUEUES = %0d", path, queues));
    end
    path = $sformatf("tests/cases/%s_q%0d_dep.hex", name, queues);
    $readmemh(path, dep_mem);
    if (dep_mem[0][63:48] != 16'hDE9E || dep_mem[0][31:0] != case_mem[0][31:0]) begin
      fail($sformatf("%s is missing or does not match its stimulus", path));
    end
    count = case_mem[0][31:0];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = int'(case_mem[1 + ch][7:0]);
    end
    r_mask[0] = case_mem[33][31:0];
    r_mask[1] = case_mem[34][31:0];
    for (int c = 0; c < 4; c++) begin
      r_credits[c] = int'(case_mem[35 + c][15:0]);
    end
    r_ctrl = 32'd1;
    write_config_body();
    do_load_body();
    for (int i = 0; i < count; i++) begin
      logic [63:0] w;
      int id;
      w  = case_mem[64 + i];
      id = int'(w[23:0]);
      if (id <= 0 || id >= FILE_IDS) begin
        fail($sformatf("case record %0d has id %0d", i, id));
      end
      m_state[id]  = ST_PENDING;
      m_cls[id]    = byte'(w[25:24]);
      m_chan[id]   = byte'(w[30:26]);
      m_opcode[id] = byte'(w[35:31]);
      m_wait[id]   = byte'(w[37:36]);
      m_dep[id]    = -1;
      m_probe[id]  = 1'b0;
      f_valid[id]  = 1'b1;
      f_expect[id] = dep_mem[1 + i];
      push_msg(id, int'(w[41:38]));
    end
    $display("tb: case %s: %0d messages", name, count);
  endtask

  // ===========================================================================
  // Probes of the configuration in force in lclk
  // ===========================================================================
  // A Req waiting on a Snp that is held at egress shows whether two channels
  // share a queue and whether an opcode is enabled in ORDER_MASK_REQ. A lone
  // waiter on the Req's channel goes first and clears that queue's Snp
  // arrival, so the probe's Req asks for a mark only when the held Snp is on
  // its queue. The probe then tells the map and the mask apart from the mark
  // rule, which the fence run checks.
  task automatic clear_mark_request(input int req_chan, input int opcode, input string what);
    int r;
    fab_ready[SNP] = 100;
    fab_ready[REQ] = 100;
    r = send(REQ, req_chan, opcode, 1, 0, POS_ALONE);
    wait_quiet_body(2000, what);
  endtask

  task automatic probe_wait(input int snp_chan, input int req_chan, input int opcode, input string what);
    int s;
    int r;
    bit waits;
    wait_quiet_body(2000, what);
    for (int op = 31; op >= 0; op--) begin
      if (l_mask[0][op]) begin
        clear_mark_request(req_chan, op, what);
        break;
      end
    end
    fab_ready[SNP] = 0;
    fab_ready[REQ] = 100;
    s = send(SNP, snp_chan, 0, 0, 0, POS_ALONE);
    wait_shown(SNP, s, 200, what);
    r = send(REQ, req_chan, opcode, 1, 0, POS_ALONE);
    waits = (l_qmap[snp_chan] == l_qmap[req_chan]) && l_mask[0][opcode];
    idle(80);
    if (!waits && m_state[r] != ST_ACCEPTED) begin
      fail($sformatf("%s: Req id %0d on channel %0d still waits on the held Snp of channel %0d", what, r,
                     req_chan, snp_chan));
    end
    fab_ready[SNP] = 100;
    wait_quiet_body(2000, what);
  endtask

  // whether a Req waits on a held Snp, with the scoreboard's wait rule off
  task automatic observe_wait(input int snp_chan, input int req_chan, input int opcode, output bit waited);
    int s;
    int r;
    logic [31:0] mask_save [2];
    wait_quiet(2000, "observation");
    mask_save      = l_mask;
    l_mask         = '{32'd0, 32'd0};
    clear_mark_request(req_chan, 31, "observation");
    fab_ready[SNP] = 0;
    fab_ready[REQ] = 100;
    s = send(SNP, snp_chan, 0, 0, 0, POS_ALONE);
    wait_shown(SNP, s, 200, "observation");
    r = send(REQ, req_chan, opcode, 1, 0, POS_ALONE);
    idle(80);
    waited         = (m_state[r] != ST_ACCEPTED);
    fab_ready[SNP] = 100;
    wait_quiet(2000, "observation");
    l_mask = mask_save;
  endtask

  // probes that tell the QMAP in force from another map, and a masked opcode
  task automatic probe_config_body(input string what, input int alt [CHANNELS]);
    int a;
    int b;
    a = -1;
    b = -1;
    for (int i = 0; i < CHANNELS && a < 0; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (i != j && l_qmap[i] == l_qmap[j] && alt[i] != alt[j]) begin
          a = i;
          b = j;
          break;
        end
      end
    end
    if (a >= 0) begin
      probe_wait(a, b, 0, {what, ", shared queue"});
    end
    a = -1;
    for (int i = 0; i < CHANNELS && a < 0; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (i != j && l_qmap[i] != l_qmap[j] && alt[i] == alt[j]) begin
          a = i;
          b = j;
          break;
        end
      end
    end
    if (a >= 0) begin
      probe_wait(a, b, 0, {what, ", split queue"});
    end
    for (int op = 0; op < 32; op++) begin
      if (!l_mask[0][op]) begin
        probe_wait(0, 0, op, {what, ", masked opcode"});
        break;
      end
    end
  endtask

  function automatic void default_map(output int map [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      map[ch] = ch % queues;
    end
  endfunction

  function automatic void custom_config();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = (ch * 7 + 3) % queues;
    end
    r_mask[0] = 32'hFFFF_FFF0;
    r_mask[1] = 32'hFFFF_FF0F;
  endfunction

  // ===========================================================================
  // Workload: drain, steady traffic, latency probes
  // ===========================================================================
  task automatic test_workload();
    int release_fig;
    int lines_fig;
    int link_fig;
    int w;
    r_credits = CAPACITY;
    configure();

    // drain of pre-filled queues
    fabric(128, 0);
    for (int k = 0; k < 384 / queues; k++) begin
      for (int q = 0; q < queues; q++) begin
        for (int c = 0; c < 3; c++) begin
          void'(send(c, chan_of_queue(q, k), urange(0, 31), 0));
        end
        if (k < 192 / queues) begin
          void'(send(DAT, chan_of_queue(q, k), 0, 0));
        end
      end
    end
    wait_sent(6000, "drain fill");
    idle(200);
    for (int c = 0; c < 4; c++) begin
      meas_n[c] = 0;
    end
    meas_on = 1'b1;
    fabric(128, 100);
    wait_quiet(4000, "drain");
    meas_on = 1'b0;
    release_fig = 1000000;
    for (int c = 0; c < 3; c++) begin
      int r;
      r = (meas_n[c] - 1) * 1000 / (meas_last[c] - meas_first[c]);
      $display("tb: drain %s %0d messages in %0d cycles, %0d per kcycle", class_name(c), meas_n[c],
               meas_last[c] - meas_first[c], r);
      if (r < release_fig) begin
        release_fig = r;
      end
    end
    lines_fig = (meas_n[DAT] - 1) * 1000 / (meas_last[DAT] - meas_first[DAT]);
    $display("tb: drain Dat %0d lines in %0d cycles", meas_n[DAT], meas_last[DAT] - meas_first[DAT]);

    // Steady mixed traffic from the reference model's case. Its short link
    // credits take effect at the advertisement after an lclk reset.
    credits_home(1200);
    r_credits = '{64, 48, 64, 24};
    write_config();
    lclk_reset(4, 1'b0);
    wait_load_done();
    credits_home(400);
    fabric(32, 100);
    load_case("workload_mix");
    half_window_start = cyc + 400;
    half_window_end   = half_window_start + 3000;
    half_window_count = 0;
    window_low        = '{1024, 1024, 1024, 1024};
    while (cyc < half_window_end) begin
      @(posedge lclk);
      if (partner_idle()) begin
        fail("workload case ends before the measurement window");
      end
    end
    link_fig = half_window_count * 1000 / (half_window_end - half_window_start);
    $display("tb: steady traffic: %0d flit halves in %0d cycles, partner credits fell to %0d %0d %0d %0d",
             half_window_count, half_window_end - half_window_start, window_low[0], window_low[1],
             window_low[2], window_low[3]);
    wait_quiet(20000, "steady traffic");

    // latency into an empty queue with a fabric credit waiting
    idle(40);
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 4; i++) begin
        int id;
        id = new_msg(c, (i * 11 + c) % CHANNELS, 1, 0);
        m_probe[id] = 1'b1;
        push_msg(id, 0, (i % 2 == 0) ? POS_ALONE : POS_SLOT1);
        wait_accepted(id, 100, "latency probe");
        $display("tb: latency %s slot %0d %0d cycles", class_name(c), i % 2, latency_of[c]);
        if (latency_of[c] > 7) begin
          fail($sformatf("%s header latency %0d cycles into an empty queue, above 7", class_name(c), latency_of[c]));
        end
        idle(10);
      end
    end
    for (int i = 0; i < 4; i++) begin
      int id;
      id = new_msg(DAT, (i * 5 + 2) % CHANNELS, 0, 0);
      m_probe[id] = 1'b1;
      if (i % 2 == 0) begin
        push_msg(id, 0, POS_FIRST, 1'b0, POS_ANY);
      end else begin
        push_msg(id, 0, POS_SLOT1, 1'b0, POS_ALONE);
      end
      wait_accepted(id, 100, "latency probe");
      $display("tb: latency Dat %s line %0d cycles", (i % 2 == 0) ? "aligned" : "misaligned", latency_of[DAT]);
      idle(10);
    end
    w = latency_max;

    $display("FIGURE link_halves_per_kcycle %0d", link_fig);
    $display("FIGURE release_per_kcycle %0d", release_fig);
    $display("FIGURE lines_per_kcycle %0d", lines_fig);
    $display("FIGURE latency_cycles %0d", w);
    if (link_fig < HALVES_LIMIT) begin
      fail($sformatf("link takes %0d flit halves per kcycle, below %0d", link_fig, HALVES_LIMIT));
    end
    if (release_fig < RELEASE_LIMIT) begin
      fail($sformatf("drain releases %0d per kcycle, below %0d", release_fig, RELEASE_LIMIT));
    end
    if (lines_fig < LINES_LIMIT) begin
      fail($sformatf("drain moves %0d lines per kcycle, below %0d", lines_fig, LINES_LIMIT));
    end
    if (w > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles into an empty queue, above %0d", w, LATENCY_LIMIT));
    end
  endtask

  // ===========================================================================
  // Reference-model case with a slow fabric
  // ===========================================================================
  // An opcode enabled in ORDER_MASK_REQ by a load while a Req with that
  // opcode and wait field Snp is queued behind a held Snp: the Req keeps the
  // effective wait it got at arrival and leaves with the Snp still held.
  task automatic mask_load_with_waiter();
    int ch;
    int s;
    int r;
    int r2;
    wait_quiet(8000, "before the mask load");
    fabric(16, 100);
    r_ctrl    = 32'd1;
    r_mask[0] = l_mask[0] & ~32'h0000_2000;
    reg_write(A_CTRL, r_ctrl);
    reg_write(A_MASK_REQ, r_mask[0]);
    do_load();
    ch = chan_of_queue(3, 0);
    fab_ready[SNP] = 0;
    fab_ready[REQ] = 0;
    s = send(SNP, ch, 0, 0, 0, POS_ALONE);
    wait_shown(SNP, s, 200, "Snp held for the mask load");
    for (int i = 0; i < 6; i++) begin
      void'(send(REQ, ch, 1, 0));
    end
    r = send(REQ, chan_of_queue(3, 1), 13, 1);
    wait_sent(200, "Req queued for the mask load");
    idle(20);
    r_mask[0] = r_mask[0] | 32'h0000_2000;
    reg_write(A_MASK_REQ, r_mask[0]);
    do_load();
    fab_ready[REQ] = 100;
    wait_accepted(r, 300, "Req masked at arrival, opcode enabled while queued");

    // a Req with that opcode after the load waits for the held Snp
    r2 = send(REQ, ch, 13, 1, 0, POS_ALONE);
    idle(120);
    if (m_state[r2] == ST_ACCEPTED) begin
      fail("Req with a newly enabled opcode leaves before the held Snp it waits for");
    end

    // clearing the opcode again leaves the queued waiter waiting
    r_mask[0] = r_mask[0] & ~32'h0000_2000;
    reg_write(A_MASK_REQ, r_mask[0]);
    do_load();
    idle(120);
    if (m_state[r2] == ST_ACCEPTED) begin
      fail("queued waiter leaves before its Snp after its opcode was masked");
    end
    fab_ready[SNP] = 100;
    wait_accepted(r2, 300, "waiter after its Snp");
    wait_quiet(2000, "mask load");
  endtask

  // A QMAP change loaded with messages queued is refused with ERROR bit 12,
  // the rest of the load applies, and order holds under the old map.
  task automatic qmap_load_with_traffic();
    int alt [CHANNELS];
    wait_quiet(8000, "before the refused QMAP");
    fabric(4, 0);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 3; i++) begin
        void'(send(c, urange(0, CHANNELS - 1), urange(0, 31), (c < 2) ? urange(0, 3) : 0));
      end
    end
    wait_sent(4000, "traffic before the refused QMAP");
    idle(20);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = (l_qmap[ch] + 1 + ch % 2) % queues;
      reg_write(A_QMAP + 12'(4 * ch), r_qmap[ch]);
    end
    r_mask[1] = l_mask[1] ^ 32'h0000_F000;
    reg_write(A_MASK_SNP, r_mask[1]);
    do_load();
    if (!exp_err[12]) begin
      fail("bench: QMAP load not seen as refused");
    end
    check_error_reg();
    random_traffic(300, 30, 10);
    fabric(8, 70);
    wait_sent(8000, "traffic after the refused QMAP");
    wait_quiet(8000, "traffic after the refused QMAP");
    alt = r_qmap;
    probe_config("after a QMAP refused under traffic", alt);
    reg_write(A_ERROR, 32'h0000_1000);
    exp_err[12] = 1'b0;
    r_qmap = l_qmap;
    r_mask = l_mask;
    write_config();
    check_error_reg();
  endtask

  task automatic test_traffic();
    fabric(4, 60);
    p_single_pct = 20;
    load_case("order_mix");
    wait_sent(30000, "order case");
    p_single_pct = 0;
    mask_load_with_waiter();
    qmap_load_with_traffic();
  endtask

  // ===========================================================================
  // Random traffic, configuration and fabric
  // ===========================================================================
  task automatic test_random();
    int used;
    used = urange(2, queues);
    random_config(used);
    configure();
    for (int c = 0; c < 4; c++) begin
      set_pool(c, urange(1, 12));
      fab_on[c]    = 1'b1;
      fab_limit[c] = -1;
      fab_ready[c] = urange(30, 100);
    end
    p_single_pct = urange(0, 40);
    random_traffic(2500, 35, 10);
    wait_sent(20000, "random traffic");

    // counter snapshots in mid-traffic lie between the counts before and after
    random_traffic(600, 35, 10);
    for (int i = 0; i < 12; i++) begin
      logic [31:0] v;
      int c;
      int low;
      int high;
      c = urange(0, 3);
      idle(urange(0, 40));
      if (i % 2 == 0) begin
        low = in_cnt[c] - 8;
        reg_read(A_IN + 12'(4 * c), v);
        high = in_cnt[c];
      end else begin
        low = out_cnt[c] - 2;
        reg_read(A_OUT + 12'(4 * c), v);
        high = out_cnt[c];
      end
      if (int'(v) < low || int'(v) > high) begin
        fail($sformatf("%s %s snapshot %0d outside %0d..%0d", class_name(c), (i % 2 == 0) ? "IN" : "OUT", v, low, high));
      end
    end

    // a load that changes nothing, in mid-traffic
    random_traffic(2500, 35, 10);
    idle(300);
    do_load();

    // even seeds also take an lclk reset and then an hclk reset in mid-traffic
    if (seed % 2 == 0) begin
      idle(urange(50, 600));
      lclk_reset(urange(1, 8), 1'b1);
      wait_load_done();
      idle(urange(50, 400));
      hclk_reset(urange(1, 4));
      r_ctrl    = 32'd1;
      r_qmap    = l_qmap;
      r_mask    = l_mask;
      r_credits = adv;
      write_config();
    end
    wait_sent(20000, "random traffic");
  endtask

  // ===========================================================================
  // R1 and R2: same-class pairs and full banks
  // ===========================================================================
  task automatic test_pairs();
    int qa;
    int qb;
    int ca;
    int cb;
    int s;
    int n0;
    int t0;
    int rate_before;
    int during;
    int after;
    configure();

    // bank-full pairs: queue B waits behind a Snp held at egress
    qa = 1;
    qb = 2;
    ca = chan_of_queue(qa, 0);
    cb = chan_of_queue(qb, 0);
    fabric(200, 100, 1'b0);
    fab_on[SNP]    = 1'b1;
    fab_ready[SNP] = 0;
    fab_on[REQ]    = 1'b1;
    fab_limit[REQ] = 0;
    s = send(SNP, cb, 0, 0, 0, POS_ALONE);
    wait_shown(SNP, s, 200, "bank fill");
    for (int i = 0; i < 256; i++) begin
      void'(send(REQ, ca, 4, 0));
      void'(send(REQ, cb, 5, 1));
    end
    wait_sent(2000, "bank fill");
    idle(50);
    fab_limit[REQ] = 128;
    idle(400);
    for (int i = 0; i < 200; i++) begin
      void'(send(REQ, cb, 6, 1));
      void'(send(REQ, ca, 7, 0));
    end
    idle(300);
    fab_limit[REQ] = 100;
    idle(300);
    for (int i = 0; i < 120; i++) begin
      void'(send(REQ, (i % 2 == 0) ? ca : cb, 8, (i % 2 == 0) ? 0 : 1, 0, POS_ALONE));
    end
    idle(400);
    fab_limit[REQ] = 50;
    idle(300);
    $display("tb: bank fill: partner holds %0d Req credits with %0d messages waiting", held[REQ], mq.size());
    fab_ready[SNP] = 100;
    fab_limit[REQ] = -1;
    wait_quiet(8000, "bank fill release");
    credits_home(1200);

    // Pairs that link both new entries behind tails in one bank, every flit
    // half, so that a next-pointer macro takes two links in a cycle while its
    // link queue is not empty.
    for (int round = 0; round < 2; round++) begin
      int chans [8];
      for (int i = 0; i < 8; i++) begin
        chans[i] = chan_of_queue(i, 0);
      end
      fab_ready[REQ] = (round == 0) ? 0 : 50;
      for (int i = 0; i < 40; i++) begin
        for (int k = 0; k < 4; k++) begin
          void'(send(REQ, chans[k], 1, 0, 0, (k == 0) ? POS_FIRST : POS_ANY));
          void'(send(REQ, chans[k + 4], 1, 0));
        end
        void'(send(REQ, chans[0], 2, 0));
        void'(send(REQ, chans[1], 2, 0));
        void'(send(REQ, chans[2], 2, 0));
        void'(send(REQ, chans[3], 2, 0));
      end
      wait_sent(3000, "link queue pattern");
      fab_ready[REQ] = 100;
      wait_quiet(3000, "link queue pattern");
    end

    // pair burst between single streams, with release measured around it
    fabric(128, 100);
    for (int i = 0; i < 400; i++) begin
      void'(send(REQ, i % CHANNELS, 1, 0, 0, POS_ALONE));
    end
    t0 = cyc;
    n0 = out_cnt[REQ];
    idle(300);
    rate_before = (out_cnt[REQ] - n0) * 1000 / (cyc - t0);
    wait_sent(2000, "single stream");
    for (int i = 0; i < 900; i++) begin
      void'(send(REQ, (i * 5) % CHANNELS, 2, 0));
    end
    t0 = cyc;
    n0 = out_cnt[REQ];
    wait_sent(4000, "pair burst");
    during = (out_cnt[REQ] - n0) * 1000 / (cyc - t0);
    for (int c = 0; c < 4; c++) begin
      meas_n[c] = 0;
    end
    meas_on = 1'b1;
    wait_quiet(4000, "pair burst drain");
    meas_on = 1'b0;
    after = (meas_n[REQ] > 1) ? (meas_n[REQ] - 1) * 1000 / (meas_last[REQ] - meas_first[REQ]) : 0;
    $display("tb: Req releases per kcycle: %0d before the burst, %0d during, %0d draining after (%0d messages)",
             rate_before, during, after, meas_n[REQ]);
    if (rate_before < 950) begin
      fail($sformatf("Req releases %0d per kcycle under a single stream of one per cycle", rate_before));
    end
    if (meas_n[REQ] > 32 && after < 950) begin
      fail($sformatf("Req drains its backlog at %0d per kcycle after the burst", after));
    end

    // refill reads against queued links
    for (int c = REQ; c <= RSP; c++) begin
      for (int shift = 0; shift < 9; shift++) begin
        refill_queued_link(c, shift);
        refill_near_row(c, shift);
      end
    end

    test_release_burst();
  endtask

  // ===========================================================================
  // Refill reads that meet queued links
  // ===========================================================================
  // Each case starts from an lclk reset, which clears the link queue pointers,
  // free maps and grant pointer, so that the rows and link queue slots below
  // are known. The block then holds no fabric credit, and the one credit given
  // goes to queue 0, the lowest queue with an eligible head.
  task automatic refill_restart(input int c);
    int t0;
    wait_quiet(4000, "before a refill case");
    fabric(0, 100, 1'b0);
    lclk_reset(4, 1'b0);
    wait_load_done();
    t0 = cyc;
    while (held[c] < 64 || held[DAT] < 4) begin
      @(posedge lclk);
      if (cyc - t0 > 400) begin
        fail("link credits not advertised after an lclk reset");
      end
    end
  endtask

  // A pair in one flit half puts slot 0 in bank 0 and slot 1 in bank 1, each at
  // the lowest free row, and returns the id of slot 1.
  function automatic int refill_pair(input int c, input int q0, input int q1, input int wait1 = 0);
    void'(send(c, chan_of_queue(q0, 0), 1, 0, 0, POS_FIRST));
    return send(c, chan_of_queue(q1, 1), 2, wait1);
  endfunction

  task automatic refill_credit(input int c, input int id, input int delay);
    int t0;
    t0 = cyc;
    while (m_state[id] != ST_ARRIVED) begin
      @(posedge lclk);
      if (cyc - t0 > 400) begin
        fail($sformatf("refill case: id %0d never sent", id));
      end
    end
    repeat (delay) @(posedge lclk);
    fab_pool[c]  = 1;
    fab_limit[c] = 1;
    fab_on[c]    = 1'b1;
  endtask

  // Queue 0 holds two messages in bank 0, and its third is linked while five
  // links wait for next-pointer macro 0, in link queue slot shift. Its head is
  // granted two cycles later, so the refill takes the successor word from the
  // link queue. The third message waits on a Dat line of queue 0, and a wrong
  // wait class in that word holds it for good.
  task automatic refill_queued_link(input int c, input int shift);
    int last;
    refill_restart(c);

    // queues 0 to 5 two deep in bank 0
    for (int q = 0; q < 6; q++) begin
      void'(refill_pair(c, q, 6));
      void'(refill_pair(c, q, 6));
    end
    void'(send(DAT, chan_of_queue(0, 2), 0, 0));
    wait_sent(400, "refill setup");
    idle(12);

    // five links waiting on macro 0, then one more per cycle
    for (int q = 1; q < 6; q++) begin
      void'(refill_pair(c, q, q));
    end
    for (int i = 0; i < shift; i++) begin
      void'(refill_pair(c, 5, 5));
    end
    last = refill_pair(c, 5, 0, 3);
    refill_credit(c, last, 2);
    idle(30);
    fabric(64, 100);
    wait_quiet(2000, "refill from a queued link");
  endtask

  // Queue 0's second message sits in bank 1 at row 5, with its successor's link
  // already in the macro. After its head is granted, the refill waits while
  // macro 1 writes queued links, and meanwhile the link queue holds the link of
  // queue 1's tail at row 1, in slot (shift + 5) mod 9. Rows 1 and 5 differ in
  // one bit only, so the lookup must compare the whole row.
  task automatic refill_near_row(input int c, input int shift);
    int last;
    refill_restart(c);

    // bank 1 rows 0 to 12: queue 1 at 0 and 1, queue 0 at 2, 5 and 6
    void'(refill_pair(c, 6, 1));
    void'(refill_pair(c, 6, 1));
    void'(refill_pair(c, 6, 0));
    void'(refill_pair(c, 6, 2));
    void'(refill_pair(c, 6, 2));
    void'(refill_pair(c, 6, 0));
    void'(refill_pair(c, 6, 0));
    for (int q = 3; q < 6; q++) begin
      void'(refill_pair(c, 6, q));
      void'(refill_pair(c, 6, q));
    end
    wait_sent(400, "refill setup");
    idle(12);

    // three links waiting on macro 1, one more per cycle, then queue 1's
    for (int q = 2; q < 5; q++) begin
      void'(refill_pair(c, q, 5));
    end
    for (int i = 0; i < shift; i++) begin
      void'(refill_pair(c, 5, 5));
    end
    last = refill_pair(c, 1, 5);
    refill_credit(c, last, 1);
    idle(30);
    fabric(64, 100);
    wait_quiet(2000, "refill beside a near row");
  endtask

  // ===========================================================================
  // Fences on the waiter's own queue
  // ===========================================================================
  localparam int WAIT_PAIRS     = 5;
  localparam int HEADER_EDGES   = 7;
  localparam int OWN_QUEUE      = 1;
  localparam int OTHER_QUEUE    = 2;
  localparam int WAIT_PAIR_TABLE [WAIT_PAIRS][2] = '{
    //  waiter  named
    '{  REQ,    SNP  },
    '{  REQ,    RSP  },
    '{  REQ,    DAT  },
    '{  SNP,    RSP  },
    '{  SNP,    DAT  }
  };

  function automatic string pair_text(input int wc, input int nc);
    return $sformatf("%s waiting on %s", class_name(wc), class_name(nc));
  endfunction

  function automatic int named_send(input int nc, input int q);
    return send(nc, chan_of_queue(q, 0), 0, 0, 0, (nc == DAT) ? POS_FIRST : POS_ALONE);
  endfunction

  function automatic int waiter_send(input int wc, input int nc);
    return send(wc, chan_of_queue(OWN_QUEUE, 0), release_opcode(wc), nc, 0, POS_ALONE);
  endfunction

  // named message of the waiter's queue, sent and transferred
  task automatic named_passed(input int nc, input string what);
    int id;
    wait_quiet(1000, what);
    fabric(16, 100);
    idle(20);
    id = named_send(nc, OWN_QUEUE);
    wait_accepted(id, 200, what);
    idle(20);
  endtask

  // Each waiter must be transferred HEADER_EDGES edges after its capture. A
  // waiter that stays in the block is given up after the release bound.
  task automatic waiters_on_time(input int ids [$], input string what);
    int  bound;
    bit  open;
    bound = release_bound(m_cls[ids[0]]);
    wait_sent(200, what);
    do begin
      @(posedge lclk);
      open = 1'b0;
      foreach (ids[k]) begin
        if (m_state[ids[k]] == ST_ARRIVED && cyc - m_arrive[ids[k]] <= bound) begin
          open = 1'b1;
        end
      end
    end while (open);

    foreach (ids[k]) begin
      int id;
      id = ids[k];
      if (m_state[id] != ST_ACCEPTED) begin
        fail($sformatf("%s: %s id %0d on queue %0d not transferred within %0d cycles of its capture",
                       what, class_name(m_cls[id]), id, m_queue[id], bound));
      end else begin
        $display("tb: %s: %s id %0d transferred %0d edges after its capture", what, class_name(m_cls[id]),
                 id, m_accept[id] - m_arrive[id]);
        if (m_accept[id] - m_arrive[id] != HEADER_EDGES) begin
          fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after its capture, not %0d",
                         what, class_name(m_cls[id]), id, m_queue[id], m_accept[id] - m_arrive[id],
                         HEADER_EDGES));
        end
      end
    end
  endtask

  // nothing of the waiter's queue left to wait for
  task automatic own_queue_empty(input int wc, input int nc);
    int    ids [$];
    string what;
    what = $sformatf("%s, %s of queue %0d transferred", pair_text(wc, nc), class_name(nc), OWN_QUEUE);
    named_passed(nc, what);

    ids.delete();
    ids.push_back(waiter_send(wc, nc));
    waiters_on_time(ids, {what, ", first waiter"});

    idle(20);
    ids.delete();
    ids.push_back(waiter_send(wc, nc));
    waiters_on_time(ids, {what, ", later waiter"});
  endtask

  // Another queue's named message is held at egress. With first set both
  // waiters follow the named arrival, otherwise an earlier waiter took it.
  task automatic other_queue_held(input int wc, input int nc, input int other, input bit first);
    int    held_id;
    int    ids [$];
    string what;
    what = $sformatf("%s, %s of queue %0d held at egress, %s", pair_text(wc, nc), class_name(nc), other,
                     first ? "first and later waiter" : "later waiter");
    named_passed(nc, what);
    if (!first) begin
      ids.push_back(waiter_send(wc, nc));
      wait_sent(200, what);
      idle(20);
      wait_accepted(ids[0], 200, what);
      ids.delete();
    end

    fab_ready[nc] = 0;
    held_id = named_send(nc, other);
    wait_shown(nc, held_id, 200, what);
    idle(20);

    ids.push_back(waiter_send(wc, nc));
    if (first) begin
      wait_sent(200, what);
      idle(20);
      ids.push_back(waiter_send(wc, nc));
    end
    waiters_on_time(ids, what);

    fab_ready[nc] = 100;
    wait_accepted(held_id, 200, what);
  endtask

  // The waiter's own named message is granted and held at egress, alone,
  // behind another queue's (order 1) or ahead of one (order 2).
  task automatic own_queue_held(input int wc, input int nc, input int order);
    int    own_id;
    int    other_id;
    int    waiter;
    string what;
    what = $sformatf("%s, %s of queue %0d held at egress%s", pair_text(wc, nc), class_name(nc), OWN_QUEUE,
                     (order == 1) ? $sformatf(" behind one of queue %0d", OTHER_QUEUE) :
                     (order == 2) ? $sformatf(" ahead of one of queue %0d", OTHER_QUEUE) : "");
    wait_quiet(1000, what);
    fabric(16, 100);
    idle(20);

    fab_ready[nc] = 0;
    other_id = -1;
    if (order == 1) begin
      other_id = named_send(nc, OTHER_QUEUE);
      wait_shown(nc, other_id, 200, what);
    end
    own_id = named_send(nc, OWN_QUEUE);
    if (order == 2) begin
      wait_shown(nc, own_id, 200, what);
      other_id = named_send(nc, OTHER_QUEUE);
    end
    wait_sent(200, what);
    idle(20);

    waiter = waiter_send(wc, nc);
    wait_sent(200, what);
    idle(60);
    if (m_state[waiter] == ST_ACCEPTED || out_busy[wc] && out_id[wc] == waiter) begin
      fail($sformatf("%s: %s id %0d reaches egress before %s id %0d is transferred", what, class_name(wc),
                     waiter, class_name(nc), own_id));
    end

    fab_ready[nc] = 100;
    wait_accepted(own_id, 200, what);
    wait_accepted(waiter, 200, what);
    if (other_id >= 0) begin
      wait_accepted(other_id, 200, what);
    end
  endtask

  task automatic own_queue_waits();
    for (int p = 0; p < WAIT_PAIRS; p++) begin
      int wc;
      int nc;
      wc = WAIT_PAIR_TABLE[p][0];
      nc = WAIT_PAIR_TABLE[p][1];
      own_queue_empty(wc, nc);
      other_queue_held(wc, nc, OTHER_QUEUE, 1'b1);
      other_queue_held(wc, nc, 0, 1'b1);
      other_queue_held(wc, nc, OTHER_QUEUE, 1'b0);
      for (int order = 0; order < 3; order++) begin
        own_queue_held(wc, nc, order);
      end
    end
    wait_quiet(1000, "own-queue waits");
  endtask

  // ===========================================================================
  // Waiters near the transfer of their named message
  // ===========================================================================
  localparam int WINDOW_FIRST = -5;
  localparam int WINDOW_LAST  = 3;
  localparam int WINDOW_HOLD  = 100;

  // Edge at which a waiter captured offset edges after M's transfer must be
  // transferred, counted from that transfer. M is held only up to its
  // acceptance, so a waiter captured at or after it asks for no mark. An
  // earlier waiter's mark rides on M up to offset -3 and finds M gone at I3
  // at -2 and -1, where it completes at once.
  function automatic int window_edge(input int offset);
    if (offset >= 0) begin
      return offset + HEADER_EDGES;
    end
    return (offset == -1) ? HEADER_EDGES + 1 : HEADER_EDGES;
  endfunction

  // Strings are chosen by if, because a choice between two literals pads the
  // shorter one with spaces.
  function automatic string window_text(input int offset);
    string unit;
    string side;
    if (offset == 0) begin
      return "at the edge of";
    end
    unit = "edges";
    if (offset == 1 || offset == -1) begin
      unit = "edge";
    end
    side = "after";
    if (offset < 0) begin
      side = "before";
    end
    return $sformatf("%0d %s %s", (offset < 0) ? -offset : offset, unit, side);
  endfunction

  // M of the waiter's queue and then N of another queue are granted and held
  // at egress. Ready rises for M's beats alone, so M is transferred at edge at
  // while N stays held, and the waiter is captured at at + offset.
  task automatic transfer_window(input int wc, input int nc, input int offset, output int transfer);
    int    own_id;
    int    other_id;
    int    waiter;
    int    at;
    string what;
    wait_quiet(1000, pair_text(wc, nc));
    fabric(16, 100);
    idle(20);

    fab_ready[nc] = 0;
    own_id = named_send(nc, OWN_QUEUE);
    wait_shown(nc, own_id, 200, pair_text(wc, nc));
    other_id = named_send(nc, OTHER_QUEUE);
    wait_sent(200, pair_text(wc, nc));
    idle(20);
    what = $sformatf("%s, capture %s the transfer of %s id %0d of queue %0d, %s id %0d of queue %0d held",
                     pair_text(wc, nc), window_text(offset), class_name(nc), own_id, OWN_QUEUE,
                     class_name(nc), other_id, OTHER_QUEUE);

    // M alone through egress, the waiter at its set edge
    at              = cyc + 20;
    ready_first[nc] = (nc == DAT) ? at - 1 : at;
    ready_last[nc]  = at;
    p_start         = at + offset;
    waiter          = waiter_send(wc, nc);
    while (cyc < at + ((offset > 0) ? offset : 0) + WINDOW_HOLD) begin
      @(posedge lclk);
    end
    p_start         = 0;
    ready_first[nc] = 0;
    ready_last[nc]  = 0;

    if (m_state[own_id] != ST_ACCEPTED || m_accept[own_id] != at) begin
      fail($sformatf("bench: %s: %s id %0d not transferred at the set edge %0d", what, class_name(nc), own_id,
                     at));
    end
    if (m_state[other_id] == ST_ACCEPTED) begin
      fail($sformatf("bench: %s: %s id %0d transferred at edge %0d, in the ready window of %s id %0d", what,
                     class_name(nc), other_id, m_accept[other_id], class_name(nc), own_id));
    end
    if (m_arrive[waiter] != at + offset) begin
      fail($sformatf("bench: %s: waiter captured at edge %0d, set for %0d", what, m_arrive[waiter], at + offset));
    end

    transfer = m_accept[waiter] - at;
    if (m_state[waiter] != ST_ACCEPTED) begin
      transfer = -1;
      fail($sformatf("%s: %s id %0d on queue %0d not transferred within %0d cycles", what, class_name(wc),
                     waiter, OWN_QUEUE, WINDOW_HOLD));
    end else if (offset >= 0 && transfer != window_edge(offset)) begin
      fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after its capture, not %0d", what,
                     class_name(wc), waiter, OWN_QUEUE, transfer - offset, HEADER_EDGES));
    end else if (offset < 0 && offset >= -2 && (transfer < HEADER_EDGES || transfer > HEADER_EDGES + 1)) begin
      fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after %s id %0d, not %0d or %0d", what,
                     class_name(wc), waiter, OWN_QUEUE, transfer, class_name(nc), own_id, HEADER_EDGES,
                     HEADER_EDGES + 1));
    end else if (offset < -2 && transfer != HEADER_EDGES) begin
      fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after %s id %0d, not %0d", what,
                     class_name(wc), waiter, OWN_QUEUE, transfer, class_name(nc), own_id, HEADER_EDGES));
    end else if (transfer != window_edge(offset)) begin
      fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after %s id %0d, not %0d with its mark done at I3",
                     what, class_name(wc), waiter, OWN_QUEUE, transfer, class_name(nc), own_id,
                     window_edge(offset)));
    end

    fab_ready[nc] = 100;
    wait_accepted(other_id, 200, what);
  endtask

  task automatic transfer_window_sweep();
    for (int p = 0; p < WAIT_PAIRS; p++) begin
      int    wc;
      int    nc;
      string row;
      wc  = WAIT_PAIR_TABLE[p][0];
      nc  = WAIT_PAIR_TABLE[p][1];
      row = "";
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        int transfer;
        transfer_window(wc, nc, offset, transfer);
        if (transfer < 0) begin
          row = {row, " -"};
        end else begin
          row = {row, $sformatf(" %0d", transfer)};
        end
      end
      $display("tb: transfer window, %s: transfer - a for e - a = %0d to %0d:%s", pair_text(wc, nc),
               WINDOW_FIRST, WINDOW_LAST, row);
    end
  endtask

  // A waiter and a named message in one flit half. Kind 0 puts a named
  // message of the waiter's queue in slot 0 and the waiter in slot 1, kind 1
  // the same with the named message on another queue, and kind 2 the waiter
  // in slot 0 and a named message of its queue in slot 1. With taken set a
  // lone waiter first takes the arrival that the earlier named message left.
  task automatic slot_order(input int wc, input int nc, input int kind, input bit taken);
    int    named;
    int    waiter;
    int    queue;
    string what;
    queue = (kind == 1) ? OTHER_QUEUE : OWN_QUEUE;
    if (kind == 2) begin
      what = $sformatf("%s, waiter in slot 0 and %s of queue %0d in slot 1", pair_text(wc, nc), class_name(nc),
                       queue);
    end else begin
      what = $sformatf("%s, %s of queue %0d in slot 0 and waiter of queue %0d in slot 1", pair_text(wc, nc),
                       class_name(nc), queue, OWN_QUEUE);
    end
    if (taken) begin
      what = {what, ", arrival taken by a waiter"};
    end else begin
      what = {what, ", arrival left by a transferred one"};
    end
    named_passed(nc, what);
    if (taken) begin
      waiter = waiter_send(wc, nc);
      wait_accepted(waiter, 200, what);
      idle(20);
    end

    // the pair of slots, named class held at egress
    fab_ready[nc] = 0;
    waiter = new_msg(wc, chan_of_queue(OWN_QUEUE, 0), release_opcode(wc), nc);
    named  = new_msg(nc, chan_of_queue(queue, 0), 0, 0);
    if (kind == 2 && nc == DAT) begin
      push_msg(named, 0, POS_ALONE, 1'b0, POS_ANY, 0, waiter, 3);
    end else if (kind == 2) begin
      push_msg(waiter, 0, POS_FIRST);
      push_msg(named);
    end else begin
      push_msg(named, 0, (nc == DAT) ? POS_ALONE : POS_FIRST, 1'b0, POS_FIRST);
      push_msg(waiter);
    end
    wait_sent(200, what);
    if (m_arrive[waiter] != m_arrive[named] || m_slot[waiter] != ((kind == 2) ? 0 : 1) ||
        m_slot[named] != ((kind == 2) ? 1 : 0)) begin
      fail($sformatf("bench: %s: waiter in slot %0d at edge %0d, %s in slot %0d at edge %0d", what,
                     m_slot[waiter], m_arrive[waiter], class_name(nc), m_slot[named], m_arrive[named]));
    end

    if (kind == 0) begin
      idle(60);
      if (m_state[waiter] == ST_ACCEPTED || out_busy[wc] && out_id[wc] == waiter) begin
        fail($sformatf("%s: %s id %0d reaches egress before %s id %0d is transferred", what, class_name(wc),
                       waiter, class_name(nc), named));
      end
      fab_ready[nc] = 100;
      wait_accepted(named, 200, what);
      wait_accepted(waiter, 200, what);
      $display("tb: %s: %s id %0d transferred %0d edges after %s id %0d", what, class_name(wc), waiter,
               m_accept[waiter] - m_accept[named], class_name(nc), named);
      if (m_accept[waiter] - m_accept[named] != HEADER_EDGES) begin
        fail($sformatf("%s: %s id %0d transferred %0d edges after %s id %0d, not %0d", what, class_name(wc),
                       waiter, m_accept[waiter] - m_accept[named], class_name(nc), named, HEADER_EDGES));
      end
      return;
    end

    while (cyc < m_arrive[waiter] + WINDOW_HOLD) begin
      @(posedge lclk);
    end
    if (m_state[waiter] != ST_ACCEPTED) begin
      fail($sformatf("%s: %s id %0d on queue %0d not transferred within %0d cycles while %s id %0d is held",
                     what, class_name(wc), waiter, OWN_QUEUE, WINDOW_HOLD, class_name(nc), named));
    end else begin
      $display("tb: %s: %s id %0d transferred %0d edges after its capture", what, class_name(wc), waiter,
               m_accept[waiter] - m_arrive[waiter]);
      if (m_accept[waiter] - m_arrive[waiter] != HEADER_EDGES) begin
        fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after its capture, not %0d", what,
                       class_name(wc), waiter, OWN_QUEUE, m_accept[waiter] - m_arrive[waiter], HEADER_EDGES));
      end
    end
    fab_ready[nc] = 100;
    wait_accepted(named, 200, what);
  endtask

  task automatic slot_order_waits();
    for (int p = 0; p < WAIT_PAIRS; p++) begin
      int wc;
      int nc;
      wc = WAIT_PAIR_TABLE[p][0];
      nc = WAIT_PAIR_TABLE[p][1];
      slot_order(wc, nc, 0, 1'b1);
      for (int kind = 1; kind < 3; kind++) begin
        slot_order(wc, nc, kind, 1'b0);
        slot_order(wc, nc, kind, 1'b1);
      end
    end
    wait_quiet(1000, "slot order");
  endtask

  // ===========================================================================
  // Named line open across the waiter
  // ===========================================================================
  // Chunks 0 to 2 of a line of the waiter's queue go alone in the given slot
  // of the three halves before the waiter, and chunk 3 alone in the half after
  // it. The line arrives after the waiter, so the waiter must not wait for it.
  // An earlier line M of the queue is transferred long before, or with lead
  // 0 to 2 it is held at egress and transferred lead edges before the
  // waiter's capture, so that the open line's chunks pass I1 and I2 while the
  // arrival that M left is still recorded.
  task automatic open_line_waiter(input int wc, input int slot, input int lead);
    int         line;
    int         waiter;
    int         own_id;
    int         at;
    int         first;
    logic [1:0] pos;
    string      what;
    what = $sformatf("%s, chunks 0 to 2 of a Dat line of queue %0d in slot %0d of the halves before the waiter",
                     pair_text(wc, DAT), OWN_QUEUE, slot);
    if (lead < 0) begin
      what = {what, ", earlier line transferred long before"};
      named_passed(DAT, what);
      fab_ready[DAT] = 0;
    end else begin
      wait_quiet(1000, what);
      fabric(16, 100);
      idle(20);
      fab_ready[DAT] = 0;
      own_id = named_send(DAT, OWN_QUEUE);
      wait_shown(DAT, own_id, 200, what);
      idle(20);
      what = $sformatf("%s, capture %s the transfer of Dat id %0d", what, window_text(lead), own_id);
    end

    // line around the waiter, M alone through egress
    pos    = (slot == 0) ? POS_ALONE : POS_SLOT1;
    waiter = new_msg(wc, chan_of_queue(OWN_QUEUE, 0), release_opcode(wc), DAT);
    line   = new_msg(DAT, chan_of_queue(OWN_QUEUE, 0), 0, 0);
    if (lead >= 0) begin
      at               = cyc + 20;
      ready_first[DAT] = at - lead - 1;
      ready_last[DAT]  = at - lead;
      p_start          = at - 3;
    end
    push_msg(line, 0, pos, 1'b0, POS_ALONE, 0, waiter, 3, pos);
    wait_sent(200, what);

    first = m_arrive[waiter] - 3;
    for (int k = 0; k < 3; k++) begin
      if (chunk_edge[line][k] != first + k || chunk_slot[line][k] != slot) begin
        fail($sformatf("bench: %s: chunk %0d in slot %0d at edge %0d, waiter at edge %0d", what, k,
                       chunk_slot[line][k], chunk_edge[line][k], m_arrive[waiter]));
      end
    end
    if (m_slot[waiter] != 0 || m_arrive[line] != m_arrive[waiter] + 1 || chunk_slot[line][3] != 0) begin
      fail($sformatf("bench: %s: waiter in slot %0d at edge %0d, chunk 3 in slot %0d at edge %0d", what,
                     m_slot[waiter], m_arrive[waiter], chunk_slot[line][3], m_arrive[line]));
    end

    while (cyc < m_arrive[waiter] + WINDOW_HOLD) begin
      @(posedge lclk);
    end
    if (lead >= 0) begin
      p_start          = 0;
      ready_first[DAT] = 0;
      ready_last[DAT]  = 0;
      if (m_arrive[waiter] != at || m_state[own_id] != ST_ACCEPTED || m_accept[own_id] != at - lead) begin
        fail($sformatf("bench: %s: waiter captured at edge %0d, Dat id %0d transferred at edge %0d, set for %0d and %0d",
                       what, m_arrive[waiter], own_id, m_accept[own_id], at, at - lead));
      end
    end
    if (m_state[waiter] != ST_ACCEPTED) begin
      fail($sformatf("%s: %s id %0d on queue %0d not transferred within %0d cycles while Dat id %0d is held",
                     what, class_name(wc), waiter, OWN_QUEUE, WINDOW_HOLD, line));
    end else begin
      $display("tb: %s: %s id %0d transferred %0d edges after its capture", what, class_name(wc), waiter,
               m_accept[waiter] - m_arrive[waiter]);
      if (m_accept[waiter] - m_arrive[waiter] != HEADER_EDGES) begin
        fail($sformatf("%s: %s id %0d on queue %0d transferred %0d edges after its capture, not %0d", what,
                       class_name(wc), waiter, OWN_QUEUE, m_accept[waiter] - m_arrive[waiter], HEADER_EDGES));
      end
    end
    fab_ready[DAT] = 100;
    wait_accepted(line, 200, what);
  endtask

  task automatic open_line_waiters();
    for (int slot = 0; slot < 2; slot++) begin
      for (int lead = -1; lead <= 2; lead++) begin
        open_line_waiter(REQ, slot, lead);
        open_line_waiter(SNP, slot, lead);
      end
    end
    wait_quiet(1000, "open line");
  endtask

  // ===========================================================================
  // R3, R4, R5: fences over queues, mark against grant, link against departure
  // ===========================================================================
  // mode 0: ready high; mode 1: ready at random; mode 2 and up: the egress
  // buffer is filled from another queue and freed mode - 2 cycles after the sends
  task automatic egress_hold(input int c, input int mode);
    fab_ready[c] = (mode == 1) ? 50 : 100;
    if (mode < 2) begin
      return;
    end
    fab_ready[c] = 0;
    for (int i = 0; i < 10; i++) begin
      void'(send(c, 5, 0, 0, 0, POS_ALONE));
    end
    wait_sent(200, "egress fill");
    idle(24);
  endtask

  task automatic egress_free(input int c, input int mode);
    if (mode >= 2) begin
      wait_sent(200, "sweep");
      idle(mode - 2);
    end
    fab_ready[c] = 100;
  endtask

  task automatic test_fence();
    configure();
    fabric(16, 100);

    // waiters on several queues of every pair, named classes held at egress
    for (int round = 0; round < 6; round++) begin
      int order [3];
      fab_ready[SNP] = 0;
      fab_ready[RSP] = 0;
      fab_ready[DAT] = 0;
      for (int i = 0; i < 60; i++) begin
        int c;
        int q;
        c = urange(0, 3);
        q = urange(0, 3);
        if (c == REQ) begin
          void'(send(REQ, chan_of_queue(q, 0), urange(0, 31), urange(0, 3)));
        end else if (c == SNP) begin
          void'(send(SNP, chan_of_queue(q, 1), urange(0, 31), urange(0, 3)));
        end else begin
          void'(send(c, chan_of_queue(q, 0), urange(0, 31), 0));
        end
      end
      wait_sent(2000, "fence fill");
      idle(60);
      order = (round % 3 == 0) ? '{SNP, RSP, DAT} : (round % 3 == 1) ? '{DAT, RSP, SNP} : '{RSP, SNP, DAT};
      for (int k = 0; k < 3; k++) begin
        fab_ready[order[k]] = 100;
        idle(40);
      end
      wait_quiet(3000, "waiters on several queues");
    end

    // A Req waiting on a Snp held at egress with Req ready high: the Snp is
    // granted before the Req arrives, or marked by an earlier waiter first.
    for (int variant = 0; variant < 4; variant++) begin
      for (int d = 0; d < 3; d++) begin
        int s;
        int r [2];
        int ch;
        wait_quiet(1000, "waiter on a held Snp");
        ch = chan_of_queue(variant + d, 0);
        fab_ready[SNP] = 0;
        fab_ready[REQ] = 100;
        if (variant == 3) begin
          spend_fabric_credits(SNP);
          fab_ready[SNP] = 0;
        end
        s = send(SNP, ch, 0, 0, 0, POS_ALONE);
        if (variant == 0 || variant == 1) begin
          wait_shown(SNP, s, 200, "held Snp");
          idle(d);
        end else begin
          wait_sent(100, "Snp before its waiter");
          idle(8 + d);
        end
        r[0] = send(REQ, chan_of_queue(variant + d, 1), 5, 1, 0, POS_ALONE);
        r[1] = -1;
        if (variant != 0) begin
          wait_sent(100, "first waiter");
          idle(6 + 3 * d);
          if (variant == 3) begin
            fab_on[SNP] = 1'b1;
            set_pool(SNP, 16);
            wait_shown(SNP, s, 200, "Snp granted after its waiter");
          end
          r[1] = send(REQ, ch, 6, 1, 0, POS_ALONE);
        end
        idle(150);
        for (int k = 0; k < 2; k++) begin
          if (r[k] >= 0 && (m_state[r[k]] == ST_ACCEPTED || out_busy[REQ] && out_id[REQ] == r[k])) begin
            fail($sformatf("Req id %0d reaches egress while the Snp id %0d it waits for is held (variant %0d)",
                           r[k], s, variant));
          end
        end
        fab_ready[SNP] = 100;
        fab_on[SNP]    = 1'b1;
        set_pool(SNP, 16);
        wait_accepted(s, 200, "held Snp");
        for (int k = 0; k < 2; k++) begin
          if (r[k] >= 0) begin
            wait_accepted(r[k], 200, "waiter after the Snp");
          end
        end
      end
    end
    set_pool(SNP, 16);

    // Rsp never waits, whatever its wait field names
    for (int wf = 1; wf < 4; wf++) begin
      int r;
      wait_quiet(500, "Rsp wait field");
      fab_ready[SNP] = 0;
      fab_ready[DAT] = 0;
      void'(send(SNP, 6, 0, 0, 0, POS_ALONE));
      void'(send(DAT, 6, 0, 0, 0, POS_FIRST));
      r = send(RSP, 6, 1, wf, 0, POS_ALONE);
      idle(60);
      if (m_state[r] != ST_ACCEPTED) begin
        fail($sformatf("Rsp with wait field %0d waits behind a held message", wf));
      end
      fab_ready[SNP] = 100;
      fab_ready[DAT] = 100;
    end

    // A waiter at every distance from a lone named message. From mode 2 on,
    // the named class's egress is held full and freed at a swept offset, which
    // moves its grant across the waiter's mark.
    for (int w = 0; w < 5; w++) begin
      int wc;
      int nc;
      wc = (w < 3) ? REQ : SNP;
      nc = (w == 0) ? SNP : (w == 1 || w == 3) ? RSP : DAT;
      for (int d = 0; d < 6; d++) begin
        for (int mode = 0; mode < 10; mode++) begin
          int m;
          wait_quiet(500, "mark against grant");
          egress_hold(nc, mode);
          void'(send(nc, 3, urange(0, 31), 0, 0, POS_ALONE));
          m = send(wc, 3, urange(0, 31), nc, d, POS_ALONE);
          egress_free(nc, mode);
          wait_accepted(m, 300, $sformatf("waiter %0d halves behind a lone %s, mode %0d", d, class_name(nc), mode));
        end
      end
    end

    // three messages on one queue in consecutive flit halves
    for (int c = 0; c < 4; c++) begin
      for (int g1 = 0; g1 < 3; g1++) begin
        for (int g2 = 0; g2 < 3; g2++) begin
          for (int mode = 0; mode < 10; mode++) begin
            int e;
            wait_quiet(500, "link against departure");
            egress_hold(c, mode);
            if (c == DAT) begin
              void'(send(c, 4, 0, 0, 0, POS_FIRST));
              void'(send(c, 4, 0, 0, g1, (g1 == 1) ? POS_SLOT1 : POS_ANY));
            end else begin
              void'(send(c, 4, 1, 0, 0, (g1 == 0) ? POS_FIRST : POS_ALONE));
              void'(send(c, 4, 2, 0, (g1 == 0) ? 0 : g1 - 1, (g1 == 0) ? POS_ANY : POS_ALONE));
            end
            e = send(c, 4, 3, 0, g2, POS_ALONE);
            egress_free(c, mode);
            wait_accepted(e, 300, $sformatf("%s queue of three, gaps %0d %0d, mode %0d", class_name(c), g1, g2, mode));
          end
        end
      end
    end

    own_queue_waits();
    transfer_window_sweep();
    slot_order_waits();
    open_line_waiters();
    fabric(16, 100);
  endtask

  // ===========================================================================
  // R7: hclk reset alone
  // ===========================================================================
  task automatic hreset_round(input int load_count);
    int used;
    int alt [CHANNELS];
    custom_config();
    r_credits = '{300, 200, 150, 90};
    r_ctrl    = 32'd1;
    write_config();
    for (int i = 0; i < load_count; i++) begin
      do_load();
    end
    fabric(8, 70);
    p_single_pct = 15;
    used = queues;
    random_traffic(900, 30, 10);
    idle(400);

    // hclk reset in mid-traffic, then an access in its first cycle
    hclk_reset(3);
    reg_check(A_ID, ID_VALUE, "ID in the first access after hresetn");
    reg_check(A_CTRL, 32'd0, "CTRL after hresetn");
    reg_check(A_CREDITS, 32'd512, "LINK_CREDITS0 after hresetn");
    reg_check(A_MASK_REQ, 32'hFFFF_FFFF, "ORDER_MASK_REQ after hresetn");
    reg_check(A_QMAP + 12'd4, 32'd1, "QMAP1 after hresetn");
    reg_check(A_ERROR, 32'd0, "ERROR after hresetn");
    wait_sent(20000, "traffic across hresetn");
    wait_quiet(20000, "traffic across hresetn");
    credits_home(1200);

    // lclk keeps what it had loaded
    default_map(alt);
    probe_config($sformatf("after hresetn, %0d loads", load_count), alt);
  endtask

  // the two sets of the load sweep share queues in patterns of their own
  function automatic void set_a_map(output int map [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      map[ch] = (ch / 2) % queues;
    end
  endfunction

  function automatic void set_b_map(output int map [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      map[ch] = (ch + ch / 8) % queues;
    end
  endfunction

  task automatic test_hreset();
    int a;
    int b;
    int c2;
    int d2;
    int alt [CHANNELS];
    string bad;
    configure();
    hreset_round(1);
    hreset_round(2);

    // An hclk reset at several points of a counter read or an error clear;
    // later reads must give the counts exactly.
    for (int k = 0; k < 12; k++) begin
      logic [31:0] v;
      bit err;
      random_traffic(40, 30, 10);
      wait_quiet(4000, "traffic before a cut access");
      fork
        ahb_xfer((k < 8) ? A_OUT + 12'(4 * (k % 4)) : A_ERROR, k >= 8, 32'hFFFF_FFFF, 3'd2, v, err);
        begin
          repeat (k % 8) @(posedge hclk);
          hclk_reset(2);
        end
      join
      custom_config();
      r_credits = '{300, 200, 150, 90};
      r_ctrl    = 32'd1;
      r_qmap    = l_qmap;
      r_mask    = l_mask;
      write_config();
      wait_load_done();
      check_counters();
      check_error_reg();
    end

    // hresetn swept across a LOAD: lclk ends with the whole old set (A) or the
    // whole new set (B), never a mix and never the reset defaults (D), which a
    // false load would bring. Four probes tell the sets apart: channels that
    // share a queue only in A, channels that share one only in B, opcode 0
    // (masked only in A) and opcode 4 (masked only in B).
    set_b_map(alt);
    a  = -1;
    c2 = -1;
    custom_config();
    set_a_map(r_qmap);
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (i != j && i % queues != j % queues) begin
          if (a < 0 && r_qmap[i] == r_qmap[j] && alt[i] != alt[j]) begin
            a = i;
            b = j;
          end
          if (c2 < 0 && alt[i] == alt[j] && r_qmap[i] != r_qmap[j]) begin
            c2 = i;
            d2 = j;
          end
        end
      end
    end
    if (a < 0 || c2 < 0) begin
      fail("bench: no channel pairs tell the two configurations apart");
    end
    bad = "";
    for (int k = 0; k < 12; k++) begin
      logic [31:0] v;
      bit err;
      bit seen [4];
      string set_name;
      wait_quiet(4000, "hresetn during a load");
      custom_config();
      set_a_map(r_qmap);
      r_ctrl = 32'd1;
      write_config();
      do_load();
      set_b_map(r_qmap);
      r_mask[0] = 32'hFFFF_FF0F;
      write_config();
      fork
        ahb_xfer(A_LOAD, 1'b1, 32'd1, 3'd2, v, err);
        begin
          repeat (k) @(posedge hclk);
          hclk_reset(2);
        end
      join
      wait_load_done();
      idle(600);
      observe_wait(a, b, 31, seen[0]);
      observe_wait(c2, d2, 31, seen[1]);
      observe_wait(0, 0, 0, seen[2]);
      observe_wait(0, 0, 4, seen[3]);
      if (seen[0] && !seen[1] && !seen[2] && seen[3]) begin
        set_name = "old";
      end else if (!seen[0] && seen[1] && seen[2] && !seen[3]) begin
        set_name = "new";
      end else if (!seen[0] && !seen[1] && seen[2] && seen[3]) begin
        set_name = "reset default";
      end else begin
        set_name = "mixed";
      end
      $display("tb: hresetn %0d hclk edges into a load: probes %0d%0d%0d%0d, the %s set in force", k, seen[0],
               seen[1], seen[2], seen[3], set_name);
      if (set_name != "old" && set_name != "new") begin
        bad = {bad, $sformatf(" %0d (%s, probes %0d%0d%0d%0d)", k, set_name, seen[0], seen[1], seen[2], seen[3])};
      end
      if (set_name == "old") begin
        custom_config();
        set_a_map(r_qmap);
      end else begin
        set_b_map(r_qmap);
        r_mask[0] = 32'hFFFF_FF0F;
        r_mask[1] = 32'hFFFF_FF0F;
      end
      l_qmap = r_qmap;
      l_mask = r_mask;
      r_ctrl = 32'd1;
      write_config();
      if (set_name == "old" || set_name == "new") begin
        random_traffic(100, 30, 10);
      end
    end
    if (bad != "") begin
      fail($sformatf("hresetn during a LOAD leaves neither the whole old nor the whole new configuration at hclk offsets%s",
                     bad));
    end

    // The sign-off allows twelve runs, so these cases extend this one.
    test_hreset_width();
    test_reset_short();
    test_hreset_cut();
  endtask

  // ===========================================================================
  // R7 and R8: lclk reset alone
  // ===========================================================================
  task automatic test_lreset();
    logic [31:0] v;
    bit err;
    int stored;
    int alt [CHANNELS];
    custom_config();
    r_credits = '{200, 150, 100, 60};
    configure();
    fabric(16, 70);
    p_single_pct = 15;

    // mid-traffic, with junk on every input during the reset
    random_traffic(1200, 30, 10);
    idle(600);
    lclk_reset(6, 1'b1);
    ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
    if (!err && v != 0) begin
      fail($sformatf("IN0 reads %0d in the first access after an lclk reset", v));
    end
    ahb_xfer(A_CTRL, 1'b0, '0, 3'd2, v, err);
    if (err || v != 32'd1) begin
      fail("CTRL access right after an lclk reset fails");
    end
    wait_load_done();
    wait_sent(20000, "traffic after lclk reset");
    wait_quiet(20000, "traffic after lclk reset");
    credits_home(1200);
    check_counters();
    default_map(alt);
    probe_config("after lclk reset", alt);

    // accesses that need lclk while it is in reset end with ERROR
    wait_quiet(8000, "traffic before a long lclk reset");
    lclk_reset_assert(1'b0);
    for (int i = 0; i < 20; i++) begin
      reg_read(A_STATUS, v);
      if (v[0]) begin
        break;
      end
    end
    if (!v[0]) begin
      fail("STATUS.lclk_reset stays low with lrst_n low");
    end
    reg_read(A_IN + 12'd4, v, 1'b1);
    reg_read(A_OUT + 12'd12, v, 1'b1);
    reg_write(A_LOAD, 32'd1, 1'b1);
    reg_write(A_ERROR, 32'hFFFF_FFFF, 1'b1);
    reg_check(A_CTRL, 32'd1, "CTRL with lclk in reset");
    lclk_reset_release();
    wait_load_done();
    credits_home(1200);
    check_counters();

    // a counter read and an error clear cut by an lclk reset at several offsets
    for (int k = 0; k < 40; k++) begin
      random_traffic(50, 30, 10);
      wait_quiet(8000, "traffic before a cut access");
      stored = in_cnt[REQ];
      fork
        begin
          if (k < 20) begin
            ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
            if (!err && v != stored) begin
              fail($sformatf("counter read cut by an lclk reset ends OKAY with %0d, %0d were stored", v, stored));
            end
            $display("tb: counter read cut by an lclk reset %0d lclk edges in ends %s", k, err ? "ERROR" : "OKAY");
          end else begin
            ahb_xfer(A_ERROR, 1'b1, 32'hFFFF_FFFF, 3'd2, v, err);
            $display("tb: error clear cut by an lclk reset %0d lclk edges in ends %s", k - 20, err ? "ERROR" : "OKAY");
          end
        end
        begin
          repeat (k % 20) @(posedge lclk);
          lclk_reset(8, 1'b0);
        end
      join
      wait_load_done();
      credits_home(1200);
    end

    // during a load
    random_traffic(200, 30, 10);
    wait_quiet(8000, "traffic before load");
    fork
      reg_write(A_LOAD, 32'd1);
      begin
        @(posedge hclk);
        @(posedge hclk);
        lclk_reset(5, 1'b0);
      end
    join
    wait_load_done();
    credits_home(1200);
    probe_config("after lclk reset during a load", alt);
    random_traffic(600, 30, 10);
    wait_sent(20000, "traffic after the last lclk reset");

    // The sign-off allows twelve runs, so these cases extend this one.
    test_cmd_pairs_lreset();
    test_reset_width();
  endtask

  // ===========================================================================
  // R9: fabric credits to idle classes
  // ===========================================================================
  // Fabric credits granted as early as the fabric may after lrst_n rises,
  // with the fabric starting before the block is ready or well after it.
  task automatic credits_after_reset(input int wake, input int n);
    int want [4];
    wait_quiet(4000, "before an lclk reset");
    credits_home(1500);
    fabric(0, 100, 1'b0);
    for (int c = 0; c < 4; c++) begin
      fab_size[c] = 0;
    end
    fab_wake_after = wake;
    lclk_reset_assert(1'b1);
    idle(5);
    lclk_reset_release();
    for (int c = 0; c < 4; c++) begin
      want[c]      = n + c;
      fab_pool[c]  = want[c];
      fab_limit[c] = want[c];
      fab_on[c]    = 1'b1;
    end
    wait_load_done();
    credits_home(1500);
    idle(40);
    for (int c = 0; c < 4; c++) begin
      if (fab_given[c] != want[c]) begin
        fail($sformatf("bench: fabric gave %0d %s credits, not %0d", fab_given[c], class_name(c), want[c]));
      end
      for (int k = 0; k < want[c] + 2; k++) begin
        void'(send(c, (k * 5 + c) % CHANNELS, 0, 0));
      end
    end
    wait_sent(2000, "credits after an lclk reset");
    idle(200);
    for (int c = 0; c < 4; c++) begin
      if (out_cnt[c] != want[c]) begin
        fail($sformatf("%s moved %0d messages on %0d fabric credits granted from the first cycle allowed after lrst_n (fabric start %0d edges after it)",
                       class_name(c), out_cnt[c], want[c], wake));
      end
    end
    $display("tb: fabric starting %0d edges after lrst_n: %0d %0d %0d %0d credits, none lost", wake, want[0],
             want[1], want[2], want[3]);
    fab_wake_after = 0;
    fabric(16, 100);
    wait_quiet(2000, "credits after an lclk reset");
  endtask

  task automatic test_idle_credit();
    int want [4];
    int ids [$];
    configure();
    fabric(0, 100, 1'b0);
    idle(300);

    // single credits spread over a long idle time
    want = '{3, 5, 4, 2};
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < want[c]; k++) begin
        fab_pool[c]  = 1;
        fab_on[c]    = 1'b1;
        fab_limit[c] = 1;
        idle(37 + 11 * c);
      end
      fab_on[c] = 1'b0;
    end
    idle(200);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < want[c] + 3; k++) begin
        void'(send(c, (k * 3 + c) % CHANNELS, 0, 0));
      end
    end
    wait_sent(2000, "idle credits");
    idle(300);
    for (int c = 0; c < 4; c++) begin
      if (out_cnt[c] != want[c]) begin
        fail($sformatf("%s moved %0d messages on %0d fabric credits given while idle", class_name(c),
                       out_cnt[c], want[c]));
      end
    end

    // one credit at each distance after a class falls idle
    for (int c = 0; c < 4; c++) begin
      fab_pool[c]  = 3;
      fab_on[c]    = 1'b1;
      fab_limit[c] = 3;
    end
    wait_quiet(2000, "idle credits");
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 14; d++) begin
        int id;
        fab_on[c]    = 1'b1;
        fab_pool[c]  = 1;
        fab_limit[c] = 1;
        id = send(c, d, 0, 0, 0, POS_ALONE);
        wait_accepted(id, 300, "credit before a message");
        idle(d);
        fab_pool[c]  = 1;
        fab_limit[c] = 1;
        idle(40 + d);
        id = send(c, d + 1, 0, 0, 0, POS_ALONE);
        wait_accepted(id, 300, $sformatf("%s credit given %0d cycles after the class fell idle", class_name(c), d));
      end
    end
    fabric(16, 100);

    // both orders of fabric and block release after lrst_n
    credits_after_reset(0, 3);
    credits_after_reset(30, 2);
    credits_after_reset(1, 5);
    credits_after_reset(8, 1);

    // The sign-off allows twelve runs, so these cases extend this one.
    test_cmd_pairs_lreset_phases();
    test_reset_width_phases();
  endtask

  // ===========================================================================
  // Registers and error reporting
  // ===========================================================================
  task automatic test_regs();
    logic [31:0] v;
    bit err;
    int extra;
    int ids [$];
    int alt [CHANNELS];

    // defaults
    reg_check(A_CTRL, 32'd0, "CTRL default");
    reg_check(A_ERROR, 32'd0, "ERROR default");
    reg_check(A_CREDITS + 12'd0, 32'd512, "LINK_CREDITS0 default");
    reg_check(A_CREDITS + 12'd4, 32'd512, "LINK_CREDITS1 default");
    reg_check(A_CREDITS + 12'd8, 32'd512, "LINK_CREDITS2 default");
    reg_check(A_CREDITS + 12'd12, 32'd256, "LINK_CREDITS3 default");
    reg_check(A_MASK_REQ, 32'hFFFF_FFFF, "ORDER_MASK_REQ default");
    reg_check(A_MASK_SNP, 32'hFFFF_FFFF, "ORDER_MASK_SNP default");
    reg_check(A_LOAD, 32'd0, "LOAD read");
    for (int c = 0; c < 4; c++) begin
      reg_check(A_IN + 12'(4 * c), 32'd0, "IN default");
      reg_check(A_OUT + 12'(4 * c), 32'd0, "OUT default");
    end

    // illegal accesses
    ahb_xfer(A_CTRL, 1'b0, '0, 3'd1, v, err);
    expect_error(err, "halfword read of CTRL");
    ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd0, v, err);
    expect_error(err, "byte write of CTRL");
    ahb_xfer(A_CTRL + 12'd2, 1'b0, '0, 3'd2, v, err);
    expect_error(err, "misaligned read");
    ahb_xfer(12'h030, 1'b0, '0, 3'd2, v, err);
    expect_error(err, "read of unmapped 030");
    ahb_xfer(12'h100, 1'b1, 32'd5, 3'd2, v, err);
    expect_error(err, "write of unmapped 100");
    ahb_xfer(12'hFFC, 1'b0, '0, 3'd2, v, err);
    expect_error(err, "read of unmapped FFC");
    reg_check(A_CTRL, 32'd0, "CTRL after a byte write");

    // read-only, clamps and wraps
    reg_write(A_ID, 32'h1234_5678);
    reg_check(A_ID, ID_VALUE, "ID after a write");
    reg_write(A_IN, 32'd77);
    reg_check(A_IN, 32'd0, "IN0 after a write");
    reg_write(A_CREDITS + 12'd4, 32'd1023);
    reg_check(A_CREDITS + 12'd4, 32'd512, "LINK_CREDITS1 above capacity");
    reg_write(A_CREDITS + 12'd12, 32'd300);
    reg_check(A_CREDITS + 12'd12, 32'd256, "LINK_CREDITS3 above capacity");
    reg_write(A_QMAP + 12'd20, queues + 3);
    reg_check(A_QMAP + 12'd20, 32'(3), "QMAP5 above the queue count");
    reg_write(A_MASK_SNP, 32'hA5A5_5A5A);
    reg_check(A_MASK_SNP, 32'hA5A5_5A5A, "ORDER_MASK_SNP");
    default_regs();
    write_config();

    // load busy
    r_ctrl = 32'd1;
    reg_write(A_CTRL, r_ctrl);
    credit_allowed = 1'b1;
    adv            = r_credits;
    adv_started    = 1'b1;
    reg_write(A_LOAD, 32'd1);
    reg_read(A_STATUS, v);
    if (v[1] !== 1'b1) begin
      fail("STATUS.load_busy low right after a LOAD write");
    end
    ahb_xfer(A_LOAD, 1'b1, 32'd1, 3'd2, v, err);
    reg_read(A_STATUS, v);
    if (!err && v[1] === 1'b1) begin
      fail("LOAD write accepted while a load is busy");
    end
    wait_load_done();
    l_enable = 1'b1;

    // overflow of Rsp and Dat with no fabric credit given yet
    fabric(200, 100, 1'b0);
    for (int i = 0; i < 512; i++) begin
      void'(send(RSP, i % CHANNELS, 0, 0));
    end
    for (int i = 0; i < 256; i++) begin
      void'(send(DAT, i % CHANNELS, 0, 0));
    end
    wait_sent(3000, "fill to capacity");
    idle(100);
    extra = new_msg(RSP, 3, 0, 0);
    push_msg(extra, 0, POS_FIRST, 1'b1);
    extra = new_msg(RSP, 5, 0, 0);
    push_msg(extra, 0, POS_ANY, 1'b1);
    extra = new_msg(DAT, 4, 0, 0);
    push_msg(extra, 0, POS_FIRST, 1'b1);
    wait_sent(100, "overflow slots");
    idle(50);
    exp_err[RSP] = 1'b1;
    exp_err[DAT] = 1'b1;
    check_error_reg();
    fab_on[RSP] = 1'b1;
    fab_on[DAT] = 1'b1;
    wait_quiet(5000, "overflowed classes");

    // framing: stray chunk, restarted line, skipped chunk
    begin
      int a;
      int b;
      a = new_msg(DAT, 9, 0, 0);
      m_state[a] = ST_DROPPED;
      push_raw(a, 1, 1'b0);
      a = new_msg(DAT, 10, 0, 0);
      m_state[a] = ST_DROPPED;
      push_raw(a, 0, 1'b1);
      push_raw(a, 1, 1'b0);
      b = send(DAT, 11, 0, 0);
      a = new_msg(DAT, 12, 0, 0);
      m_state[a] = ST_DROPPED;
      push_raw(a, 0, 1'b1);
      push_raw(a, 2, 1'b0);
      push_raw(a, 3, 1'b0);
      b = send(DAT, 13, 0, 0);
      a = new_msg(DAT, 14, 0, 0);
      m_state[a] = ST_DROPPED;
      push_raw(a, 0, 1'b1, POS_FIRST);
      b = send(DAT, 15, 0, 0);
      wait_quiet(2000, "framing errors");
    end
    exp_err[4 + DAT] = 1'b1;
    idle(20);
    check_error_reg();
    credits_home(1200);

    // fabric credit saturation on idle Snp
    fab_pool[SNP]  = 256;
    fab_on[SNP]    = 1'b1;
    fab_limit[SNP] = 256;
    idle(300);
    fab_adjust[SNP] = 1;
    exp_err[8 + SNP] = 1'b1;
    check_error_reg();
    for (int i = 0; i < 260; i++) begin
      void'(send(SNP, i % CHANNELS, 0, 0));
    end
    wait_sent(3000, "saturated Snp");
    idle(300);
    if (out_cnt[SNP] != 255) begin
      fail($sformatf("Snp moved %0d messages on a saturated count of 255", out_cnt[SNP]));
    end
    fab_pool[SNP]  = 5;
    fab_limit[SNP] = -1;
    wait_quiet(2000, "saturated Snp");

    // error bits clear by writing ones
    reg_write(A_ERROR, 32'h0000_0F0F);
    exp_err[3:0] = '0;
    exp_err[11:8] = '0;
    check_error_reg();

    // QMAP refused while a message is held
    fabric(16, 100);
    fab_ready[SNP] = 0;
    ids.push_back(send(SNP, 0, 0, 0, 0, POS_ALONE));
    wait_shown(SNP, ids[0], 200, "QMAP refusal");
    r_qmap[0] = (r_qmap[0] + 1) % queues;
    r_mask[0] = 32'hFFFF_FF00;
    reg_write(A_QMAP, r_qmap[0]);
    reg_write(A_MASK_REQ, r_mask[0]);
    do_load();
    check_error_reg();
    fab_ready[SNP] = 100;
    wait_quiet(1000, "QMAP refusal");
    probe_config("after a refused QMAP", r_qmap);
    alt = l_qmap;
    do_load();
    probe_config("after an applied QMAP", alt);
    reg_write(A_ERROR, 32'h0000_1000);
    exp_err[12] = 1'b0;
    check_error_reg();

    // back-to-back transfers, an ERROR and a waiting counter read among them
    pp_count = 0;
    pipe_op(A_QMAP + 12'd12, 1'b1, 32'd2);
    pipe_op(A_QMAP + 12'd12, 1'b0, '0);
    pipe_op(A_ID, 1'b0, '0);
    pipe_op(12'h034, 1'b0, '0);
    pipe_op(A_MASK_SNP, 1'b0, '0);
    pipe_op(A_OUT + 12'd8, 1'b0, '0);
    pipe_op(A_CTRL, 1'b0, '0);
    pipe_op(A_QMAP + 12'd12, 1'b1, l_qmap[3]);
    pipe_run();
    if (pp_err[0] || pp_err[1] || pp_rdata[1] != 32'd2) begin
      fail($sformatf("back-to-back write then read of QMAP3 reads %0d", pp_rdata[1]));
    end
    if (pp_err[2] || pp_rdata[2] != ID_VALUE) begin
      fail("back-to-back read of ID");
    end
    if (!pp_err[3]) begin
      fail("back-to-back read of unmapped 034 ends OKAY");
    end
    if (pp_err[4] || pp_rdata[4] != r_mask[1]) begin
      fail("back-to-back read of ORDER_MASK_SNP after an ERROR");
    end
    if (pp_err[5] || pp_rdata[5] != out_cnt[RSP]) begin
      fail($sformatf("back-to-back read of OUT2 reads %0d, %0d accepted", pp_rdata[5], out_cnt[RSP]));
    end
    if (pp_err[6] || pp_rdata[6] != r_ctrl) begin
      fail("back-to-back read of CTRL after a counter read");
    end
    reg_check(A_QMAP + 12'd12, l_qmap[3], "QMAP3 after back-to-back writes");

    // a transfer without hsel is ignored
    @(negedge hclk);
    hsel   = 1'b0;
    haddr  = A_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    reg_check(A_CTRL, r_ctrl, "CTRL after a write without hsel");

    // hclk reset alone, then the first access
    hclk_reset(2);
    reg_check(A_ID, ID_VALUE, "ID in the first access after hresetn");
    reg_check(A_QMAP, 32'd0, "QMAP0 after hresetn");
    r_ctrl = 32'd1;
    reg_write(A_CTRL, r_ctrl);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      r_qmap[ch] = l_qmap[ch];
      reg_write(A_QMAP + 12'(4 * ch), r_qmap[ch]);
    end
    r_mask = l_mask;
    reg_write(A_MASK_REQ, r_mask[0]);
    reg_write(A_MASK_SNP, r_mask[1]);
    random_traffic(300, 30, 10);
    wait_sent(5000, "traffic after hresetn");

    // The sign-off allows twelve runs, so these cases extend this one.
    test_load_clear();
    test_cmd_pairs();
    test_cmd_pairs_phases();
    test_reset_access();
    test_credit_clamp();
  endtask

  // ===========================================================================
  // Capacity, refills of queued links and loads seen at the ports
  // ===========================================================================
  // every class filled to capacity with every credit, then drained
  task automatic fill_and_drain(input int round);
    for (int c = 0; c < 4; c++) begin
      spend_fabric_credits(c);
    end
    fabric(0, 100, 1'b0);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < CAPACITY[c]; i++) begin
        void'(send(c, (i * (2 * round + 3) + c) % CHANNELS, urange(0, 31), 0, 0,
                   chance(30) ? POS_ALONE : POS_ANY));
      end
    end
    wait_sent(8000, "fill to capacity");
    idle(60);
    for (int c = 0; c < 4; c++) begin
      if (held[c] != 0) begin
        fail($sformatf("partner holds %0d %s credits with every credit spent", held[c], class_name(c)));
      end
      if (in_cnt[c] - out_cnt[c] != CAPACITY[c]) begin
        fail($sformatf("%s holds %0d messages, not its capacity %0d", class_name(c), in_cnt[c] - out_cnt[c],
                       CAPACITY[c]));
      end
    end
    check_error_reg();
    check_counters();
    fabric(32, (round == 0) ? 100 : 60);
    wait_quiet(20000, "drain from capacity");
    credits_home(1500);
    $display("tb: round %0d of the fill to capacity drained", round);
  endtask

  // Dat full with one line open: a stray chunk abandons the open line while a
  // fabric credit frees another line, at swept offsets, so that two entries
  // are freed on one edge of a full buffer. The sweep starts with the stray
  // chunk late, so that the open line keeps taking the top entry.
  task automatic dat_full_sweep();
    int open_id;
    spend_fabric_credits(DAT);
    fabric(0, 100, 1'b0);
    for (int i = 0; i < CAPACITY[DAT] - 1; i++) begin
      void'(send(DAT, (i * 5) % CHANNELS, 0, 0));
    end
    open_id = new_msg(DAT, 7, 0, 0);
    m_state[open_id] = ST_DROPPED;
    push_raw(open_id, 0, 1'b1);
    wait_sent(3000, "Dat fill with an open line");
    idle(40);
    for (int d = 17; d >= -8; d--) begin
      if (held[DAT] != 0) begin
        fail($sformatf("partner holds %0d Dat credits with the buffer full", held[DAT]));
      end
      if (d < 0) begin
        push_raw(open_id, 2, 1'b0);
        push_raw(open_id, 3, 1'b0);
        idle(-d);
      end
      fab_on[DAT]    = 1'b1;
      fab_pool[DAT]  = 1;
      fab_limit[DAT] = 1;
      if (d >= 0) begin
        idle(d);
        push_raw(open_id, 2, 1'b0);
        push_raw(open_id, 3, 1'b0);
      end
      wait_sent(100, "stray chunks");
      idle(60);
      exp_err[4 + DAT] = 1'b1;

      // Both freed entries are back before the refill, so the line takes the
      // lower one and the open line the top entry again.
      if (held[DAT] != 2) begin
        fail($sformatf("partner holds %0d Dat credits after a line left and an open line was abandoned",
                       held[DAT]));
      end
      void'(send(DAT, (d + 40) % CHANNELS, 0, 0));
      open_id = new_msg(DAT, 7, 0, 0);
      m_state[open_id] = ST_DROPPED;
      push_raw(open_id, 0, 1'b1);
      wait_sent(400, "Dat refill with an open line");
      idle(40);
    end
    push_raw(open_id, 2, 1'b0);
    push_raw(open_id, 3, 1'b0);
    wait_sent(100, "stray chunks");
    check_error_reg();
    reg_write(A_ERROR, 32'h0000_0080);
    exp_err[4 + DAT] = 1'b0;
    fabric(32, 100);
    wait_quiet(8000, "Dat sweep drain");
    credits_home(1500);
  endtask

  // Pairs of one class that link two new entries behind tails in one bank,
  // mixed with singles and gaps so that releases and their refill reads run
  // while links wait in the link queue. Waiters on Dat and Rsp ride along.
  task automatic link_stress(input int c, input int n, input int pair_pct, input int used);
    fab_ready[c] = 60;
    for (int i = 0; i < n; i++) begin
      int r;
      int wf;
      r  = urange(0, 99);
      wf = (c == REQ) ? urange(0, 3) : (c == SNP) ? (chance(50) ? urange(2, 3) : 0) : 0;
      if (r < pair_pct) begin
        void'(send(c, chan_of_queue(urange(0, used - 1), i), urange(0, 31), wf, 0, POS_FIRST));
        void'(send(c, chan_of_queue(urange(0, used - 1), i + 1), urange(0, 31), 0));
      end else if (r < pair_pct + 20) begin
        void'(send(c, chan_of_queue(urange(0, used - 1), i), urange(0, 31), wf, 0, POS_ALONE));
      end else if (r < pair_pct + 30) begin
        void'(send(c, chan_of_queue(urange(0, used - 1), i), urange(0, 31), 0, 1, POS_ALONE));
      end else begin
        void'(send(chance(50) ? DAT : RSP, chan_of_queue(urange(0, used - 1), i), 0, 0, 0, POS_ALONE));
      end
      if (i % 64 == 63) begin
        wait_sent(4000, "link queue stress");
        fab_ready[c]   = (i % 128 == 63) ? urange(30, 90) : 100;
        fab_ready[DAT] = urange(40, 100);
        fab_ready[RSP] = urange(40, 100);
      end
    end
    wait_sent(6000, "link queue stress");
    fabric(32, 100);
    wait_quiet(8000, "link queue stress");
  endtask

  // Snps that wait on Dat behind heads that leave at once, with Dat held in
  // stretches and Rsp flowing. Snp-on-Rsp counts are first run far ahead of
  // the Snp-on-Dat ones, so a waiter that lost its Dat wait would leave early.
  task automatic snp_dat_waiters(input int n);
    fabric(64, 100);
    for (int i = 0; i < 40 * queues; i++) begin
      void'(send(RSP, chan_of_queue(i % queues, i), 0, 0, 0, POS_FIRST));
      void'(send(SNP, chan_of_queue(i % queues, i + 1), urange(0, 31), 2));
    end
    wait_sent(6000, "Snp-on-Rsp fences");
    for (int i = 0; i < n; i++) begin
      int q0;
      int q1;
      if (i % 48 == 0) begin
        wait_sent(4000, "Snp waiters on Dat");
        fab_ready[DAT] = (i % 96 == 0) ? 0 : 100;
        fab_ready[SNP] = urange(50, 100);
      end
      q0 = urange(0, queues - 1);
      q1 = urange(0, queues - 1);
      if (chance(30)) begin
        void'(send(DAT, chan_of_queue(q1, i), 0, 0));
      end
      void'(send(SNP, chan_of_queue(q0, i), urange(0, 31), 0, 0, POS_FIRST));
      void'(send(SNP, chan_of_queue(q1, i), urange(0, 31), 3));
      if (chance(30)) begin
        void'(send(RSP, chan_of_queue(q0, i), 0, 0, 0, POS_FIRST));
        void'(send(SNP, chan_of_queue(q0, i + 1), urange(0, 31), 2));
      end
    end
    wait_sent(8000, "Snp waiters on Dat");
    fabric(32, 100);
    wait_quiet(8000, "Snp waiters on Dat");
  endtask

  // Lines into every queue with ready at random, so that queues grow and
  // refill reads meet the link writes of lines closing behind longer queues
  task automatic dat_stress(input int n, input int ready_pct);
    fabric(64, 100);
    fab_ready[DAT] = ready_pct;
    for (int i = 0; i < n; i++) begin
      void'(send(DAT, chan_of_queue(urange(0, queues - 1), i), 0, 0, 0, chance(20) ? POS_SLOT1 : POS_ANY));
    end
    wait_sent(8000, "Dat stress");
    fab_ready[DAT] = 100;
    wait_quiet(4000, "Dat stress");
  endtask

  // Messages of every class into one queue at a time, in consecutive halves
  task automatic one_queue_bursts();
    fabric(32, 100);
    for (int c = 0; c < 4; c++) begin
      for (int q = 0; q < queues; q++) begin
        for (int mode = 0; mode < 3; mode++) begin
          wait_quiet(1000, "one-queue burst");
          fab_ready[c] = (mode == 0) ? 100 : (mode == 1) ? 50 : 0;
          for (int i = 0; i < 6; i++) begin
            void'(send(c, chan_of_queue(q, i), i, 0, 0, (c == DAT || i % 2 == 0) ? POS_ANY : POS_ALONE));
          end
          wait_sent(400, "one-queue burst");
          if (mode == 2) begin
            idle(12);
          end
          fab_ready[c] = 100;
        end
      end
    end
    wait_quiet(1000, "one-queue burst");
  endtask

  // A register written while its load is still busy must not reach lclk:
  // the load carries the values of the LOAD write.
  task automatic load_then_write(input bit enable_loaded);
    int base [4];
    wait_quiet(4000, "load then write");
    credits_home(1500);
    r_ctrl    = {31'd0, enable_loaded};
    r_mask[0] = 32'hFFFF_FDFF;
    reg_write(A_CTRL, r_ctrl);
    reg_write(A_MASK_REQ, r_mask[0]);
    pp_count = 0;
    pipe_op(A_LOAD, 1'b1, 32'd1);
    pipe_op(A_CTRL, 1'b1, {31'd0, !enable_loaded});
    pipe_op(A_MASK_REQ, 1'b1, 32'hFFFF_FFFF);
    pipe_op(A_STATUS, 1'b0, '0);
    credit_allowed = 1'b0;
    pipe_run();
    if (pp_err[0] || pp_err[1] || pp_err[2]) begin
      fail("LOAD and register writes behind it end with ERROR");
    end
    if (pp_rdata[3][1] !== 1'b1) begin
      fail("STATUS.load_busy low right after a LOAD write");
    end
    wait_load_done();
    l_enable       = enable_loaded;
    l_mask[0]      = r_mask[0];
    credit_allowed = enable_loaded;
    r_ctrl         = {31'd0, !enable_loaded};
    r_mask[0]      = 32'hFFFF_FFFF;

    // opcode 9 is masked by the loaded value only
    probe_wait(chan_of_queue(2, 0), chan_of_queue(2, 1), 9, "mask written behind a LOAD");

    // with the loaded enable low no credit returns, with it high all do
    fabric(16, 100);
    for (int c = 0; c < 4; c++) begin
      base[c] = held[c];
    end
    for (int i = 0; i < 40; i++) begin
      void'(send(i % 4, i % CHANNELS, 0, 0));
    end
    wait_quiet(4000, "traffic after a load");
    idle(300);
    if (enable_loaded) begin
      credits_home(1500);
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (held[c] != base[c] - 10) begin
          fail($sformatf("partner holds %0d %s credits after spending 10 of %0d with the loaded enable low",
                         held[c], class_name(c), base[c]));
        end
      end
      r_ctrl = 32'd1;
      reg_write(A_CTRL, r_ctrl);
      do_load();
      wait_quiet(8000, "traffic after enable returns");
      credits_home(1500);
    end
  endtask

  task automatic test_capacity();
    configure();
    fill_and_drain(0);
    dat_full_sweep();
    fill_and_drain(1);
    one_queue_bursts();
    dat_stress(500, 60);
    dat_stress(500, 85);
    snp_dat_waiters(1500);
    for (int round = 0; round < 3; round++) begin
      link_stress(REQ, 1000, 70, (round == 0) ? queues : 6 - 2 * round);
      link_stress(SNP, 1000, 70, (round == 0) ? queues : 6 - 2 * round);
      link_stress(RSP, 500, 70, 4);
    end
    load_then_write(1'b1);
    load_then_write(1'b0);
    r_ctrl = 32'd1;
    reg_write(A_CTRL, r_ctrl);
    do_load();
  endtask

  // ===========================================================================
  // Latency and link rate under same-class pairs
  // ===========================================================================
  // A probe into an empty queue while flit halves carry two messages of one
  // class for other queues in every cycle.
  task automatic pair_probe(input int pair_cls, input int probe_cls, input int pairs, input int probe_at,
                            output int lat);
    int id;
    wait_quiet(8000, "before a pair burst");
    credits_home(1500);
    idle(20);
    id = -1;
    for (int i = 0; i < pairs; i++) begin
      if (i == probe_at) begin
        id = new_msg(probe_cls, chan_of_queue(0, i), 1, 0);
        m_probe[id] = 1'b1;
        push_msg(id, 0, POS_FIRST);
        void'(send(pair_cls, chan_of_queue(1 + i % (queues - 1), i), 2, 0));
      end
      void'(send(pair_cls, chan_of_queue(1 + (2 * i) % (queues - 1), i), 3, 0, 0, POS_FIRST));
      void'(send(pair_cls, chan_of_queue(1 + (2 * i + 1) % (queues - 1), i), 3, 0));
    end
    wait_accepted(id, 4000, "probe in a pair burst");
    lat = cyc - m_arrive[id];
    $display("tb: %s id %0d into an empty queue amid %s pairs: captured at lclk edge %0d, accepted at %0d, latency %0d cycles",
             class_name(probe_cls), id, class_name(pair_cls), m_arrive[id], cyc, lat);
    wait_quiet(8000, "pair burst");
  endtask

  // A probe into an empty queue that loses its first grant to the other
  // message of its flit half, a queue above it in the round robin. One more
  // header of the class follows alone into the probe's bank, then the link
  // carries none of the class, so the probe's bank holds one buffered write
  // when the probe is weighed again. The follower is linked behind the probe
  // in queue 0, or with young_follower set it goes alone into queue 1, which
  // is empty. It is then a young head in the cycle in which the probe is
  // weighed again, so that the probe is offered there only because its bank
  // is open, and the recorded probe is granted ahead of the follower.
  task automatic ring_probe(input int c, input bit young_follower, output int lat);
    int id;
    int follower;
    wait_quiet(8000, "before a ring probe");
    credits_home(1500);
    idle(20);

    // last grant on queue 0
    id = send(c, chan_of_queue(0, 0), 1, 0, 0, POS_ALONE);
    wait_accepted(id, 100, "ring probe lead");
    idle(20);

    // probe and rival in one half, follower alone in the next
    id = new_msg(c, chan_of_queue(0, 1), 1, 0);
    m_probe[id] = 1'b1;
    push_msg(id, 0, POS_FIRST);
    void'(send(c, chan_of_queue(queues - 1, 0), 1, 0));
    if (young_follower) begin
      follower = send(c, chan_of_queue(1, 0), 1, 0, 0, POS_ALONE);
    end else begin
      follower = send(c, chan_of_queue(0, 2), 1, 0, 0, POS_ALONE);
    end
    wait_accepted(id, 100, "ring probe");
    lat = cyc - m_arrive[id];
    if (young_follower) begin
      wait_accepted(follower, 100, "ring probe follower");
      $display("tb: %s id %0d into an empty queue behind one rival, with a follower into another empty queue: captured at lclk edge %0d, accepted at %0d, latency %0d cycles, follower captured at %0d, accepted at %0d",
               class_name(c), id, m_arrive[id], m_accept[id], lat, m_arrive[follower], m_accept[follower]);
    end else begin
      $display("tb: %s id %0d into an empty queue behind one rival and one follower: captured at lclk edge %0d, accepted at %0d, latency %0d cycles",
               class_name(c), id, m_arrive[id], cyc, lat);
    end
    wait_quiet(400, "ring probe");
  endtask

  // A probe into an empty queue while every other queue of its class holds a
  // backlog that the fabric takes with ready high. The backlog is written
  // with ready low, so the block holds fabric credits when ready rises, and
  // the probe follows after a delay that moves the round robin.
  localparam int BACKLOG_HEADERS = 16;
  localparam int BACKLOG_LINES   = 8;
  localparam int BACKLOG_PROBES  = 16;

  task automatic backlog_probe(input int c, input int probe_queue, input int delay, output int lat);
    int id;
    int depth;
    int fewest;
    wait_quiet(8000, "before a backlog");
    credits_home(1500);
    idle(20);

    // backlog with ready low
    depth = (c == DAT) ? BACKLOG_LINES : BACKLOG_HEADERS;
    fab_ready[c] = 0;
    for (int k = 0; k < depth; k++) begin
      for (int q = 0; q < queues; q++) begin
        if (q != probe_queue) begin
          void'(send(c, chan_of_queue(q, k), 5, 0));
        end
      end
    end
    wait_sent(2000, "backlog fill");
    idle(20);

    // ready rises, then the probe
    fab_ready[c] = 100;
    idle(delay);
    id = new_msg(c, chan_of_queue(probe_queue, 0), 1, 0);
    m_probe[id] = 1'b1;
    if (c == DAT) begin
      push_msg(id, 0, POS_FIRST);
    end else begin
      push_msg(id, 0, POS_ALONE);
    end
    wait_accepted(id, 400, "probe behind a backlog");
    lat = cyc - m_arrive[id];

    // every backlog queue must still hold messages, or the probe met no backlog
    fewest = depth;
    for (int q = 0; q < queues; q++) begin
      if (q != probe_queue && q_size(c, q) < fewest) begin
        fewest = q_size(c, q);
      end
    end
    if (fewest == 0) begin
      fail($sformatf("%s backlog empty before the probe on queue %0d left", class_name(c), probe_queue));
    end
    $display("tb: %s id %0d into queue %0d behind a backlog, %0d cycles after ready: captured at lclk edge %0d, accepted at %0d, latency %0d cycles, fewest left %0d",
             class_name(c), id, probe_queue, delay, m_arrive[id], cyc, lat, fewest);
    wait_quiet(8000, "backlog");
  endtask

  task automatic test_contention();
    int lat [3];
    int worst;
    int halves;
    int start;
    int backlog_min [4];
    int backlog_max [4];
    int backlog_worst;
    r_credits = CAPACITY;
    configure();
    fabric(128, 100);

    // latency with pairs of the probe's class and of another class
    pair_probe(REQ, REQ, 200, 40, lat[0]);
    pair_probe(SNP, SNP, 200, 40, lat[1]);
    pair_probe(SNP, REQ, 200, 40, lat[2]);
    for (int c = 0; c < 3; c++) begin
      int ring_lat;
      ring_probe(c, 1'b0, ring_lat);
      if (ring_lat > LATENCY_LIMIT) begin
        fail($sformatf("%s latency %0d cycles into an empty queue behind one rival, above %0d",
                       class_name(c), ring_lat, LATENCY_LIMIT));
      end
    end
    for (int c = 0; c < 3; c++) begin
      int ring_lat;
      ring_probe(c, 1'b1, ring_lat);
      if (ring_lat > LATENCY_LIMIT) begin
        fail($sformatf("%s latency %0d cycles into an empty queue behind one rival, with a young follower in another queue, above %0d",
                       class_name(c), ring_lat, LATENCY_LIMIT));
      end
    end
    worst = 0;
    for (int i = 0; i < 3; i++) begin
      if (lat[i] > worst) begin
        worst = lat[i];
      end
    end

    // halves alternating two Reqs and two Snps over every queue
    wait_quiet(8000, "before alternating pairs");
    credits_home(1500);
    for (int i = 0; i < 2400; i++) begin
      int c;
      c = (i % 2 == 0) ? REQ : SNP;
      void'(send(c, chan_of_queue((3 * i) % queues, i), 4, 0, 0, POS_FIRST));
      void'(send(c, chan_of_queue((3 * i + 1) % queues, i), 4, 0));
    end
    idle(200);
    start  = halves_sent;
    idle(2000);
    halves = (halves_sent - start) / 2;
    $display("tb: alternating Req and Snp pairs: %0d flit halves in 2000 cycles", halves_sent - start);
    wait_quiet(20000, "alternating pairs");

    // latency behind a backlog in every other queue of the class, for information
    backlog_worst = 0;
    for (int c = 0; c < 4; c++) begin
      int sum;
      backlog_min[c] = 1000;
      backlog_max[c] = 0;
      sum = 0;
      for (int i = 0; i < BACKLOG_PROBES; i++) begin
        int probe_latency;
        backlog_probe(c, i % queues, 20 + 3 * i, probe_latency);
        sum += probe_latency;
        if (probe_latency < backlog_min[c]) begin
          backlog_min[c] = probe_latency;
        end
        if (probe_latency > backlog_max[c]) begin
          backlog_max[c] = probe_latency;
        end
      end
      $display("tb: %s behind a backlog: latency min %0d mean %0.2f max %0d cycles over %0d probes",
               class_name(c), backlog_min[c], real'(sum) / BACKLOG_PROBES, backlog_max[c], BACKLOG_PROBES);
      if (backlog_max[c] > backlog_worst) begin
        backlog_worst = backlog_max[c];
      end
    end

    $display("FIGURE pair_latency_cycles %0d", worst);
    $display("FIGURE pair_link_halves_per_kcycle %0d", halves);
    $display("FIGURE backlog_latency_cycles %0d", backlog_worst);
    $display("FIGURE backlog_req_latency_cycles %0d", backlog_max[REQ]);
    $display("FIGURE backlog_snp_latency_cycles %0d", backlog_max[SNP]);
    $display("FIGURE backlog_rsp_latency_cycles %0d", backlog_max[RSP]);
    $display("FIGURE backlog_dat_latency_cycles %0d", backlog_max[DAT]);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles into an empty queue amid same-class pairs, above %0d", worst, LATENCY_LIMIT));
    end
    if (halves < HALVES_LIMIT) begin
      fail($sformatf("link takes %0d flit halves per kcycle under alternating pairs, below %0d", halves, HALVES_LIMIT));
    end

    test_release_stream();
  endtask

  // ===========================================================================
  // Command pairs on the load handshake
  // ===========================================================================
  // Two commands in consecutive address phases: the second address phase
  // overlaps the data phase of the first. Each round starts from an lclk reset
  // into set A, with ERROR bits 7 (Dat framing) and 10 (Rsp saturation) set,
  // and writes set B to the registers without loading it.
  localparam int PAIR_LOAD_CLEAR  = 0;
  localparam int PAIR_LOAD_LOAD   = 1;
  localparam int PAIR_CLEAR_LOAD  = 2;
  localparam int PAIR_CLEAR_CLEAR = 3;
  localparam int PAIR_LOAD_READ   = 4;
  localparam int PAIR_LOAD_ZERO   = 5;

  int probe_a [2];
  int probe_b [2];

  function automatic string pair_name(input int kind);
    case (kind)
      PAIR_LOAD_CLEAR:  return "LOAD then ERROR clear";
      PAIR_LOAD_LOAD:   return "LOAD then LOAD";
      PAIR_CLEAR_LOAD:  return "ERROR clear then LOAD";
      PAIR_CLEAR_CLEAR: return "ERROR clear then ERROR clear";
      PAIR_LOAD_READ:   return "LOAD then IN2 read";
      default:          return "LOAD then ERROR write of zeros";
    endcase
  endfunction

  function automatic string response_name(input bit err);
    if (err) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // set A is in force before a pair, set B is written behind it
  function automatic void pair_set(input bit set_b, input bit enable);
    r_ctrl    = {31'd0, enable};
    r_mask[1] = 32'hFFFF_FF0F;
    if (set_b) begin
      set_b_map(r_qmap);
      r_mask[0] = 32'hFFFF_FF0F;
      r_credits = '{40, 32, 24, 16};
    end else begin
      set_a_map(r_qmap);
      r_mask[0] = 32'hFFFF_FFF0;
      r_credits = '{64, 48, 40, 24};
    end
  endfunction

  // channels that share a queue in one set only, and not in the defaults
  function automatic void find_probe_channels();
    int map_a [CHANNELS];
    int map_b [CHANNELS];
    set_a_map(map_a);
    set_b_map(map_b);
    probe_a = '{-1, -1};
    probe_b = '{-1, -1};
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (i != j && i % queues != j % queues) begin
          if (probe_a[0] < 0 && map_a[i] == map_a[j] && map_b[i] != map_b[j]) begin
            probe_a = '{i, j};
          end
          if (probe_b[0] < 0 && map_b[i] == map_b[j] && map_a[i] != map_a[j]) begin
            probe_b = '{i, j};
          end
        end
      end
    end
    if (probe_a[0] < 0 || probe_b[0] < 0) begin
      fail("bench: no channel pairs tell sets A and B apart");
    end
  endfunction

  // Four probes: a queue shared in A only, one shared in B only, opcode 0
  // (masked in A only) and opcode 4 (masked in B only).
  task automatic observe_set(output string name);
    bit seen [4];
    observe_wait(probe_a[0], probe_a[1], 31, seen[0]);
    observe_wait(probe_b[0], probe_b[1], 31, seen[1]);
    observe_wait(0, 0, 0, seen[2]);
    observe_wait(0, 0, 4, seen[3]);
    if (seen[0] && !seen[1] && !seen[2] && seen[3]) begin
      name = "set A";
    end else if (!seen[0] && seen[1] && seen[2] && !seen[3]) begin
      name = "set B";
    end else if (!seen[0] && !seen[1] && seen[2] && seen[3]) begin
      name = "the reset defaults";
    end else begin
      name = $sformatf("a mix (probes %0d%0d%0d%0d)", seen[0], seen[1], seen[2], seen[3]);
    end
  endtask

  // link credits at the partner once the advertisement has run
  task automatic credits_settle(input int limit, output bit home);
    int t0;
    t0   = cyc;
    home = 1'b0;
    while (!home && cyc - t0 < limit) begin
      @(posedge lclk);
      home = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (held[c] != (l_enable ? adv[c] : 0)) begin
          home = 1'b0;
        end
      end
    end
  endtask

  task automatic pair_base(input bit running);
    int stray;
    wait_quiet(8000, "before a command pair");
    credits_home(1500);
    fabric(0, 100, 1'b0);
    for (int c = 0; c < 4; c++) begin
      fab_size[c] = 0;
    end
    pair_set(1'b0, running);
    write_config();
    lclk_reset(6, 1'b0);
    wait_load_done();

    // Rsp fabric credit saturation
    fab_pool[RSP]  = 256;
    fab_limit[RSP] = 256;
    fab_on[RSP]    = 1'b1;
    idle(300);
    fab_adjust[RSP]  = 1;
    exp_err[8 + RSP] = 1'b1;

    // stray Dat chunk
    stray = new_msg(DAT, 9, 0, 0);
    m_state[stray] = ST_DROPPED;
    push_raw(stray, 1, 1'b0);
    wait_sent(200, "stray chunk before a command pair");
    exp_err[4 + DAT] = 1'b1;

    // traffic under set A
    if (running) begin
      credits_home(1500);
      fabric(16, 100);
      random_traffic(80, 30, 10);
      wait_sent(8000, "traffic before a command pair");
      wait_quiet(8000, "traffic before a command pair");
      credits_home(1500);
    end
    idle(20);
    check_error_reg();

    // set B, written but not loaded
    pair_set(1'b1, 1'b1);
    write_config();
  endtask

  // A cut of -1 runs the pair alone. Otherwise lrst_n falls alone, hresetn
  // high, after that many hclk edges of the pair, and stays low 13 lclk
  // periods, above the minimum width of the next section. A phase of -1
  // leaves hclk where the run has brought it, and otherwise hclk is moved so
  // that its edges fall that many ps after lclk edges during the pair.
  task automatic cmd_pair(input int kind, input bit running, input int cut, input int phase = -1);
    bit          loads;
    bit          first_load;
    bit          second_read;
    bit          okay_allowed [2];
    bit          error_allowed [2];
    bit          home;
    int          stored;
    logic [31:0] data [2];
    logic [31:0] err_read;
    logic [12:0] err_before;
    string       what;
    string       wrong;
    string       want_set;
    string       set_name;
    string       read_text;

    what = pair_name(kind);
    if (running) begin
      what = {what, ", traffic before it"};
    end else begin
      what = {what, ", enable set by the load"};
    end
    if (cut >= 0) begin
      what = $sformatf("%s, lrst_n %0d hclk edges in", what, cut);
    end
    if (phase >= 0) begin
      what = $sformatf("%s, hclk %0d ps after lclk", what, phase);
    end
    pair_base(running);
    err_before  = exp_err;
    stored      = in_cnt[RSP];
    first_load  = (kind != PAIR_CLEAR_LOAD && kind != PAIR_CLEAR_CLEAR);
    loads       = (kind != PAIR_CLEAR_CLEAR);
    second_read = (kind == PAIR_LOAD_READ);

    // the pair
    case (kind)
      PAIR_LOAD_CLEAR:  data = '{32'd1, 32'hFFFF_FFFF};
      PAIR_LOAD_LOAD:   data = '{32'd1, 32'd1};
      PAIR_CLEAR_LOAD:  data = '{32'hFFFF_FFFF, 32'd1};
      PAIR_CLEAR_CLEAR: data = '{32'h0000_0080, 32'h0000_0400};
      PAIR_LOAD_READ:   data = '{32'd1, 32'd0};
      default:          data = '{32'd1, 32'd0};
    endcase
    pp_count = 0;
    pipe_op(first_load ? A_LOAD : A_ERROR, 1'b1, data[0]);
    case (kind)
      PAIR_LOAD_CLEAR:  pipe_op(A_ERROR, 1'b1, data[1]);
      PAIR_LOAD_LOAD:   pipe_op(A_LOAD, 1'b1, data[1]);
      PAIR_CLEAR_LOAD:  pipe_op(A_LOAD, 1'b1, data[1]);
      PAIR_CLEAR_CLEAR: pipe_op(A_ERROR, 1'b1, data[1]);
      PAIR_LOAD_READ:   pipe_op(A_IN + 12'd8, 1'b0, data[1]);
      default:          pipe_op(A_ERROR, 1'b1, data[1]);
    endcase
    if (loads && r_ctrl[0]) begin
      credit_allowed = 1'b1;
      if (!adv_started) begin
        adv         = r_credits;
        adv_started = 1'b1;
      end
    end
    if (phase >= 0) begin
      hclk_align(phase);
    end else begin
      @(posedge hclk);
    end
    if (cut < 0) begin
      pipe_run();
    end else begin
      fork
        pipe_run();
        begin
          repeat (cut) @(posedge hclk);
          lclk_reset(12, 1'b0);
        end
      join
    end
    wait_load_done();

    // Responses of the interface specification, sections 6.3 to 6.5 and 8.
    // STATUS.load_busy is 1 from a LOAD write on (section 6.2), so a LOAD or
    // a clear in the next address phase meets a busy load. A clear holds the
    // next address phase in wait states until the command channel is idle,
    // so a LOAD or clear behind it starts on an idle channel.
    okay_allowed  = '{1'b1, 1'b1};
    error_allowed = '{1'b0, 1'b0};
    if (kind == PAIR_LOAD_CLEAR || kind == PAIR_LOAD_LOAD) begin
      okay_allowed[1]  = 1'b0;
      error_allowed[1] = 1'b1;
    end

    // The specification does not say whether a write of zeros to ERROR is
    // refused while a load is busy (section 6.5), so both responses pass.
    if (kind == PAIR_LOAD_ZERO) begin
      error_allowed[1] = 1'b1;
    end

    // Under lrst_n a clear, and an access behind it, may end before or after
    // STATUS.lclk_reset is seen, so either response passes. A counter read
    // ends with ERROR, or with OKAY and the count from before the reset when
    // its snapshot came first (section 6.4).
    if (cut >= 0) begin
      error_allowed[1] = 1'b1;
      if (!first_load) begin
        error_allowed[0] = 1'b1;
      end
    end

    // ERROR bits cleared
    for (int i = 0; i < 2; i++) begin
      bit is_clear;
      bit clears;
      is_clear = (i == 0) ? !first_load
                          : (kind == PAIR_LOAD_CLEAR || kind == PAIR_CLEAR_CLEAR || kind == PAIR_LOAD_ZERO);
      clears   = okay_allowed[i] && (!error_allowed[i] || !pp_err[i]);
      if (is_clear && clears) begin
        exp_err = exp_err & ~data[i][12:0];
      end
    end

    // set in force
    if (loads || cut >= 0) begin
      l_enable       = r_ctrl[0];
      l_mask         = r_mask;
      l_qmap         = r_qmap;
      credit_allowed = l_enable;
      want_set       = "set B";
    end else begin
      want_set = "set A";
    end

    // outcome
    reg_read(A_ERROR, err_read);
    credits_settle(600, home);
    read_text = "";
    if (second_read && !pp_err[1]) begin
      read_text = $sformatf(" with %0d", pp_rdata[1]);
    end
    $display("tb: %s: %s, %s%s, ERROR %h before, %h after, partner credits %0d %0d %0d %0d", what,
             response_name(pp_err[0]), response_name(pp_err[1]), read_text, err_before, err_read[12:0],
             held[REQ], held[SNP], held[RSP], held[DAT]);
    wrong = "";
    for (int i = 0; i < 2; i++) begin
      if (pp_err[i] ? !error_allowed[i] : !okay_allowed[i]) begin
        wrong = $sformatf("%s; access %0d of the pair ends %s", wrong, i + 1, response_name(pp_err[i]));
      end
    end
    if (second_read && !pp_err[1] && pp_rdata[1] != stored) begin
      wrong = $sformatf("%s; IN2 reads %0d, %0d Rsp messages were stored", wrong, pp_rdata[1], stored);
    end
    if (err_read[12:0] != exp_err || err_read[31:13] != '0) begin
      wrong = $sformatf("%s; ERROR reads %h, expected %h", wrong, err_read, exp_err);
    end
    if (!home) begin
      wrong = $sformatf("%s; partner holds %0d %0d %0d %0d link credits, expected %0d %0d %0d %0d", wrong,
                        held[REQ], held[SNP], held[RSP], held[DAT], l_enable ? adv[REQ] : 0,
                        l_enable ? adv[SNP] : 0, l_enable ? adv[RSP] : 0, l_enable ? adv[DAT] : 0);
    end
    if (wrong != "") begin
      fail($sformatf("%s%s", what, wrong));
      return;
    end

    // configuration in lclk
    if (l_enable) begin
      fabric(16, 100);
      observe_set(set_name);
      if (set_name != want_set) begin
        fail($sformatf("%s: lclk holds %s, expected %s", what, set_name, want_set));
      end
    end
    check_counters();
  endtask

  // Phases of hclk against lclk, a third of lclk apart. The pairs run first
  // where the run has brought hclk, and again at a set phase, which turns
  // from pair to pair.
  int pair_phases [3] = '{150, 520, 890};

  task automatic test_load_clear();
    find_probe_channels();
    cmd_pair(PAIR_LOAD_CLEAR, 1'b0, -1);
    cmd_pair(PAIR_LOAD_CLEAR, 1'b1, -1);
  endtask

  task automatic test_cmd_pairs();
    find_probe_channels();
    for (int kind = PAIR_LOAD_LOAD; kind <= PAIR_LOAD_ZERO; kind++) begin
      cmd_pair(kind, 1'b0, -1);
      cmd_pair(kind, 1'b1, -1);
    end
  endtask

  // LOAD then clear at every set phase, the other pairs at one each
  task automatic test_cmd_pairs_phases();
    int turn;
    find_probe_channels();
    foreach (pair_phases[p]) begin
      cmd_pair(PAIR_LOAD_CLEAR, 1'b0, -1, pair_phases[p]);
      cmd_pair(PAIR_LOAD_CLEAR, 1'b1, -1, pair_phases[p]);
    end
    turn = 0;
    for (int kind = PAIR_LOAD_LOAD; kind <= PAIR_LOAD_ZERO; kind++) begin
      cmd_pair(kind, 1'b0, -1, pair_phases[turn % 3]);
      cmd_pair(kind, 1'b1, -1, pair_phases[(turn + 1) % 3]);
      turn++;
    end
  endtask

  task automatic test_cmd_pairs_lreset();
    int cuts [5];
    cuts = '{1, 2, 4, 7, 10};
    find_probe_channels();
    for (int kind = PAIR_LOAD_CLEAR; kind <= PAIR_LOAD_READ; kind++) begin
      for (int i = 0; i < 5; i++) begin
        cmd_pair(kind, 1'b1, cuts[i]);
      end
    end
  endtask

  task automatic test_cmd_pairs_lreset_phases();
    int cuts [5];
    int turn;
    cuts = '{1, 2, 4, 7, 10};
    find_probe_channels();
    turn = 0;
    for (int kind = PAIR_LOAD_CLEAR; kind <= PAIR_LOAD_READ; kind++) begin
      for (int i = 0; i < 5; i++) begin
        cmd_pair(kind, 1'b1, cuts[i], pair_phases[turn % 3]);
        turn++;
      end
    end
  endtask

  // ===========================================================================
  // Minimum lrst_n width
  // ===========================================================================
  // lrst_n must stay low for three hclk periods, 10.0 ns at 300 MHz (nine
  // lclk periods). lrst_n resets the lclk domain at once, but the hclk side
  // learns of it late: up to one hclk period until an edge samples it, one
  // through the second synchronizer flop, and one more until the load and
  // snapshot requests drop. The dropped request takes two lclk edges into
  // lclk, which the lclk reset synchronizer covers: the domain stays in reset
  // until the third lclk edge after lrst_n rises. Worst case, an hclk edge
  // falls just before lrst_n and an lclk edge on the third hclk edge after it.
  //
  // Below that width lclk may leave reset while a request from before the
  // reset is still up. A pending LOAD is then applied after the reset, and at
  // some phases no automatic load follows. A counter read ends with ERROR
  // down to a pulse that hclk samples at all, one hclk less one lclk period
  // (2.2 ns), below which it ends OKAY with a count taken across the reset.
  longint lclk_rise_ps = 0;
  longint lclk_ps;
  longint hclk_ps;

  always @(posedge lclk) begin : lclk_edge_time
    lclk_rise_ps = now_ps();
  end

  // $realtime goes through a real first: Verilator rounds it to whole ns
  // when it is cast in one expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic measure_clocks();
    longint t;
    @(posedge lclk);
    t = now_ps();
    @(posedge lclk);
    lclk_ps = now_ps() - t;
    @(posedge hclk);
    t = now_ps();
    @(posedge hclk);
    hclk_ps = now_ps() - t;
  endtask

  // The bench's clocks drift by 2 ps per hclk cycle, so every phase comes
  // round. Returns at the hclk edge after which a cut `edges` edges later has
  // an lclk edge 3 to 5 ps before the third hclk edge after the cut, where a
  // pulse a few ps under the width leaves a LOAD applied stale. With the two
  // edges together the stale load's reload drop is seen in hclk after the
  // reset release, and the automatic load still runs.
  task automatic wait_cut_phase(input int edges);
    longint gap;
    for (int i = 0; i < 1200; i++) begin
      @(posedge hclk);
      gap = (now_ps() + (edges + 3) * hclk_ps - lclk_rise_ps) % lclk_ps;
      if (gap >= 3 && gap <= 5) begin
        return;
      end
    end
    $display("tb: the clocks keep a fixed phase, cut with an lclk edge %0d ps before the worst case", gap);
  endtask

  // lrst_n low for a given time, at any point of the clocks
  task automatic lclk_pulse(input real width);
    lrst_n         = 1'b0;
    credit_allowed = 1'b0;
    sb_lclk_reset();
    #(width);
    lrst_n    = 1'b1;
    fab_hold  = 4;
    fab_wake  = fab_wake_after;
    fab_open  = 1'b0;
    lrst_rise = cyc + 1;
    expect_reload();
  endtask

  // Moves hclk so that its next rising edges fall target ps after rising
  // lclk edges, and returns at the first of them.
  task automatic hclk_align(input int target);
    longint phase;
    longint shift;
    if (lclk_ps == 0) begin
      measure_clocks();
    end
    @(posedge hclk);
    phase = (now_ps() + hclk_ps - lclk_rise_ps) % lclk_ps;
    shift = (longint'(target) - phase + 2 * lclk_ps) % lclk_ps;
    hclk_stretch = real'(shift) / 1000.0;
    @(posedge hclk);
    phase = (now_ps() - lclk_rise_ps + lclk_ps) % lclk_ps;
    if (phase != longint'(target) % lclk_ps) begin
      fail($sformatf("bench: hclk moved to %0d ps after lclk, not %0d", phase, target));
    end
  endtask

  // A gap of -1 waits for the worst case as the drift brings it round, and
  // any other moves hclk so that an lclk edge comes that many ps before the
  // third hclk edge after the cut.
  task automatic cut_phase(input int edges, input int gap);
    if (gap < 0) begin
      wait_cut_phase(edges);
    end else begin
      hclk_align(int'(((longint'(gap) - (edges + 3) * hclk_ps) % lclk_ps + lclk_ps) % lclk_ps));
    end
  endtask

  task automatic reset_width_start(output real width);
    measure_clocks();
    if (!$value$plusargs("lrst_pulse_ns=%f", width)) begin
      width = 3.0 * real'(hclk_ps) / 1000.0;
    end
    $display("tb: lrst_n pulses of %0.3f ns, hclk %0d ps, lclk %0d ps", width, hclk_ps, lclk_ps);
    custom_config();
    r_credits = '{64, 48, 40, 24};
    configure();
    fabric(16, 100);
  endtask

  task automatic test_reset_width();
    real width;
    reset_width_start(width);
    reset_width_round(width, -1);
  endtask

  // lclk edges a third and two thirds of lclk ahead of the worst case
  task automatic test_reset_width_phases();
    real width;
    reset_width_start(width);
    reset_width_round(width, 372);
    reset_width_round(width, 742);
  endtask

  task automatic reset_width_round(input real width, input int gap);
    int    chan;
    string where;
    where = "";
    if (gap >= 0) begin
      where = $sformatf(", lclk %0d ps ahead of the third hclk edge", gap);
    end

    // counter reads cut from the address phase to past the end
    for (int edges = 1; edges <= 7; edges++) begin
      logic [31:0] v;
      bit          err;
      int          stored;
      random_traffic(40, 30, 10);
      wait_sent(8000, "traffic before a cut counter read");
      wait_quiet(8000, "traffic before a cut counter read");
      stored = in_cnt[REQ];
      cut_phase(edges, gap);
      fork
        ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
        begin
          repeat (edges) @(posedge hclk);
          #0.001;
          lclk_pulse(width);
        end
      join
      if (err) begin
        $display("tb: counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in%s ends ERROR", width, edges, where);
      end else begin
        $display("tb: counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in%s ends OKAY with %0d, %0d stored before",
                 width, edges, where, v, stored);
      end
      if (!err && v != stored) begin
        fail($sformatf("counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in%s ends OKAY with %0d, %0d were stored before the reset",
                       width, edges, where, v, stored));
      end
      wait_load_done();
      credits_home(1500);
      check_counters();
      check_error_reg();
    end

    // A LOAD with ORDER_MASK_REQ written behind it, cut: the automatic load
    // after the reset carries the mask written behind, which masks opcode 9.
    chan = chan_of_queue(2, 0);
    for (int edges = 2; edges <= 5; edges++) begin
      bit waited;
      wait_quiet(8000, "before a cut LOAD");
      credits_home(1500);
      r_mask[0] = 32'hFFFF_FFFF;
      reg_write(A_MASK_REQ, r_mask[0]);
      do_load();
      pp_count = 0;
      pipe_op(A_LOAD, 1'b1, 32'd1);
      pipe_op(A_MASK_REQ, 1'b1, 32'hFFFF_FDFF);
      r_mask[0] = 32'hFFFF_FDFF;
      cut_phase(edges, gap);
      fork
        pipe_run();
        begin
          repeat (edges) @(posedge hclk);
          #0.001;
          lclk_pulse(width);
        end
      join
      if (pp_err[0] || pp_err[1]) begin
        fail("LOAD and the write behind it end with ERROR before the lclk reset is seen");
      end
      wait_load_done();
      credits_home(1500);
      observe_wait(chan, chan, 9, waited);
      if (!waited) begin
        $display("tb: LOAD cut by a %0.3f ns lrst_n pulse %0d hclk edges in%s: the mask written behind it is in force",
                 width, edges, where);
      end else begin
        fail($sformatf("LOAD cut by a %0.3f ns lrst_n pulse %0d hclk edges in%s: lclk keeps the mask the LOAD carried, not the register value at the automatic load",
                       width, edges, where));
      end
    end

    // Counter reads back to back from just after the cut, through the ERROR
    // responses while STATUS.lclk_reset is 1 and on into the automatic load,
    // where they complete normally. The counters restart from 0 and nothing
    // is sent meanwhile, so a read that ends OKAY must give 0.
    for (int start = 1; start <= 6; start++) begin
      int    okay;
      string outcome;
      random_traffic(40, 30, 10);
      wait_sent(8000, "traffic before reads behind a cut");
      wait_quiet(8000, "traffic before reads behind a cut");
      pp_count = 0;
      for (int i = 0; i < PIPE_MAX; i++) begin
        pipe_op(A_IN, 1'b0, '0);
      end
      cut_phase(1, gap);
      fork
        begin
          @(posedge hclk);
          #0.001;
          lclk_pulse(width);
        end
        begin
          repeat (start) @(posedge hclk);
          pipe_run();
        end
      join
      okay    = 0;
      outcome = "";
      for (int i = 0; i < PIPE_MAX; i++) begin
        if (pp_err[i]) begin
          outcome = {outcome, " ERROR"};
        end else begin
          outcome = {outcome, $sformatf(" %0d", pp_rdata[i])};
          okay++;
          if (pp_rdata[i] != 0) begin
            fail($sformatf("IN0 read %0d of the reads %0d hclk edges behind a %0.3f ns lrst_n pulse%s ends OKAY with %0d, the count restarts from 0",
                           i + 1, start, width, where, pp_rdata[i]));
          end
        end
      end
      if (okay == 0) begin
        fail($sformatf("no IN0 read %0d hclk edges behind a %0.3f ns lrst_n pulse%s completes once STATUS.lclk_reset returns to 0",
                       start, width, where));
      end
      $display("tb: IN0 reads %0d hclk edges behind a %0.3f ns lrst_n pulse%s:%s", start, width, where, outcome);
      wait_load_done();
      credits_home(1500);
      check_counters();
      check_error_reg();
    end
  endtask

  // ===========================================================================
  // Accesses at the edges of hresetn
  // ===========================================================================
  // The bus takes an address phase at an hclk edge with hsel, htrans[1],
  // HREADY and hresetn high. The block's synchronized reset releases two hclk
  // edges after hresetn rises, so an address phase at the first or second
  // edge meets the block still in reset. It must be held by wait states and
  // then complete normally. At an edge with hresetn low the bus is in reset,
  // and the address phase is not taken and has no effect.
  localparam int EDGE_CTRL    = 0;
  localparam int EDGE_READ    = 1;
  localparam int EDGE_WRITE   = 2;
  localparam int EDGE_ILLEGAL = 3;
  localparam int EDGE_COUNTER = 4;
  localparam int EDGE_CLEAR   = 5;
  localparam int EDGE_LOAD    = 6;

  // Slot 0 is the first edge after hresetn falls, slot n the nth after it
  // rises. In slot 4 hresetn is low for 1.1 hclk periods, at one edge only.
  localparam int SLOT_FALL  = 0;
  localparam int SLOT_THIRD = 3;
  localparam int SLOT_SHORT = 4;

  localparam logic [31:0] EDGE_MASK = 32'h5A5A_A5A5;

  int edge_chan;
  int edge_normal [7];

  function automatic string edge_kind_name(input int kind);
    case (kind)
      EDGE_CTRL:    return "write of 1 to CTRL";
      EDGE_READ:    return "read of LINK_CREDITS3";
      EDGE_WRITE:   return "write to ORDER_MASK_SNP";
      EDGE_ILLEGAL: return "halfword write to CTRL";
      EDGE_COUNTER: return "read of IN0";
      EDGE_CLEAR:   return "ERROR clear";
      default:      return "LOAD";
    endcase
  endfunction

  function automatic string edge_slot_name(input int slot);
    case (slot)
      SLOT_FALL:  return "at the edge after hresetn falls";
      1:          return "in the first hclk cycle after hresetn rises";
      2:          return "in the second hclk cycle after hresetn rises";
      SLOT_THIRD: return "in the third hclk cycle after hresetn rises";
      default:    return "at the one edge of a short hresetn pulse";
    endcase
  endfunction

  function automatic bit edge_needs_lclk(input int kind);
    return kind == EDGE_COUNTER || kind == EDGE_CLEAR || kind == EDGE_LOAD;
  endfunction

  function automatic logic [31:0] edge_data(input int kind);
    case (kind)
      EDGE_WRITE: return EDGE_MASK;
      EDGE_CLEAR: return 32'h0000_0080;
      EDGE_READ:  return '0;
      default:    return 32'd1;
    endcase
  endfunction

  function automatic void bus_idle(input logic [31:0] wdata);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = wdata;
  endfunction

  // address phase of an access, held until the next hclk edge
  function automatic void edge_address(input int kind);
    hsel   = 1'b1;
    htrans = 2'b10;
    hsize  = 3'd2;
    hwrite = 1'b1;
    case (kind)
      EDGE_CTRL:    haddr = A_CTRL;
      EDGE_READ:    haddr = A_CREDITS + 12'd12;
      EDGE_WRITE:   haddr = A_MASK_SNP;
      EDGE_ILLEGAL: haddr = A_CTRL;
      EDGE_COUNTER: haddr = A_IN;
      EDGE_CLEAR:   haddr = A_ERROR;
      default:      haddr = A_LOAD;
    endcase
    if (kind == EDGE_READ || kind == EDGE_COUNTER) begin
      hwrite = 1'b0;
    end
    if (kind == EDGE_ILLEGAL) begin
      hsize = 3'd1;
    end
  endfunction

  // Follows a data phase from the edge that took its address phase, counts
  // its wait states and checks the two cycles of an ERROR response.
  task automatic follow_data_phase(input logic [31:0] wdata, input string what, output int waits,
                                   output bit err, output logic [31:0] rdata);
    bit err_first;
    @(negedge hclk);
    bus_idle(wdata);
    waits     = 0;
    err_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (hready === 1'b1) begin
        break;
      end
      if (hready !== 1'b0) begin
        fail($sformatf("%s: hreadyout unknown", what));
      end
      if (hresp === 1'b1) begin
        err_first = 1'b1;
      end else if (err_first) begin
        fail($sformatf("%s: ERROR response not held for its second cycle", what));
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("%s stalls the bus", what));
        break;
      end
    end
    if ($isunknown(hresp)) begin
      fail($sformatf("%s: hresp unknown", what));
    end
    err   = (hresp === 1'b1);
    rdata = hrdata;
    if (err && !err_first) begin
      fail($sformatf("%s: one-cycle ERROR response", what));
    end
  endtask

  // every hclk register at its reset value
  task automatic check_defaults(input string what);
    logic [31:0] v;
    reg_read(A_ID, v);
    if (v != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", what, v));
    end
    reg_read(A_CTRL, v);
    if (v != 32'd0) begin
      fail($sformatf("%s: CTRL reads %h, default 0", what, v));
    end
    for (int c = 0; c < 4; c++) begin
      reg_read(A_CREDITS + 12'(4 * c), v);
      if (v != CAPACITY[c]) begin
        fail($sformatf("%s: LINK_CREDITS%0d reads %0d, default %0d", what, c, v, CAPACITY[c]));
      end
    end
    reg_read(A_MASK_REQ, v);
    if (v != 32'hFFFF_FFFF) begin
      fail($sformatf("%s: ORDER_MASK_REQ reads %h, default FFFFFFFF", what, v));
    end
    reg_read(A_MASK_SNP, v);
    if (v != 32'hFFFF_FFFF) begin
      fail($sformatf("%s: ORDER_MASK_SNP reads %h, default FFFFFFFF", what, v));
    end
    reg_read(A_LOAD, v);
    if (v != 32'd0) begin
      fail($sformatf("%s: LOAD reads %h", what, v));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_read(A_QMAP + 12'(4 * ch), v);
      if (v != 32'(ch % queues)) begin
        fail($sformatf("%s: QMAP%0d reads %0d, default %0d", what, ch, v, ch % queues));
      end
    end
  endtask

  // lclk holds CTRL.enable 1, the default QMAP and opcode 9 masked in
  // ORDER_MASK_REQ, so that a LOAD of the reset defaults shows at the ports
  task automatic edge_config();
    default_regs();
    r_ctrl    = 32'd1;
    r_mask[0] = 32'hFFFF_FDFF;
    write_config();
    do_load();
    credits_home(1500);
  endtask

  // Access `kind` with its address phase in `slot`. hresetn changes `at` of
  // an hclk period after an edge, and hclk edges fall `phase` ps after lclk
  // edges. With lclk_held, lrst_n is low throughout.
  task automatic edge_round(input int kind, input int slot, input real at, input int phase, input bit lclk_held);
    int          waits;
    int          bound;
    bit          err;
    bit          want_err;
    bit          waited;
    logic [31:0] rdata;
    logic [31:0] v;
    string       what;
    string       wrong;
    bit          low_after_rise;

    what = $sformatf("%s %s (hresetn %0.2f into hclk, hclk %0d ps after lclk", edge_kind_name(kind),
                     edge_slot_name(slot), at, phase);
    if (lclk_held) begin
      what = {what, ", lrst_n low"};
    end
    what = {what, ")"};

    // set-up, ending with an access to ID so that the block's last address
    // phase is not the one under test
    wait_quiet(4000, what);
    credits_home(1500);
    if (kind == EDGE_READ) begin
      r_credits[DAT] = 100;
      reg_write(A_CREDITS + 12'd12, 32'd100);
    end
    if (kind == EDGE_CLEAR && !lclk_held) begin
      int stray;
      stray = new_msg(DAT, 9, 0, 0);
      m_state[stray] = ST_DROPPED;
      push_raw(stray, 1, 1'b0);
      wait_sent(200, what);
      exp_err[4 + DAT] = 1'b1;
      idle(20);
      check_error_reg();
    end
    if (lclk_held) begin
      lclk_reset_assert(1'b0);
      for (int i = 0; i < 20; i++) begin
        reg_read(A_STATUS, v);
        if (v[0]) begin
          break;
        end
      end
      if (!v[0]) begin
        fail($sformatf("%s: STATUS.lclk_reset stays low with lrst_n low", what));
      end
    end
    reg_read(A_ID, v);
    hclk_align(phase);

    // hresetn
    #(at * hclk_period);
    hresetn = 1'b0;
    if (slot == SLOT_FALL || slot == SLOT_SHORT) begin
      if (at < 0.5) begin
        @(negedge hclk);
      end else begin
        #0.001;
      end
      edge_address(kind);
      wrong = "";
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        wrong = $sformatf("hreadyout %b, hresp %b at the edge after hresetn falls", hreadyout, hresp);
      end
      if (slot == SLOT_SHORT) begin
        fork
          begin
            #((at + 0.1) * hclk_period);
            hresetn = 1'b1;
            default_regs();
          end
          begin
            @(negedge hclk);
            bus_idle(edge_data(kind));
          end
        join
      end else begin
        @(negedge hclk);
        bus_idle(edge_data(kind));
        for (int e = 1; e < 3; e++) begin
          @(posedge hclk);
          if ((hreadyout !== 1'b1 || hresp !== 1'b0) && wrong == "") begin
            wrong = $sformatf("hreadyout %b, hresp %b at edge %0d after hresetn falls", hreadyout, hresp, e + 1);
          end
        end
        #(at * hclk_period);
        hresetn = 1'b1;
        default_regs();
      end
      if (slot == SLOT_SHORT) begin
        // The block may hold the phase from the rise of hresetn, with
        // hreadyout low, until the next edge (interface specification,
        // section 7.2). The bus, reset at the edge that presented the phase,
        // owns no data phase, so HREADY is high at that edge and the block
        // lets the phase go. hreadyout must be 1 again from that edge on.
        @(posedge hclk);
        low_after_rise = (hreadyout === 1'b0);
        if ((hready !== 1'b1 || hresp !== 1'b0 || hreadyout === 1'bx || hreadyout === 1'bz) && wrong == "") begin
          wrong = $sformatf("HREADY %b, hreadyout %b, hresp %b at edge 1 after hresetn rises", hready, hreadyout,
                            hresp);
        end
        #0.001;
        if ((hreadyout !== 1'b1 || hresp !== 1'b0) && wrong == "") begin
          wrong = $sformatf("hreadyout %b, hresp %b just after edge 1 after hresetn rises, where the block lets the phase go",
                            hreadyout, hresp);
        end
      end else begin
        @(posedge hclk);
        if ((hreadyout !== 1'b1 || hresp !== 1'b0) && wrong == "") begin
          wrong = $sformatf("hreadyout %b, hresp %b at edge 1 after hresetn rises", hreadyout, hresp);
        end
      end
      for (int e = 1; e < 3; e++) begin
        @(posedge hclk);
        if ((hreadyout !== 1'b1 || hresp !== 1'b0) && wrong == "") begin
          wrong = $sformatf("hreadyout %b, hresp %b at edge %0d after hresetn rises", hreadyout, hresp, e + 1);
        end
      end
      if (wrong != "") begin
        fail($sformatf("%s: %s", what, wrong));
      end
      if (slot == SLOT_SHORT) begin
        $display("tb: %s: not taken, hreadyout %0s from the rise of hresetn to the next edge", what,
                 low_after_rise ? "low" : "high");
      end else begin
        $display("tb: %s: not taken", what);
      end

      // no effect: every register at its default, nothing started in lclk
      check_defaults(what);
      wait_load_done();
      if (kind == EDGE_CLEAR) begin
        reg_read(A_ERROR, v);
        if (v[12:0] != exp_err) begin
          fail($sformatf("%s: ERROR reads %h afterwards, expected %h", what, v, exp_err));
        end
        reg_write(A_ERROR, 32'h0000_0080);
        exp_err[4 + DAT] = 1'b0;
        check_error_reg();
      end
      if (kind == EDGE_LOAD) begin
        observe_wait(edge_chan, edge_chan, 9, waited);
        if (waited) begin
          fail($sformatf("%s: lclk holds the reset defaults, so the LOAD was taken", what));
        end
      end
      if (lclk_held) begin
        lclk_reset_release();
        wait_load_done();
        edge_config();
      end
      return;
    end

    repeat (2) @(posedge hclk);
    #(at * hclk_period);
    hresetn = 1'b1;
    default_regs();
    repeat (slot - 1) @(posedge hclk);
    if (slot > 1 || at < 0.5) begin
      @(negedge hclk);
    end else begin
      #0.001;
    end
    edge_address(kind);
    @(posedge hclk);
    follow_data_phase(edge_data(kind), what, waits, err, rdata);

    // Response. The block leaves reset two edges after hresetn rises, so an
    // access may wait until it could have been taken at the third edge, one
    // cycle more, and what the same access takes out of reset.
    want_err = (kind == EDGE_ILLEGAL) || (lclk_held && edge_needs_lclk(kind));
    bound    = want_err ? 1 : edge_normal[kind];
    if (slot != SLOT_THIRD) begin
      bound = bound + SLOT_THIRD - slot + 1;
    end
    if (edge_needs_lclk(kind) && !want_err) begin
      bound = bound + 1;
    end
    $display("tb: %s: %s after %0d wait states", what, response_name(err), waits);
    if (err != want_err) begin
      fail($sformatf("%s ends %s", what, response_name(err)));
    end
    if (waits > bound) begin
      fail($sformatf("%s takes %0d wait states, more than %0d", what, waits, bound));
    end
    if (kind == EDGE_READ && !err && rdata != 32'd256) begin
      fail($sformatf("%s reads %0d, LINK_CREDITS3 resets to 256", what, rdata));
    end
    if (kind == EDGE_COUNTER && !err && rdata != in_cnt[REQ]) begin
      fail($sformatf("%s reads %0d, %0d Req messages were stored", what, rdata, in_cnt[REQ]));
    end

    // registers afterwards
    case (kind)
      EDGE_CTRL: begin
        r_ctrl = 32'd1;
        reg_check(A_CTRL, r_ctrl, {what, ": CTRL afterwards"});
      end
      EDGE_WRITE: begin
        r_mask[1] = EDGE_MASK;
        reg_check(A_MASK_SNP, r_mask[1], {what, ": ORDER_MASK_SNP afterwards"});
      end
      EDGE_ILLEGAL: begin
        reg_check(A_CTRL, 32'd0, {what, ": CTRL afterwards"});
      end
      EDGE_CLEAR: begin
        if (!lclk_held) begin
          exp_err[4 + DAT] = 1'b0;
          reg_read(A_ERROR, v);
          if (v[12:0] != exp_err) begin
            fail($sformatf("%s: ERROR reads %h afterwards, expected %h", what, v, exp_err));
          end
        end
      end
      EDGE_LOAD: begin
        if (!lclk_held) begin
          wait_load_done();
          l_enable       = 1'b0;
          l_mask         = r_mask;
          l_qmap         = r_qmap;
          credit_allowed = 1'b0;
          observe_wait(edge_chan, edge_chan, 9, waited);
          if (!waited) begin
            fail($sformatf("%s: lclk keeps the masked opcode 9, so the LOAD of the reset defaults was lost", what));
          end
        end
      end
      default: begin
      end
    endcase
    if (lclk_held) begin
      lclk_reset_release();
      wait_load_done();
    end
    if (lclk_held || kind == EDGE_LOAD) begin
      edge_config();
    end
  endtask

  // the same accesses with hresetn untouched, for the wait-state bounds
  task automatic edge_reference();
    int          waits;
    bit          err;
    logic [31:0] rdata;
    for (int kind = EDGE_CTRL; kind <= EDGE_LOAD; kind++) begin
      if (kind == EDGE_CLEAR) begin
        int stray;
        stray = new_msg(DAT, 9, 0, 0);
        m_state[stray] = ST_DROPPED;
        push_raw(stray, 1, 1'b0);
        wait_sent(200, "reference ERROR clear");
        exp_err[4 + DAT] = 1'b1;
        idle(20);
      end
      @(negedge hclk);
      edge_address(kind);
      @(posedge hclk);
      follow_data_phase(edge_data(kind), $sformatf("reference %s", edge_kind_name(kind)), waits, err, rdata);
      edge_normal[kind] = waits;
      if (err != (kind == EDGE_ILLEGAL)) begin
        fail($sformatf("%s with hresetn untouched ends %s", edge_kind_name(kind), response_name(err)));
      end
      case (kind)
        EDGE_WRITE: begin
          r_mask[1] = EDGE_MASK;
        end
        EDGE_CLEAR: begin
          exp_err[4 + DAT] = 1'b0;
        end
        EDGE_LOAD: begin
          wait_load_done();
          l_enable = r_ctrl[0];
          l_mask   = r_mask;
          l_qmap   = r_qmap;
        end
        default: begin
        end
      endcase
      $display("tb: %s with hresetn untouched: %s after %0d wait states", edge_kind_name(kind), response_name(err),
               waits);
    end
    edge_config();
  endtask

  task automatic test_reset_access();
    real ats [4];
    int  phases [4];
    ats    = '{0.1, 0.35, 0.6, 0.85};
    phases = '{100, 380, 660, 940};
    fabric(16, 100);
    wait_quiet(8000, "before accesses at hresetn");
    credits_home(1500);
    edge_config();
    edge_chan = chan_of_queue(2, 0);
    edge_reference();
    for (int p = 0; p < 4; p++) begin
      for (int slot = SLOT_THIRD; slot >= SLOT_FALL; slot--) begin
        for (int kind = EDGE_CTRL; kind <= EDGE_LOAD; kind++) begin
          edge_round(kind, slot, ats[p], phases[p], 1'b0);
        end
      end
    end

    // accesses that need lclk while lrst_n is low end with ERROR
    for (int p = 0; p < 4; p += 2) begin
      for (int slot = 1; slot <= 2; slot++) begin
        for (int kind = EDGE_COUNTER; kind <= EDGE_LOAD; kind++) begin
          edge_round(kind, slot, ats[p], phases[p], 1'b1);
        end
      end
    end
  endtask

  // The address phase at the one edge of a short hresetn pulse is not taken
  // by the bus, which is in reset at that edge. hresetn rises before the next
  // edge, and the block may then hold the phase with hreadyout low until that
  // edge, where HREADY is high and the block lets it go: hreadyout is 1 from
  // there on, and nothing is written or started (interface specification,
  // sections 6.1 and 7.2).
  task automatic test_reset_short();
    real ats [2];
    int  phases [2];
    ats    = '{0.35, 0.85};
    phases = '{380, 940};
    fabric(16, 100);
    wait_quiet(8000, "before accesses at a short hresetn pulse");
    credits_home(1500);
    edge_config();
    edge_chan = chan_of_queue(2, 0);
    for (int p = 0; p < 2; p++) begin
      for (int kind = EDGE_CTRL; kind <= EDGE_LOAD; kind++) begin
        edge_round(kind, SLOT_SHORT, ats[p], phases[p], 1'b0);
      end
    end
  endtask

  // ===========================================================================
  // Minimum hresetn width
  // ===========================================================================
  // hresetn low for one hclk period (3.333 ns) must clear both flops of its
  // synchronizer at any phase. The pulse is placed at six points of an idle
  // bus, a register write, a LOAD, a counter read and an error clear. Every
  // hclk register must then read its default, STATUS must return to idle, a
  // new LOAD must apply and the counters must read exactly.
  localparam int PULSE_IDLE    = 0;
  localparam int PULSE_WRITE   = 1;
  localparam int PULSE_LOAD    = 2;
  localparam int PULSE_COUNTER = 3;
  localparam int PULSE_CLEAR   = 4;

  function automatic string pulse_kind_name(input int kind);
    case (kind)
      PULSE_IDLE:    return "an idle bus";
      PULSE_WRITE:   return "a write to LINK_CREDITS0";
      PULSE_LOAD:    return "a LOAD";
      PULSE_COUNTER: return "a read of IN1";
      default:       return "an ERROR clear";
    endcase
  endfunction

  // hresetn low for a given time, which abandons the master's transfer
  task automatic hreset_pulse(input real width);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    #(width);
    hresetn = 1'b1;
    default_regs();
  endtask

  task automatic hreset_width_round(input int kind, input real offset, input real width);
    logic [31:0] v;
    bit          err;
    bit          cut;
    bit          waited;
    int          falls;
    string       what;
    string       ending;

    what = $sformatf("a %0.3f ns hresetn pulse %0.3f ns into %s", width, offset, pulse_kind_name(kind));

    // lclk holds opcode 9 unmasked, and a LOAD would mask it
    wait_quiet(4000, what);
    credits_home(1500);
    custom_config();
    r_ctrl    = 32'd1;
    r_credits = '{300, 200, 150, 90};
    write_config();
    do_load();
    if (kind == PULSE_LOAD) begin
      r_mask[0] = 32'hFFFF_FDF0;
      reg_write(A_MASK_REQ, r_mask[0]);
    end
    if (kind == PULSE_CLEAR) begin
      int stray;
      stray = new_msg(DAT, 9, 0, 0);
      m_state[stray] = ST_DROPPED;
      push_raw(stray, 1, 1'b0);
      wait_sent(200, what);
      exp_err[4 + DAT] = 1'b1;
      idle(20);
      check_error_reg();
    end

    // the pulse, timed from the edge that takes the address phase
    falls = hreset_falls;
    cut   = 1'b0;
    fork
      begin
        case (kind)
          PULSE_WRITE:   ahb_xfer(A_CREDITS, 1'b1, 32'd7, 3'd2, v, err);
          PULSE_LOAD:    ahb_xfer(A_LOAD, 1'b1, 32'd1, 3'd2, v, err);
          PULSE_COUNTER: ahb_xfer(A_IN + 12'd4, 1'b0, '0, 3'd2, v, err);
          PULSE_CLEAR:   ahb_xfer(A_ERROR, 1'b1, 32'h0000_0080, 3'd2, v, err);
          default:       err = 1'b0;
        endcase
        cut = (hreset_falls != falls);
      end
      begin
        do begin
          @(posedge hclk);
        end while (kind != PULSE_IDLE && !(hsel && htrans[1] && hready));
        #(offset);
        hreset_pulse(width);
      end
    join
    if (kind == PULSE_IDLE) begin
      cut = 1'b1;
    end
    ending = "ends OKAY";
    if (cut) begin
      ending = "is cut";
    end
    repeat (3) @(posedge hclk);

    // registers at their defaults and STATUS idle
    check_defaults(what);
    wait_load_done();

    // A load or clear that ended OKAY before the pulse must take effect, and
    // one cut by it may or may not.
    if (kind == PULSE_LOAD) begin
      observe_wait(5, 5, 9, waited);
      if (waited) begin
        $display("tb: %s: the LOAD %s, lclk holds the old mask", what, ending);
      end else begin
        $display("tb: %s: the LOAD %s, lclk holds the new mask", what, ending);
      end
      if (!cut && waited) begin
        fail($sformatf("%s: the LOAD ends OKAY but lclk keeps the old ORDER_MASK_REQ", what));
      end
      l_mask[0] = waited ? 32'hFFFF_FFF0 : 32'hFFFF_FDF0;
    end
    if (kind == PULSE_CLEAR) begin
      reg_read(A_ERROR, v);
      $display("tb: %s: the clear %s, ERROR reads %h", what, ending, v);
      if (!cut && v[4 + DAT]) begin
        fail($sformatf("%s: the clear ends OKAY but ERROR still reads %h", what, v));
      end
      exp_err[4 + DAT] = v[4 + DAT];
      check_error_reg();
    end

    // both handshakes run again
    r_ctrl    = 32'd1;
    r_mask[0] = l_mask[0] ^ 32'h0000_0200;
    reg_write(A_CTRL, r_ctrl);
    reg_write(A_MASK_REQ, r_mask[0]);
    do_load();
    observe_wait(5, 5, 9, waited);
    if (waited != r_mask[0][9]) begin
      fail($sformatf("%s: a LOAD afterwards leaves opcode 9 waiting %0d, its mask bit %0d", what, waited,
                     r_mask[0][9]));
    end
    check_counters();
    check_error_reg();
  endtask

  // The pulse lasts one hclk period of the bench and starts away from an
  // edge, so that neither of its edges meets an hclk edge.
  task automatic test_hreset_width();
    real width;
    real offsets [6];
    measure_clocks();
    if (!$value$plusargs("hrst_pulse_ns=%f", width)) begin
      width = real'(hclk_ps) / 1000.0;
    end
    offsets = '{0.005, 0.8, 1.6, 2.4, 3.2, 4.0};
    fabric(16, 100);
    for (int kind = PULSE_IDLE; kind <= PULSE_CLEAR; kind++) begin
      foreach (offsets[i]) begin
        hreset_width_round(kind, offsets[i], width);
      end
    end
  endtask

  // ===========================================================================
  // Accesses cut by hresetn on a kept bus
  // ===========================================================================
  // The bus keeps its transfers through hresetn. A data phase in progress when
  // hresetn falls ends at the next edge with OKAY, in either cycle of an ERROR
  // response and in any wait state, and the block then serves the next access.
  // hresetn stays low over two edges and rises soon after the second, within
  // the register port's input budget. A held access is presented at the last
  // edge with hresetn low and kept by the bus after hresetn rises.
  localparam int CUT_ILLEGAL = 0;
  localparam int CUT_HELD    = 1;
  localparam int CUT_COUNTER = 2;
  localparam int CUT_CLEAR   = 3;

  function automatic string cut_kind_name(input int kind);
    case (kind)
      CUT_ILLEGAL: return "halfword write to CTRL";
      CUT_HELD:    return "write of 1 to CTRL held from an edge with hresetn low";
      CUT_COUNTER: return "read of IN0";
      default:     return "ERROR clear";
    endcase
  endfunction

  // Cut `step` edges after the edge that takes the address phase, `at` ns
  // after that edge. hresetn rises `rise` ns after an edge.
  task automatic cut_round(input int kind, input int step, input real at, input real rise);
    logic [31:0] v;
    bit          err;
    logic        ready_seen;
    logic        resp_seen;
    bit          want_ready;
    bit          want_resp;
    longint      fall_edge_ps;
    string       where;
    string       what;

    where = $sformatf("in wait state %0d", step + 1);
    if (kind == CUT_ILLEGAL) begin
      where = (step == 0) ? "in its first ERROR cycle" : "in its second ERROR cycle";
    end
    what = $sformatf("%s cut %s, hresetn falling %0.1f ns after an edge and rising %0.1f ns after one",
                     cut_kind_name(kind), where, at, rise);
    want_ready = kind == CUT_ILLEGAL && step == 1;
    want_resp  = kind == CUT_ILLEGAL;

    // set-up
    wait_quiet(4000, what);
    if (kind == CUT_CLEAR) begin
      int stray;
      stray = new_msg(DAT, 9, 0, 0);
      m_state[stray] = ST_DROPPED;
      push_raw(stray, 1, 1'b0);
      wait_sent(200, what);
      exp_err[4 + DAT] = 1'b1;
      idle(20);
      check_error_reg();
    end
    if (kind == CUT_HELD) begin
      @(posedge hclk);
      #(1.0);
      hresetn = 1'b0;
      @(posedge hclk);
    end

    // access and cut
    fork
      case (kind)
        CUT_ILLEGAL: ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd1, v, err);
        CUT_HELD:    ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd2, v, err);
        CUT_COUNTER: ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
        default:     ahb_xfer(A_ERROR, 1'b1, 32'h0000_0080, 3'd2, v, err);
      endcase
      begin
        do begin
          @(posedge hclk);
        end while (!(hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1));
        if (kind == CUT_HELD) begin
          #(rise);
          hresetn = 1'b1;
          default_regs();
        end
        repeat (step) @(posedge hclk);
        #(at);
        ready_seen = hreadyout;
        resp_seen  = hresp;
        hresetn    = 1'b0;
        @(posedge hclk);
        fall_edge_ps = now_ps();
        @(posedge hclk);
        #(rise);
        hresetn = 1'b1;
        default_regs();
      end
    join

    // response
    if (ready_seen !== want_ready || resp_seen !== want_resp) begin
      fail($sformatf("bench: %s: hreadyout %b and hresp %b as hresetn falls, expected %b and %b", what, ready_seen,
                     resp_seen, want_ready, want_resp));
    end
    if (ahb_end_ps != fall_edge_ps) begin
      fail($sformatf("%s: the data phase ends at %0.3f ns, not at the first edge after hresetn falls (%0.3f ns)",
                     what, real'(ahb_end_ps) / 1000.0, real'(fall_edge_ps) / 1000.0));
    end
    if (err) begin
      fail($sformatf("%s ends with ERROR at the first edge after hresetn falls, expected OKAY", what));
    end
    $display("tb: %s: %s at the first edge after hresetn falls", what, response_name(err));

    // back in service, from an access held after the rise
    case (kind)
      CUT_ILLEGAL: begin
        ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd1, v, err);
        expect_error(err, {what, ": the next halfword write to CTRL"});
        reg_check(A_CTRL, 32'd0, {what, ": CTRL afterwards"});
      end
      CUT_HELD: begin
        reg_check(A_CTRL, 32'd0, {what, ": CTRL afterwards"});
      end
      CUT_COUNTER: begin
        reg_read(A_IN, v);
        if (v != in_cnt[REQ]) begin
          fail($sformatf("%s: IN0 afterwards reads %0d, %0d Req messages were stored", what, v, in_cnt[REQ]));
        end
      end
      default: begin
        wait_load_done();
        reg_read(A_ERROR, v);
        $display("tb: %s: ERROR afterwards reads %h", what, v);
        reg_write(A_ERROR, 32'h0000_0080);
        exp_err[4 + DAT] = 1'b0;
        check_error_reg();
      end
    endcase
    if (kind == CUT_ILLEGAL || kind == CUT_HELD) begin
      r_ctrl = 32'd1;
      reg_write(A_CTRL, r_ctrl);
      reg_check(A_CTRL, r_ctrl, {what, ": CTRL after a write of 1"});
    end
  endtask

  // The counter read waits about six edges and the clear about nine, so
  // their cuts move through the wait. hresetn rises at five points within
  // 1.5 ns of an edge, turning from case to case.
  task automatic test_hreset_cut();
    real ats [5];
    real rises [5];
    int  n;
    ats   = '{0.3, 1.0, 1.7, 2.4, 3.0};
    rises = '{0.2, 0.5, 0.8, 1.1, 1.4};
    fabric(16, 100);
    if (!l_enable) begin
      configure();
    end
    random_traffic(40, 30, 10);
    wait_quiet(8000, "before accesses cut by hresetn");
    credits_home(1500);

    @(negedge hclk);
    bus_kept = 1'b1;
    for (int p = 0; p < 5; p++) begin
      n = 6 * p;
      cut_round(CUT_ILLEGAL, 0, ats[p], rises[n % 5]);
      cut_round(CUT_ILLEGAL, 1, ats[p], rises[(n + 1) % 5]);
      cut_round(CUT_HELD, 1, ats[p], rises[(n + 2) % 5]);
      cut_round(CUT_HELD, 2, ats[p], rises[(n + 3) % 5]);
      cut_round(CUT_COUNTER, p, ats[p], rises[(n + 4) % 5]);
      cut_round(CUT_CLEAR, p * 7 / 4, ats[p], rises[(n + 5) % 5]);
    end
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    bus_kept = 1'b0;
  endtask

  // ===========================================================================
  // LINK_CREDITS above the field and at zero
  // ===========================================================================
  // A LINK_CREDITS write above the class capacity stores the capacity, for
  // any value of bits 31:10, and a write of 0 stores 0. A class whose
  // LINK_CREDITS is 0 when the advertisement starts advertises nothing, and
  // its partner sends nothing of the class until the register is written
  // non-zero and an lclk reset follows.
  function automatic int clamp_credits(input int c, input logic [31:0] value);
    if (value > 32'(CAPACITY[c])) begin
      return CAPACITY[c];
    end
    return int'(value);
  endfunction

  task automatic check_advertised(input string what);
    bit home;
    credits_settle(1500, home);
    idle(200);
    for (int c = 0; c < 4; c++) begin
      if (held[c] != adv[c]) begin
        fail($sformatf("%s: the partner holds %0d %s credits, LINK_CREDITS%0d stores %0d", what, held[c],
                       class_name(c), c, adv[c]));
      end
    end
    $display("tb: %s: %0d %0d %0d %0d credits advertised", what, held[REQ], held[SNP], held[RSP], held[DAT]);
  endtask

  task automatic write_raw_credits(input logic [31:0] raw [4]);
    for (int c = 0; c < 4; c++) begin
      reg_write(A_CREDITS + 12'(4 * c), raw[c]);
      r_credits[c] = clamp_credits(c, raw[c]);
    end
  endtask

  task automatic test_credit_clamp();
    logic [31:0] values [11];
    logic [31:0] raw [4];
    int          id;

    // readback
    values = '{32'h0000_0400, 32'hFFFF_FFFF, 32'h8000_0005, 32'h0001_0000, 32'h0000_07FF, 32'h0000_0201,
               32'h0000_0200, 32'h0000_0101, 32'h0000_0100, 32'h0000_0005, 32'h0000_0000};
    for (int c = 0; c < 4; c++) begin
      foreach (values[i]) begin
        reg_write(A_CREDITS + 12'(4 * c), values[i]);
        reg_check(A_CREDITS + 12'(4 * c), 32'(clamp_credits(c, values[i])),
                  $sformatf("LINK_CREDITS%0d after a write of %h", c, values[i]));
      end
    end

    // the automatic load after an lclk reset
    fabric(16, 100);
    wait_quiet(8000, "before LINK_CREDITS at 0");
    credits_home(1500);
    r_ctrl = 32'd1;
    reg_write(A_CTRL, r_ctrl);
    raw = '{32'h0000_0400, 32'h0000_0000, 32'h8000_0005, 32'hFFFF_FFFF};
    write_raw_credits(raw);
    lclk_reset(6, 1'b0);
    wait_load_done();
    check_advertised("automatic load of LINK_CREDITS 400, 0, 80000005, FFFFFFFF");

    // nothing of the class leaves the partner, even after a LOAD of a
    // non-zero value, until an lclk reset
    id = send(SNP, 3, 0, 0);
    idle(300);
    if (m_state[id] != ST_PENDING) begin
      fail("a Snp is sent with LINK_CREDITS1 at 0");
    end
    r_credits[SNP] = 8;
    reg_write(A_CREDITS + 12'd4, 32'd8);
    do_load();
    idle(300);
    if (m_state[id] != ST_PENDING) begin
      fail("a Snp is sent after LINK_CREDITS1 is loaded non-zero without an lclk reset");
    end
    lclk_reset(6, 1'b0);
    wait_load_done();
    wait_accepted(id, 2000, "Snp after LINK_CREDITS1 is set to 8 and lclk is reset");
    check_advertised("automatic load with LINK_CREDITS1 set to 8");

    // the first LOAD with CTRL.enable 1 after an lclk reset
    wait_quiet(8000, "before LINK_CREDITS at 0");
    r_ctrl = 32'd0;
    reg_write(A_CTRL, r_ctrl);
    lclk_reset(6, 1'b0);
    wait_load_done();
    raw = '{32'h0000_0000, 32'h8000_0005, 32'h0001_0000, 32'h0000_0400};
    write_raw_credits(raw);
    r_ctrl = 32'd1;
    reg_write(A_CTRL, r_ctrl);
    do_load();
    check_advertised("LOAD of LINK_CREDITS 0, 80000005, 10000, 400 with CTRL.enable 1");
    id = send(REQ, 4, 0, 0);
    idle(300);
    if (m_state[id] != ST_PENDING) begin
      fail("a Req is sent with LINK_CREDITS0 at 0");
    end

    // capacity again
    r_credits = CAPACITY;
    write_config();
    lclk_reset(6, 1'b0);
    wait_load_done();
    wait_accepted(id, 2000, "Req after LINK_CREDITS0 is set to 512 and lclk is reset");
    credits_home(1500);
  endtask

  `include "rxl_tb_release.svh"

  // ===========================================================================
  // Run
  // ===========================================================================
  // Each test runs in a process of its own, which keeps the simulator build small.
  int test_id = 0;
  bit test_done = 1'b0;

  initial begin
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 2);
    test_traffic();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 3);
    test_random();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 4);
    test_pairs();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 5);
    test_fence();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 6);
    test_hreset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 7);
    test_lreset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 8);
    test_idle_credit();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 9);
    test_regs();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 10);
    test_capacity();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 11);
    test_contention();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 12);
    test_load_clear();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 13);
    test_cmd_pairs();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 14);
    test_cmd_pairs_lreset();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 15);
    test_reset_width();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 16);
    test_reset_access();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 17);
    test_hreset_width();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 18);
    test_credit_clamp();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 19);
    test_cmd_pairs_lreset_phases();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 20);
    test_reset_width_phases();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 21);
    test_cmd_pairs_phases();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 22);
    test_reset_short();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 23);
    test_hreset_cut();
    test_done = 1'b1;
  end


  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    rng_state = seed * 32'h9E37_79B1 + 32'h2545_F491;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    for (int i = 0; i < MAX_ID; i++) begin
      m_state[i] = ST_FREE;
      f_valid[i] = 1'b0;
    end
    $display("tb: test %s seed %0d lclk %0.3f ns hclk %0.3f ns", test_name, seed, lclk_period, hclk_period);
    bring_up();
    case (test_name)
      "workload":    test_id = 1;
      "traffic":     test_id = 2;
      "random":      test_id = 3;
      "pairs":       test_id = 4;
      "fence":       test_id = 5;
      "hreset":      test_id = 6;
      "lreset":      test_id = 7;
      "idle_credit": test_id = 8;
      "regs":        test_id = 9;
      "capacity":    test_id = 10;
      "contention":  test_id = 11;
      "load_clear":  test_id = 12;
      "cmd_pairs":   test_id = 13;
      "cmd_pairs_lreset": test_id = 14;
      "reset_width": test_id = 15;
      "reset_access": test_id = 16;
      "hreset_width": test_id = 17;
      "credit_clamp": test_id = 18;
      "cmd_pairs_lreset_phases": test_id = 19;
      "reset_width_phases": test_id = 20;
      "cmd_pairs_phases": test_id = 21;
      "reset_short": test_id = 22;
      "hreset_cut":  test_id = 23;
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_done);
    finish_run();
    idle(2);
    if (!failing) begin
      $display("tb: %0d lclk cycles, %0d flit halves", cyc, halves_sent);
      $display("BENCH PASS");
      $finish;
    end
    fail_stop = 1'b1;
  end

endmodule
