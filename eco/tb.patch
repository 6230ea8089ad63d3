diff --git a/tb/rxl_tb.sv b/tb/rxl_tb.sv
index 081287f..3089082 100644
--- a/tb/rxl_tb.sv
+++ b/tb/rxl_tb.sv
@@ -905,7 +905,21 @@ module rxl_tb;
     end
   end
 
-  assign hready = bus_owned ? hreadyout : 1'b1;
+  // With bus_kept set, the bus and its master have a reset of their own
+  // (interface specification, section 7.2). The bus then takes an address
+  // phase at every edge with HREADY high, hresetn low included, and keeps a
+  // data phase that hresetn cuts. Switch it only on an idle bus.
+  bit  bus_kept = 1'b0;
+  bit  kept_owned = 1'b0;
+  wire owned = bus_kept ? kept_owned : bus_owned;
+
+  always @(posedge hclk) begin : kept_phase
+    if (hready === 1'b1) begin
+      kept_owned <= hsel && htrans[1];
+    end
+  end
+
+  assign hready = owned ? hreadyout : 1'b1;
 
   always @(negedge hresetn) begin : hreset_count
     hreset_falls++;
@@ -928,16 +942,40 @@ module rxl_tb;
       if (!hresetn && hreadyout !== 1'b1) begin
         fail("hreadyout low while hresetn is low");
       end
-      if (hresetn && !bus_owned && hreadyout !== 1'b1 && !(reset_phase_seen && hreadyout === 1'b0)) begin
+      if (hresetn && !owned && hreadyout !== 1'b1 && !(reset_phase_seen && hreadyout === 1'b0)) begin
         fail("hreadyout low while the block owns no data phase");
       end
