--- a/tb/rxl_tb.sv
+++ b/tb/rxl_tb.sv
@@ -2733,6 +2733,10 @@
     probe_config("after lclk reset during a load", alt);
     random_traffic(600, 30, 10);
     wait_sent(20000, "traffic after the last lclk reset");
+
+    // The sign-off allows twelve runs, so these cases extend this one.
+    test_cmd_pairs_lreset();
+    test_reset_width();
   endtask
 
   // ===========================================================================
@@ -3083,6 +3087,10 @@
     reg_write(A_MASK_SNP, r_mask[1]);
     random_traffic(300, 30, 10);
     wait_sent(5000, "traffic after hresetn");
+
+    // The sign-off allows twelve runs, so these cases extend this one.
+    test_load_clear();
+    test_cmd_pairs();
   endtask
 
   // ===========================================================================
@@ -3566,6 +3574,520 @@
   endtask
 
   // ===========================================================================
+  // Command pairs on the load handshake
+  // ===========================================================================
+  // Two commands in consecutive address phases: the second address phase
+  // overlaps the data phase of the first. Each round starts from an lclk reset
+  // into set A, with ERROR bits 7 (Dat framing) and 10 (Rsp saturation) set,
+  // and writes set B to the registers without loading it.
+  localparam int PAIR_LOAD_CLEAR  = 0;
+  localparam int PAIR_LOAD_LOAD   = 1;
+  localparam int PAIR_CLEAR_LOAD  = 2;
+  localparam int PAIR_CLEAR_CLEAR = 3;
+  localparam int PAIR_LOAD_READ   = 4;
+  localparam int PAIR_LOAD_ZERO   = 5;
+
+  int probe_a [2];
+  int probe_b [2];
+
+  function automatic string pair_name(input int kind);
+    case (kind)
+      PAIR_LOAD_CLEAR:  return "LOAD then ERROR clear";
+      PAIR_LOAD_LOAD:   return "LOAD then LOAD";
+      PAIR_CLEAR_LOAD:  return "ERROR clear then LOAD";
+      PAIR_CLEAR_CLEAR: return "ERROR clear then ERROR clear";
+      PAIR_LOAD_READ:   return "LOAD then IN2 read";
+      default:          return "LOAD then ERROR write of zeros";
+    endcase
+  endfunction
+
+  function automatic string response_name(input bit err);
+    if (err) begin
+      return "ERROR";
+    end
+    return "OKAY";
+  endfunction
+
+  // set A is in force before a pair, set B is written behind it
+  function automatic void pair_set(input bit set_b, input bit enable);
+    r_ctrl    = {31'd0, enable};
+    r_mask[1] = 32'hFFFF_FF0F;
+    if (set_b) begin
+      set_b_map(r_qmap);
+      r_mask[0] = 32'hFFFF_FF0F;
+      r_credits = '{40, 32, 24, 16};
+    end else begin
+      set_a_map(r_qmap);
+      r_mask[0] = 32'hFFFF_FFF0;
+      r_credits = '{64, 48, 40, 24};
+    end
+  endfunction
+
+  // channels that share a queue in one set only, and not in the defaults
+  function automatic void find_probe_channels();
+    int map_a [CHANNELS];
+    int map_b [CHANNELS];
+    set_a_map(map_a);
+    set_b_map(map_b);
+    probe_a = '{-1, -1};
+    probe_b = '{-1, -1};
+    for (int i = 0; i < CHANNELS; i++) begin
+      for (int j = 0; j < CHANNELS; j++) begin
+        if (i != j && i % queues != j % queues) begin
+          if (probe_a[0] < 0 && map_a[i] == map_a[j] && map_b[i] != map_b[j]) begin
+            probe_a = '{i, j};
+          end
+          if (probe_b[0] < 0 && map_b[i] == map_b[j] && map_a[i] != map_a[j]) begin
+            probe_b = '{i, j};
+          end
+        end
+      end
+    end
+    if (probe_a[0] < 0 || probe_b[0] < 0) begin
+      fail("bench: no channel pairs tell sets A and B apart");
+    end
+  endfunction
+
+  // Four probes: a queue shared in A only, one shared in B only, opcode 0
+  // (masked in A only) and opcode 4 (masked in B only).
+  task automatic observe_set(output string name);
+    bit seen [4];
+    observe_wait(probe_a[0], probe_a[1], 31, seen[0]);
+    observe_wait(probe_b[0], probe_b[1], 31, seen[1]);
+    observe_wait(0, 0, 0, seen[2]);
+    observe_wait(0, 0, 4, seen[3]);
+    if (seen[0] && !seen[1] && !seen[2] && seen[3]) begin
+      name = "set A";
+    end else if (!seen[0] && seen[1] && seen[2] && !seen[3]) begin
+      name = "set B";
+    end else if (!seen[0] && !seen[1] && seen[2] && seen[3]) begin
+      name = "the reset defaults";
+    end else begin
+      name = $sformatf("a mix (probes %0d%0d%0d%0d)", seen[0], seen[1], seen[2], seen[3]);
+    end
+  endtask
+
+  // link credits at the partner once the advertisement has run
+  task automatic credits_settle(input int limit, output bit home);
+    int t0;
+    t0   = cyc;
+    home = 1'b0;
+    while (!home && cyc - t0 < limit) begin
+      @(posedge lclk);
+      home = 1'b1;
+      for (int c = 0; c < 4; c++) begin
+        if (held[c] != (l_enable ? adv[c] : 0)) begin
+          home = 1'b0;
+        end
+      end
+    end
+  endtask
+
+  task automatic pair_base(input bit running);
+    int stray;
+    wait_quiet(8000, "before a command pair");
+    credits_home(1500);
+    fabric(0, 100, 1'b0);
+    for (int c = 0; c < 4; c++) begin
+      fab_size[c] = 0;
+    end
+    pair_set(1'b0, running);
+    write_config();
+    lclk_reset(6, 1'b0);
+    wait_load_done();
+
+    // Rsp fabric credit saturation
+    fab_pool[RSP]  = 256;
+    fab_limit[RSP] = 256;
+    fab_on[RSP]    = 1'b1;
+    idle(300);
+    fab_adjust[RSP]  = 1;
+    exp_err[8 + RSP] = 1'b1;
+
+    // stray Dat chunk
+    stray = new_msg(DAT, 9, 0, 0);
+    m_state[stray] = ST_DROPPED;
+    push_raw(stray, 1, 1'b0);
+    wait_sent(200, "stray chunk before a command pair");
+    exp_err[4 + DAT] = 1'b1;
+
+    // traffic under set A
+    if (running) begin
+      credits_home(1500);
+      fabric(16, 100);
+      random_traffic(80, 30, 10);
+      wait_sent(8000, "traffic before a command pair");
+      wait_quiet(8000, "traffic before a command pair");
+      credits_home(1500);
+    end
+    idle(20);
+    check_error_reg();
+
+    // set B, written but not loaded
+    pair_set(1'b1, 1'b1);
+    write_config();
+  endtask
+
+  // A cut of -1 runs the pair alone. Otherwise lrst_n falls alone, hresetn
+  // high, after that many hclk edges of the pair, and stays low 13 lclk
+  // periods, above the minimum width of the next section.
+  task automatic cmd_pair(input int kind, input bit running, input int cut);
+    bit          loads;
+    bit          first_load;
+    bit          second_read;
+    bit          okay_allowed [2];
+    bit          error_allowed [2];
+    bit          home;
+    int          stored;
+    logic [31:0] data [2];
+    logic [31:0] err_read;
+    logic [12:0] err_before;
+    string       what;
+    string       wrong;
+    string       want_set;
+    string       set_name;
+    string       read_text;
+
+    what = pair_name(kind);
+    if (running) begin
+      what = {what, ", traffic before it"};
+    end else begin
+      what = {what, ", enable set by the load"};
+    end
+    if (cut >= 0) begin
+      what = $sformatf("%s, lrst_n %0d hclk edges in", what, cut);
+    end
+    pair_base(running);
+    err_before  = exp_err;
+    stored      = in_cnt[RSP];
+    first_load  = (kind != PAIR_CLEAR_LOAD && kind != PAIR_CLEAR_CLEAR);
+    loads       = (kind != PAIR_CLEAR_CLEAR);
+    second_read = (kind == PAIR_LOAD_READ);
+
+    // the pair
+    case (kind)
+      PAIR_LOAD_CLEAR:  data = '{32'd1, 32'hFFFF_FFFF};
+      PAIR_LOAD_LOAD:   data = '{32'd1, 32'd1};
+      PAIR_CLEAR_LOAD:  data = '{32'hFFFF_FFFF, 32'd1};
+      PAIR_CLEAR_CLEAR: data = '{32'h0000_0080, 32'h0000_0400};
+      PAIR_LOAD_READ:   data = '{32'd1, 32'd0};
+      default:          data = '{32'd1, 32'd0};
+    endcase
+    pp_count = 0;
+    pipe_op(first_load ? A_LOAD : A_ERROR, 1'b1, data[0]);
+    case (kind)
+      PAIR_LOAD_CLEAR:  pipe_op(A_ERROR, 1'b1, data[1]);
+      PAIR_LOAD_LOAD:   pipe_op(A_LOAD, 1'b1, data[1]);
+      PAIR_CLEAR_LOAD:  pipe_op(A_LOAD, 1'b1, data[1]);
+      PAIR_CLEAR_CLEAR: pipe_op(A_ERROR, 1'b1, data[1]);
+      PAIR_LOAD_READ:   pipe_op(A_IN + 12'd8, 1'b0, data[1]);
+      default:          pipe_op(A_ERROR, 1'b1, data[1]);
+    endcase
+    if (loads && r_ctrl[0]) begin
+      credit_allowed = 1'b1;
+      if (!adv_started) begin
+        adv         = r_credits;
+        adv_started = 1'b1;
+      end
+    end
+    @(posedge hclk);
+    if (cut < 0) begin
+      pipe_run();
+    end else begin
+      fork
+        pipe_run();
+        begin
+          repeat (cut) @(posedge hclk);
+          lclk_reset(12, 1'b0);
+        end
+      join
+    end
+    wait_load_done();
+
+    // Responses of the interface specification, sections 6.3 to 6.5 and 8.
+    // STATUS.load_busy is 1 from a LOAD write on (section 6.2), so a LOAD or
+    // a clear in the next address phase meets a busy load. A clear holds the
+    // next address phase in wait states until the command channel is idle,
+    // so a LOAD or clear behind it starts on an idle channel.
+    okay_allowed  = '{1'b1, 1'b1};
+    error_allowed = '{1'b0, 1'b0};
+    if (kind == PAIR_LOAD_CLEAR || kind == PAIR_LOAD_LOAD) begin
+      okay_allowed[1]  = 1'b0;
+      error_allowed[1] = 1'b1;
+    end
+
+    // The specification does not say whether a write of zeros to ERROR is
+    // refused while a load is busy (section 6.5), so both responses pass.
+    if (kind == PAIR_LOAD_ZERO) begin
+      error_allowed[1] = 1'b1;
+    end
+
+    // Under lrst_n a clear, and an access behind it, may end before or after
+    // STATUS.lclk_reset is seen, so either response passes. A counter read
+    // ends with ERROR, or with OKAY and the count from before the reset when
+    // its snapshot came first (section 6.4).
+    if (cut >= 0) begin
+      error_allowed[1] = 1'b1;
+      if (!first_load) begin
+        error_allowed[0] = 1'b1;
+      end
+    end
+
+    // ERROR bits cleared
+    for (int i = 0; i < 2; i++) begin
+      bit is_clear;
+      bit clears;
+      is_clear = (i == 0) ? !first_load
+                          : (kind == PAIR_LOAD_CLEAR || kind == PAIR_CLEAR_CLEAR || kind == PAIR_LOAD_ZERO);
+      clears   = okay_allowed[i] && (!error_allowed[i] || !pp_err[i]);
+      if (is_clear && clears) begin
+        exp_err = exp_err & ~data[i][12:0];
+      end
+    end
+
+    // set in force
+    if (loads || cut >= 0) begin
+      l_enable       = r_ctrl[0];
+      l_mask         = r_mask;
+      l_qmap         = r_qmap;
+      credit_allowed = l_enable;
+      want_set       = "set B";
+    end else begin
+      want_set = "set A";
+    end
+
+    // outcome
+    reg_read(A_ERROR, err_read);
+    credits_settle(600, home);
+    read_text = "";
+    if (second_read && !pp_err[1]) begin
+      read_text = $sformatf(" with %0d", pp_rdata[1]);
+    end
+    $display("tb: %s: %s, %s%s, ERROR %h before, %h after, partner credits %0d %0d %0d %0d", what,
+             response_name(pp_err[0]), response_name(pp_err[1]), read_text, err_before, err_read[12:0],
+             held[REQ], held[SNP], held[RSP], held[DAT]);
+    wrong = "";
+    for (int i = 0; i < 2; i++) begin
+      if (pp_err[i] ? !error_allowed[i] : !okay_allowed[i]) begin
+        wrong = $sformatf("%s; access %0d of the pair ends %s", wrong, i + 1, response_name(pp_err[i]));
+      end
+    end
+    if (second_read && !pp_err[1] && pp_rdata[1] != stored) begin
+      wrong = $sformatf("%s; IN2 reads %0d, %0d Rsp messages were stored", wrong, pp_rdata[1], stored);
+    end
+    if (err_read[12:0] != exp_err || err_read[31:13] != '0) begin
+      wrong = $sformatf("%s; ERROR reads %h, expected %h", wrong, err_read, exp_err);
+    end
+    if (!home) begin
+      wrong = $sformatf("%s; partner holds %0d %0d %0d %0d link credits, expected %0d %0d %0d %0d", wrong,
+                        held[REQ], held[SNP], held[RSP], held[DAT], l_enable ? adv[REQ] : 0,
+                        l_enable ? adv[SNP] : 0, l_enable ? adv[RSP] : 0, l_enable ? adv[DAT] : 0);
+    end
+    if (wrong != "") begin
+      fail($sformatf("%s%s", what, wrong));
+      return;
+    end
+
+    // configuration in lclk
+    if (l_enable) begin
+      fabric(16, 100);
+      observe_set(set_name);
+      if (set_name != want_set) begin
+        fail($sformatf("%s: lclk holds %s, expected %s", what, set_name, want_set));
+      end
+    end
+    check_counters();
+  endtask
+
+  task automatic test_load_clear();
+    find_probe_channels();
+    cmd_pair(PAIR_LOAD_CLEAR, 1'b0, -1);
+    cmd_pair(PAIR_LOAD_CLEAR, 1'b1, -1);
+  endtask
+
+  task automatic test_cmd_pairs();
+    find_probe_channels();
+    for (int kind = PAIR_LOAD_LOAD; kind <= PAIR_LOAD_ZERO; kind++) begin
+      cmd_pair(kind, 1'b0, -1);
+      cmd_pair(kind, 1'b1, -1);
+    end
+  endtask
+
+  task automatic test_cmd_pairs_lreset();
+    int cuts [5];
+    cuts = '{1, 2, 4, 7, 10};
+    find_probe_channels();
+    for (int kind = PAIR_LOAD_CLEAR; kind <= PAIR_LOAD_READ; kind++) begin
+      for (int i = 0; i < 5; i++) begin
+        cmd_pair(kind, 1'b1, cuts[i]);
+      end
+    end
+  endtask
+
+  // ===========================================================================
+  // Minimum lrst_n width
+  // ===========================================================================
+  // lrst_n must stay low for three hclk periods, 10.0 ns at 300 MHz (nine
+  // lclk periods). lrst_n resets the lclk domain at once, but the hclk side
+  // learns of it late: up to one hclk period until an edge samples it, one
+  // through the second synchronizer flop, and one more until the load and
+  // snapshot requests drop. The dropped request takes two lclk edges into
+  // lclk, which the lclk reset synchronizer covers: the domain stays in reset
+  // until the third lclk edge after lrst_n rises. Worst case, an hclk edge
+  // falls just before lrst_n and an lclk edge on the third hclk edge after it.
+  //
+  // Below that width lclk may leave reset while a request from before the
+  // reset is still up. A pending LOAD is then applied after the reset, and at
+  // some phases no automatic load follows. A counter read ends with ERROR
+  // down to a pulse that hclk samples at all, one hclk less one lclk period
+  // (2.2 ns), below which it ends OKAY with a count taken across the reset.
+  longint lclk_rise_ps = 0;
+  longint lclk_ps;
+  longint hclk_ps;
+
+  always @(posedge lclk) begin : lclk_edge_time
+    lclk_rise_ps = now_ps();
+  end
+
+  // $realtime goes through a real first: Verilator rounds it to whole ns
+  // when it is cast in one expression
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  task automatic measure_clocks();
+    longint t;
+    @(posedge lclk);
+    t = now_ps();
+    @(posedge lclk);
+    lclk_ps = now_ps() - t;
+    @(posedge hclk);
+    t = now_ps();
+    @(posedge hclk);
+    hclk_ps = now_ps() - t;
+  endtask
+
+  // The bench's clocks drift by 2 ps per hclk cycle, so every phase comes
+  // round. Returns at the hclk edge after which a cut `edges` edges later has
+  // an lclk edge 3 to 5 ps before the third hclk edge after the cut, where a
+  // pulse a few ps under the width leaves a LOAD applied stale. With the two
+  // edges together the stale load's reload drop is seen in hclk after the
+  // reset release, and the automatic load still runs.
+  task automatic wait_cut_phase(input int edges);
+    longint gap;
+    for (int i = 0; i < 1200; i++) begin
+      @(posedge hclk);
+      gap = (now_ps() + (edges + 3) * hclk_ps - lclk_rise_ps) % lclk_ps;
+      if (gap >= 3 && gap <= 5) begin
+        return;
+      end
+    end
+    $display("tb: the clocks keep a fixed phase, cut with an lclk edge %0d ps before the worst case", gap);
+  endtask
+
+  // lrst_n low for a given time, at any point of the clocks
+  task automatic lclk_pulse(input real width);
+    lrst_n         = 1'b0;
+    credit_allowed = 1'b0;
+    sb_lclk_reset();
+    #(width);
+    lrst_n    = 1'b1;
+    fab_hold  = 4;
+    fab_wake  = fab_wake_after;
+    fab_open  = 1'b0;
+    lrst_rise = cyc + 1;
+    expect_reload();
+  endtask
+
+  task automatic test_reset_width();
+    real width;
+    int  chan;
+    measure_clocks();
+    if (!$value$plusargs("lrst_pulse_ns=%f", width)) begin
+      width = 3.0 * real'(hclk_ps) / 1000.0;
+    end
+    $display("tb: lrst_n pulses of %0.3f ns, hclk %0d ps, lclk %0d ps", width, hclk_ps, lclk_ps);
+    custom_config();
+    r_credits = '{64, 48, 40, 24};
+    configure();
+    fabric(16, 100);
+
+    // counter reads cut from the address phase to past the end
+    for (int edges = 1; edges <= 7; edges++) begin
+      logic [31:0] v;
+      bit          err;
+      int          stored;
+      random_traffic(40, 30, 10);
+      wait_sent(8000, "traffic before a cut counter read");
+      wait_quiet(8000, "traffic before a cut counter read");
+      stored = in_cnt[REQ];
+      wait_cut_phase(edges);
+      fork
+        ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
+        begin
+          repeat (edges) @(posedge hclk);
+          #0.001;
+          lclk_pulse(width);
+        end
+      join
+      if (err) begin
+        $display("tb: counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in ends ERROR", width, edges);
+      end else begin
+        $display("tb: counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in ends OKAY with %0d, %0d stored before",
+                 width, edges, v, stored);
+      end
+      if (!err && v != stored) begin
+        fail($sformatf("counter read cut by a %0.3f ns lrst_n pulse %0d hclk edges in ends OKAY with %0d, %0d were stored before the reset",
+                       width, edges, v, stored));
+      end
+      wait_load_done();
+      credits_home(1500);
+      check_counters();
+      check_error_reg();
+    end
+
+    // A LOAD with ORDER_MASK_REQ written behind it, cut: the automatic load
+    // after the reset carries the mask written behind, which masks opcode 9.
+    chan = chan_of_queue(2, 0);
+    for (int edges = 2; edges <= 5; edges++) begin
+      bit waited;
+      wait_quiet(8000, "before a cut LOAD");
+      credits_home(1500);
+      r_mask[0] = 32'hFFFF_FFFF;
+      reg_write(A_MASK_REQ, r_mask[0]);
+      do_load();
+      pp_count = 0;
+      pipe_op(A_LOAD, 1'b1, 32'd1);
+      pipe_op(A_MASK_REQ, 1'b1, 32'hFFFF_FDFF);
+      r_mask[0] = 32'hFFFF_FDFF;
+      wait_cut_phase(edges);
+      fork
+        pipe_run();
+        begin
+          repeat (edges) @(posedge hclk);
+          #0.001;
+          lclk_pulse(width);
+        end
+      join
+      if (pp_err[0] || pp_err[1]) begin
+        fail("LOAD and the write behind it end with ERROR before the lclk reset is seen");
+      end
+      wait_load_done();
+      credits_home(1500);
+      observe_wait(chan, chan, 9, waited);
+      if (!waited) begin
+        $display("tb: LOAD cut by a %0.3f ns lrst_n pulse %0d hclk edges in: the mask written behind it is in force",
+                 width, edges);
+      end else begin
+        fail($sformatf("LOAD cut by a %0.3f ns lrst_n pulse %0d hclk edges in: lclk keeps the mask the LOAD carried, not the register value at the automatic load",
+                       width, edges));
+      end
+    end
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
   // Each test runs in a process of its own, which keeps the simulator build small.
@@ -3638,6 +4160,30 @@
     test_done = 1'b1;
   end
 
+  initial begin
+    wait (test_id == 12);
+    test_load_clear();
+    test_done = 1'b1;
+  end
+
+  initial begin
+    wait (test_id == 13);
+    test_cmd_pairs();
+    test_done = 1'b1;
+  end
+
+  initial begin
+    wait (test_id == 14);
+    test_cmd_pairs_lreset();
+    test_done = 1'b1;
+  end
+
+  initial begin
+    wait (test_id == 15);
+    test_reset_width();
+    test_done = 1'b1;
+  end
+
 
   // ===========================================================================
   initial begin
@@ -3669,6 +4215,10 @@
       "regs":        test_id = 9;
       "capacity":    test_id = 10;
       "contention":  test_id = 11;
+      "load_clear":  test_id = 12;
+      "cmd_pairs":   test_id = 13;
+      "cmd_pairs_lreset": test_id = 14;
+      "reset_width": test_id = 15;
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait (test_done);
