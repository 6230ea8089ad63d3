diff --git a/tb/README.rst b/tb/README.rst
index 3b757ad..ee27000 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,8 +45,9 @@ Run                         Checks
                             first cycle, the loaded QMAP and masks still in force, counter reads and error
                             clears cut by it, hresetn at 12 hclk offsets across a LOAD with four probes that
                             tell the old set, the new set, a mix and the reset defaults apart, then hresetn
-                            pulses of the minimum width (section 4.5) and accesses at the one edge of a short
-                            hresetn pulse (section 4.1)
+                            pulses of the minimum width (section 4.5), accesses at the one edge of a short
+                            hresetn pulse (section 4.1), and last accesses cut by hresetn on a bus that keeps
+                            them (section 4.9)
 ``+test=lreset``            lclk reset alone in mid-traffic with noise on every input, accesses during and
                             right after it, counter reads and error clears cut at several points, a load cut
                             by it, credits neither lost nor doubled at the partner or the fabric, then command
@@ -134,16 +135,24 @@ block owns the data phase that follows when hsel and htrans[1] were high in
 it. HREADY, the block's hready input, is the block's hreadyout during a data
 phase that the block owns and the default slave's ready of 1 otherwise.
 hresetn resets the bus, so that no data phase is owned while it is low, and
-a master in reset drives no transfer. The bus monitor checks the following
-at every rising hclk edge of a run.
-
-====================================================  =======================================================
+a master in reset drives no transfer. A kept bus, used in section 4.9 only,
+has a reset of its own, as the interface specification allows (section
+7.2). It takes an address phase at every edge with HREADY high, whether
+hresetn is high or low, and its master keeps a transfer and samples HREADY
+and hresp through hresetn. The bus's HRESP is the block's hresp during a
+data phase that the block owns and the default slave's OKAY otherwise. The
+bus monitor checks the following at every rising hclk edge of a run, on
+either bus.
+
+====================================================  ===================================================================================================
 Check                                                 Failure line
-====================================================  =======================================================
+====================================================  ===================================================================================================
 hreadyout is 1 while hresetn is low                   ``hreadyout low while hresetn is low``
 hreadyout is 1 while the block owns no data phase     ``hreadyout low while the block owns no data phase``
 hresp is 0 while the block owns no data phase         ``hresp high while the block owns no data phase``
-====================================================  =======================================================
+HREADY 1 and hresp 0 at every edge with hresetn low   ``HREADY 1 and hresp 1 at 71538.386 ns with hresetn low, expected 1 and 0``
+An ERROR with HREADY 1 follows one with HREADY 0      ``one-cycle ERROR: HRESP 1 with HREADY 1 at 71538.386 ns, no earlier edge of HRESP 1 and HREADY 0``
+====================================================  ===================================================================================================
 
 The second check has one exception, which the interface specification
 states (sections 6.1 and 7.2). An address phase presented at an hclk edge
@@ -451,6 +460,89 @@ passes, although section 7.2 of the interface specification has hreadyout
 fall at the rise. Between the two edges of that cycle hreadyout is seen
 only at the edges and just after the second.
 