-      if (hresetn && !bus_owned && hresp !== 1'b0) begin
+      if (hresetn && !owned && hresp !== 1'b0) begin
         fail("hresp high while the block owns no data phase");
       end
     end
     reset_phase_seen = !hresetn && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1;
   end
 
+  // AHB-Lite response rule at every edge, on the bus's HRESP, which is the
+  // block's hresp in a data phase that it owns and OKAY otherwise. An ERROR
+  // sampled with HREADY high needs HRESP high and HREADY low at the edge
+  // before. At an edge with hresetn low the block's hresp must be 0 and
+  // HREADY high, also in a data phase that hresetn cut.
+  bit error_first = 1'b0;
+
+  always @(posedge hclk) begin : response_monitor
+    logic bus_resp;
+    real  now;
+    bus_resp = owned ? hresp : 1'b0;
+    now      = $realtime;
+    if (running) begin
+      if (!hresetn && (hready !== 1'b1 || hresp !== 1'b0)) begin
+        fail($sformatf("HREADY %b and hresp %b at %0.3f ns with hresetn low, expected 1 and 0", hready, hresp, now));
+      end
+      if (bus_resp === 1'b1 && hready === 1'b1 && !error_first) begin
+        fail($sformatf("one-cycle ERROR: HRESP 1 with HREADY 1 at %0.3f ns, no earlier edge of HRESP 1 and HREADY 0",
+                       now));
+      end
+    end
+    error_first = bus_resp === 1'b1 && hready === 1'b0;
+  end
+
   // ===========================================================================
   // AHB-Lite master
   // ===========================================================================
@@ -948,6 +986,13 @@ module rxl_tb;
   logic [31:0] ahb_rdata;
   bit          ahb_err;
   bit          ahb_req = 1'b0;
+  longint      ahb_end_ps;
+
+  // A master reset with the bus drops its transfer when hresetn is low or
+  // has fallen since the transfer began. On a kept bus nothing is dropped.
+  function automatic bit master_reset(input int falls);
+    return !bus_kept && (!hresetn || hreset_falls != falls);
+  endfunction
 
   // one master process; callers queue behind it
   always begin : ahb_master
@@ -960,7 +1005,7 @@ module rxl_tb;
     @(negedge hclk);
 
     // a master in reset drives no transfer
-    cut = !hresetn || hreset_falls != falls;
+    cut = master_reset(falls);
     if (!cut) begin
       hsel   = 1'b1;
       haddr  = ahb_addr;
@@ -971,12 +1016,12 @@ module rxl_tb;
     waits  = 0;
     do begin
       @(posedge hclk);
-      cut = cut || !hresetn || hreset_falls != falls;
+      cut = cut || master_reset(falls);
       waits++;
       if (waits > AHB_WAIT_LIMIT) begin
         fail($sformatf("address phase at %h never taken", ahb_addr));
       end
-    end while (hready !== 1'b1 || !hresetn);
+    end while (hready !== 1'b1 || (!hresetn && !bus_kept));
     @(negedge hclk);
     hsel      = 1'b0;
     htrans    = 2'b00;
@@ -986,8 +1031,9 @@ module rxl_tb;
     waits     = 0;
     forever begin
       @(posedge hclk);
-      cut = cut || !hresetn || hreset_falls != falls;
+      cut = cut || master_reset(falls);
       if (hready === 1'b1) begin
+        ahb_end_ps = now_ps();
         break;
       end
       if (!cut && hready !== 1'b0) begin
@@ -2725,6 +2771,7 @@ module rxl_tb;
     // The sign-off allows twelve runs, so these cases extend this one.
     test_hreset_width();
     test_reset_short();
+    test_hreset_cut();
   endtask
 
   // ===========================================================================
@@ -5041,6 +5088,180 @@ module rxl_tb;
     end
   endtask
 
+  // ===========================================================================
+  // Accesses cut by hresetn on a kept bus
+  // ===========================================================================
+  // The bus keeps its transfers through hresetn. A data phase in progress when
+  // hresetn falls ends at the next edge with OKAY, in either cycle of an ERROR
+  // response and in any wait state, and the block then serves the next access.
+  // hresetn stays low over two edges and rises soon after the second, within
+  // the register port's input budget. A held access is presented at the last
+  // edge with hresetn low and kept by the bus after hresetn rises.
+  localparam int CUT_ILLEGAL = 0;
+  localparam int CUT_HELD    = 1;
+  localparam int CUT_COUNTER = 2;
+  localparam int CUT_CLEAR   = 3;
+
+  function automatic string cut_kind_name(input int kind);
+    case (kind)
+      CUT_ILLEGAL: return "halfword write to CTRL";
+      CUT_HELD:    return "write of 1 to CTRL held from an edge with hresetn low";
+      CUT_COUNTER: return "read of IN0";
+      default:     return "ERROR clear";
+    endcase
+  endfunction
+
+  // Cut `step` edges after the edge that takes the address phase, `at` ns
+  // after that edge. hresetn rises `rise` ns after an edge.
+  task automatic cut_round(input int kind, input int step, input real at, input real rise);
+    logic [31:0] v;
+    bit          err;
+    logic        ready_seen;
+    logic        resp_seen;
+    bit          want_ready;
+    bit          want_resp;
+    longint      fall_edge_ps;
+    string       where;
+    string       what;
+
+    where = $sformatf("in wait state %0d", step + 1);
+    if (kind == CUT_ILLEGAL) begin
+      where = (step == 0) ? "in its first ERROR cycle" : "in its second ERROR cycle";
+    end
+    what = $sformatf("%s cut %s, hresetn falling %0.1f ns after an edge and rising %0.1f ns after one",
+                     cut_kind_name(kind), where, at, rise);
+    want_ready = kind == CUT_ILLEGAL && step == 1;
+    want_resp  = kind == CUT_ILLEGAL;
+
+    // set-up
+    wait_quiet(4000, what);
+    if (kind == CUT_CLEAR) begin
+      int stray;
+      stray = new_msg(DAT, 9, 0, 0);
+      m_state[stray] = ST_DROPPED;
+      push_raw(stray, 1, 1'b0);
+      wait_sent(200, what);
+      exp_err[4 + DAT] = 1'b1;
+      idle(20);
+      check_error_reg();
+    end
+    if (kind == CUT_HELD) begin
+      @(posedge hclk);
+      #(1.0);
+      hresetn = 1'b0;
+      @(posedge hclk);
+    end
+
+    // access and cut
+    fork
+      case (kind)
+        CUT_ILLEGAL: ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd1, v, err);
+        CUT_HELD:    ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd2, v, err);
+        CUT_COUNTER: ahb_xfer(A_IN, 1'b0, '0, 3'd2, v, err);
+        default:     ahb_xfer(A_ERROR, 1'b1, 32'h0000_0080, 3'd2, v, err);
+      endcase
+      begin
+        do begin
+          @(posedge hclk);
+        end while (!(hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1));
+        if (kind == CUT_HELD) begin
+          #(rise);
+          hresetn = 1'b1;
+          default_regs();
+        end
+        repeat (step) @(posedge hclk);
+        #(at);
+        ready_seen = hreadyout;
+        resp_seen  = hresp;
+        hresetn    = 1'b0;
+        @(posedge hclk);
+        fall_edge_ps = now_ps();
+        @(posedge hclk);
+        #(rise);
+        hresetn = 1'b1;
+        default_regs();
+      end
+    join
+
+    // response
+    if (ready_seen !== want_ready || resp_seen !== want_resp) begin
+      fail($sformatf("bench: %s: hreadyout %b and hresp %b as hresetn falls, expected %b and %b", what, ready_seen,
+                     resp_seen, want_ready, want_resp));
+    end
+    if (ahb_end_ps != fall_edge_ps) begin
+      fail($sformatf("%s: the data phase ends at %0.3f ns, not at the first edge after hresetn falls (%0.3f ns)",
+                     what, real'(ahb_end_ps) / 1000.0, real'(fall_edge_ps) / 1000.0));
+    end
+    if (err) begin
+      fail($sformatf("%s ends with ERROR at the first edge after hresetn falls, expected OKAY", what));
+    end
+    $display("tb: %s: %s at the first edge after hresetn falls", what, response_name(err));
+
+    // back in service, from an access held after the rise
+    case (kind)
+      CUT_ILLEGAL: begin
+        ahb_xfer(A_CTRL, 1'b1, 32'd1, 3'd1, v, err);
+        expect_error(err, {what, ": the next halfword write to CTRL"});
+        reg_check(A_CTRL, 32'd0, {what, ": CTRL afterwards"});
+      end
+      CUT_HELD: begin
+        reg_check(A_CTRL, 32'd0, {what, ": CTRL afterwards"});
+      end
+      CUT_COUNTER: begin
+        reg_read(A_IN, v);
+        if (v != in_cnt[REQ]) begin
+          fail($sformatf("%s: IN0 afterwards reads %0d, %0d Req messages were stored", what, v, in_cnt[REQ]));
+        end
+      end
+      default: begin
+        wait_load_done();
+        reg_read(A_ERROR, v);
+        $display("tb: %s: ERROR afterwards reads %h", what, v);
+        reg_write(A_ERROR, 32'h0000_0080);
+        exp_err[4 + DAT] = 1'b0;
+        check_error_reg();
+      end
+    endcase
+    if (kind == CUT_ILLEGAL || kind == CUT_HELD) begin
+      r_ctrl = 32'd1;
+      reg_write(A_CTRL, r_ctrl);
+      reg_check(A_CTRL, r_ctrl, {what, ": CTRL after a write of 1"});
+    end
+  endtask
+
+  // The counter read waits about six edges and the clear about nine, so
+  // their cuts move through the wait. hresetn rises at five points within
+  // 1.5 ns of an edge, turning from case to case.
+  task automatic test_hreset_cut();
+    real ats [5];
+    real rises [5];
+    int  n;
+    ats   = '{0.3, 1.0, 1.7, 2.4, 3.0};
+    rises = '{0.2, 0.5, 0.8, 1.1, 1.4};
+    fabric(16, 100);
+    if (!l_enable) begin
+      configure();
+    end
+    random_traffic(40, 30, 10);
+    wait_quiet(8000, "before accesses cut by hresetn");
+    credits_home(1500);
+
+    @(negedge hclk);
+    bus_kept = 1'b1;
+    for (int p = 0; p < 5; p++) begin
+      n = 6 * p;
+      cut_round(CUT_ILLEGAL, 0, ats[p], rises[n % 5]);
+      cut_round(CUT_ILLEGAL, 1, ats[p], rises[(n + 1) % 5]);
+      cut_round(CUT_HELD, 1, ats[p], rises[(n + 2) % 5]);
+      cut_round(CUT_HELD, 2, ats[p], rises[(n + 3) % 5]);
+      cut_round(CUT_COUNTER, p, ats[p], rises[(n + 4) % 5]);
+      cut_round(CUT_CLEAR, p * 7 / 4, ats[p], rises[(n + 5) % 5]);
+    end
+    repeat (2) @(posedge hclk);
+    @(negedge hclk);
+    bus_kept = 1'b0;
+  endtask
+
   // ===========================================================================
   // LINK_CREDITS above the field and at zero
   // ===========================================================================
@@ -5291,6 +5512,12 @@ module rxl_tb;
     test_done = 1'b1;
   end
 
+  initial begin
+    wait (test_id == 23);
+    test_hreset_cut();
+    test_done = 1'b1;
+  end
+
 
   // ===========================================================================
   initial begin
@@ -5334,6 +5561,7 @@ module rxl_tb;
       "reset_width_phases": test_id = 20;
       "cmd_pairs_phases": test_id = 21;
       "reset_short": test_id = 22;
+      "hreset_cut":  test_id = 23;
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait (test_done);