+4.9 Accesses cut by hresetn
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+hreadyout is 1 and hresp is 0 from the moment hresetn falls, and a data
+phase in progress then ends at the next hclk edge with OKAY. This holds in
+both cycles of an ERROR response, in the wait states of an access held
+from reset, and while a counter read or an ERROR clear waits on lclk
+(Lumpsucker-RXL interface specification, sections 6.4, 6.5 and 7.2). A
+register port whose hresp returns to 0 only at the next edge shows a
+one-cycle ERROR to a bus that is not reset with hresetn, which is design
+review case 22. The hreset run ends with the cases below on the kept bus
+of section 4.1. Each is run with hresetn falling 0.3, 1.0, 1.7, 2.4 and
+3.0 ns after an hclk edge, so 30 accesses are cut in all.
+
+=====================================================  ======================================================
+Access                                                 Cut
+=====================================================  ======================================================
+Halfword write to CTRL                                 in the first cycle of its ERROR response
+Halfword write to CTRL                                 in the second cycle of its ERROR response
+Write of 1 to CTRL held from reset                     in its second and in its third wait state
+Read of IN0                                            in wait state 1 to 5, one for each fall time
+ERROR clear of bit 7                                   in wait state 1, 2, 4, 6 and 8, one for each fall time
+=====================================================  ======================================================
+
+hresetn stays low over two hclk edges and rises 0.2, 0.5, 0.8, 1.1 or
+1.4 ns after an edge, within the register port's input budget of 1.5 ns,
+turning from case to case. The held write has its address phase at the
+second edge with hresetn low, and hresetn rises after that edge at the
+same offsets. The read of IN0 normally takes 6 wait states and the clear
+9.
+
+Before hresetn falls, the test checks that hreadyout and hresp show the
+intended cycle (0 and 1 in the first ERROR cycle, 1 and 1 in the second,
+0 and 0 in a wait state), and fails as a bench fault otherwise. The cut
+access must end at the first edge after the fall with OKAY. The read
+data of a cut read are not checked. The next access is presented in the
+first cycle after hresetn rises, so that it is held by wait states, and
+must complete as specified. A halfword write to CTRL must end with the
+two-cycle ERROR, CTRL must read 0 after the cut write and 1 after a
+write of 1, IN0 must read the count of stored Req messages, and a clear
+of bit 7 must end OKAY and leave ERROR at 0. A clear cut by hresetn may
+or may not take effect, and the test prints which.
+
+On release 2.0's RTL the hreset run passes every earlier test and fails
+in the first case, on the master's check of section 4.1:
+
+``BENCH FAIL hreset: one-cycle ERROR response at 004``
+
+With ``+keep_going`` it reports 26 distinct failures, all in the ten
+ERROR cases. A cut in the first ERROR cycle fails both monitor checks
+above, and a cut in the second fails the hresetn check alone, because
+the edge before showed HRESP 1 with HREADY 0. Each of the ten also fails
+its own line, for example ``halfword write to CTRL cut in its first ERROR
+cycle, hresetn falling 0.3 ns after an edge and rising 0.2 ns after one
+ends with ERROR at the first edge after hresetn falls, expected OKAY``.
+The held write, the counter read and the clear pass there, because hresp
+is 0 in their wait states. With hresp held at 0 while hresetn is low, as
+the fix of case 22 does, all twelve runs pass.
+
+Copies of the fixed RTL, each with one change and built outside the
+project, show the other checks failing with ``+test=hreset_cut``, which
+runs these cases alone. With hreadyout no longer forced to 1 by hresetn,
+every cut access ends one edge late (``... the data phase ends at
+1170.586 ns, not at the first edge after hresetn falls (1167.252 ns)``)
+and the cut held write is applied (``... CTRL afterwards at 004 reads
+00000001, expected 00000000``). With the transfer state not reset by
+hresetn, a cut ERROR resumes after the release as a one-cycle ERROR, and
+a later counter read stalls the bus. A copy of the testbench that cuts
+the clears six edges later fails the check made before the fall
+(``bench: ERROR clear cut in wait state 10, ... hreadyout 1 and hresp 0
+as hresetn falls, expected 0 and 0``). The checks of IN0, of the next
+halfword write and of the clear after a cut were not seen to fail.
+
+The cases run at the hclk phase against lclk that the run has brought,
+and only the fall times above are tried. hresetn falls at least 330 ps
+before an edge, so the RTL simulation shows nothing of a fall close to
+an edge. The other tests that pull hresetn low use the bus reset with
+it, and several of them release hresetn later than 1.5 ns after an edge
+(2.5 ns at bring-up, up to about 3.2 ns in section 4.1 and in section
+4.5), which the RTL simulation accepts. The kept bus carries single
+transfers only, so no cut meets a pending address phase of a
+back-to-back transfer, and a LOAD or register write is not cut on it.
+
 5 Coverage, mutants and known weaknesses
 ----------------------------------------
 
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
