// =============================================================================
// rxl_xcheck_tb.sv    four-state reset check of rxl_top
// =============================================================================

`timescale 1ns/100fs

module rxl_xcheck_tb;

  // ===========================================================================
  // Clocks and limits
  // ===========================================================================
  localparam realtime LCLK_HALF = 0.5555;
  localparam realtime HCLK_HALF = 1.6665;
  localparam realtime SCLK_HALF = 5.0;

  // An lclk reset needs one edge to force the clock-gate enables on and one
  // more to reach the flops behind the gates, so outputs are held from the
  // second edge. The hclk registers are ungated and held from the first.
  localparam int LCLK_HOLD_EDGES    = 2;
  localparam int HCLK_HOLD_EDGES    = 1;
  localparam int LCLK_RELEASE_EDGES = 3;
  localparam int HCLK_RELEASE_EDGES = 3;

  // An access taken at the first hclk edge after hresetn rises has two or
  // three wait states. hreadyout is checked this long after hresetn falls.
  localparam int          AHB_WAIT_LIMIT  = 64;
  localparam int          FIRST_WAITS_MIN = 2;
  localparam int          FIRST_WAITS_MAX = 3;
  localparam realtime     HRESET_SETTLE   = 0.1;
  localparam int          MAX_REPORTS     = 20;
  localparam logic [31:0] ID_VALUE        = 32'h5258_4C01;

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_LOAD   = 12'h028;
  localparam logic [11:0] A_IN0    = 12'h040;

  // ===========================================================================
  // Ports
  // ===========================================================================
  // Inputs without meaning in a cycle are unknown, or 0 with +idle_zero
  logic         idle = 1'bx;

  logic         lclk = 1'b0;
  logic         hclk = 1'b0;
  logic         sclk = 1'b0;
  logic         lrst_n;
  logic         hresetn;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  logic [1:0]   lrx_valid = '0;
  logic [3:0]   lrx_class = 'x;
  logic [9:0]   lrx_chan = 'x;
  logic [3:0]   lrx_chunk = 'x;
  logic [255:0] lrx_data = 'x;
  wire  [3:0]   lcr_valid;
  logic [3:0]   fcr_valid = '0;
  wire          fcr_ready;

  wire          eg_req_valid;
  logic         eg_req_ready = 'x;
  wire  [127:0] eg_req_data;
  wire          eg_snp_valid;
  logic         eg_snp_ready = 'x;
  wire  [127:0] eg_snp_data;
  wire          eg_rsp_valid;
  logic         eg_rsp_ready = 'x;
  wire  [63:0]  eg_rsp_data;
  wire          eg_dat_valid;
  logic         eg_dat_ready = 'x;
  wire          eg_dat_last;
  wire  [4:0]   eg_dat_chan;
  wire  [255:0] eg_dat_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 'x;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  rxl_top dut (.*);

  // hclk starts a quarter nanosecond late so that no edge of it meets an
  // lclk edge, which the exact 1:3 ratio of the periods would otherwise give.
  always #(LCLK_HALF) lclk = ~lclk;
  always #(SCLK_HALF) sclk = ~sclk;

  initial begin
    #(0.25);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ===========================================================================
  // Phases and counts
  // ===========================================================================
  localparam int PH_POWER  = 0;
  localparam int PH_LRESET = 1;
  localparam int PH_HRESET = 2;

  string phase_name [3] = '{"power-up", "lrst_n", "hresetn"};
  int    phase = PH_POWER;

  int lclk_checked        [3];
  int lclk_held           [3];
  int hclk_checked        [3];
  int hclk_held           [3];
  int hreset_low_checked  [3];
  int hreset_fall_checked [3];
  int beats_checked       [3];
  int reads_checked       [3];
  int last_idle_x         [3];
  int scan_out_x          [3];
  int phase_failures      [3];
  int payload_failures    [3];
  int failures = 0;

  function automatic void flag(input string what);
    failures++;
    phase_failures[phase]++;
    if (phase_failures[phase] <= MAX_REPORTS) begin
      $error("xcheck %s at %0t: %s", phase_name[phase], $realtime, what);
    end
  endfunction

  function automatic void flag_payload(input string what);
    payload_failures[phase]++;
    flag(what);
  endfunction

  // ===========================================================================
  // Reset windows
  // ===========================================================================
  // Edges counted in reset, and after release until the domain leaves it
  int lclk_reset_edges   = 0;
  int lclk_release_edges = LCLK_RELEASE_EDGES;
  int hclk_reset_edges   = 0;
  int hclk_release_edges = HCLK_RELEASE_EDGES;
  bit lclk_watch         = 1'b0;
  bit hclk_watch         = 1'b0;

  always @(posedge lclk) begin
    if (lrst_n !== 1'b1) begin
      lclk_reset_edges++;
      lclk_release_edges = 0;
    end else if (lclk_release_edges < LCLK_RELEASE_EDGES) begin
      lclk_release_edges++;
    end
    if (lclk_reset_edges >= LCLK_HOLD_EDGES) begin
      lclk_watch = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      hclk_reset_edges++;
      hclk_release_edges = 0;
    end else if (hclk_release_edges < HCLK_RELEASE_EDGES) begin
      hclk_release_edges++;
    end
    if (hclk_reset_edges >= HCLK_HOLD_EDGES) begin
      hclk_watch = 1'b1;
    end
  end

  always @(posedge lrst_n) begin
    lclk_reset_edges = 0;
  end

  always @(posedge hresetn) begin
    hclk_reset_edges = 0;
  end

  function automatic bit lclk_held_now();
    if (lrst_n !== 1'b1) begin
      return lclk_reset_edges >= LCLK_HOLD_EDGES;
    end
    return lclk_release_edges < LCLK_RELEASE_EDGES;
  endfunction

  function automatic bit hclk_held_now();
    if (hresetn !== 1'b1) begin
      return hclk_reset_edges >= HCLK_HOLD_EDGES;
    end
    return hclk_release_edges < HCLK_RELEASE_EDGES;
  endfunction

  // ===========================================================================
  // Bus
  // ===========================================================================
  // HREADY is the block's hreadyout in a data phase that the block owns, and
  // the default slave's ready of 1 otherwise. The bus is reset by hresetn, so
  // it owns no data phase while hresetn is low. Unknown until the first reset.
  logic bus_owned;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_owned <= 1'b0;
    end else if (hready === 1'b1) begin
      bus_owned <= hsel && htrans[1];
    end
  end

  assign hready = bus_owned ? hreadyout : 1'b1;

  // ===========================================================================
  // Output checks
  // ===========================================================================
  // Outputs are sampled between edges, where they are settled in a
  // zero-delay run and equal to what the next edge takes.
  always @(negedge lclk) begin
    if (lclk_watch) begin
      lclk_checked[phase]++;
      if ($isunknown(lcr_valid)) flag($sformatf("lcr_valid = %b", lcr_valid));
      if ($isunknown(fcr_ready)) flag($sformatf("fcr_ready = %b", fcr_ready));
      if ($isunknown(eg_req_valid)) flag($sformatf("eg_req_valid = %b", eg_req_valid));
      if ($isunknown(eg_snp_valid)) flag($sformatf("eg_snp_valid = %b", eg_snp_valid));
      if ($isunknown(eg_rsp_valid)) flag($sformatf("eg_rsp_valid = %b", eg_rsp_valid));
      if ($isunknown(eg_dat_valid)) flag($sformatf("eg_dat_valid = %b", eg_dat_valid));

      if (lclk_held_now()) begin
        lclk_held[phase]++;
        if (lcr_valid !== 4'b0000) flag($sformatf("lcr_valid = %b in lclk reset", lcr_valid));
        if (fcr_ready !== 1'b0) flag($sformatf("fcr_ready = %b in lclk reset", fcr_ready));
        if (eg_req_valid !== 1'b0) flag($sformatf("eg_req_valid = %b in lclk reset", eg_req_valid));
        if (eg_snp_valid !== 1'b0) flag($sformatf("eg_snp_valid = %b in lclk reset", eg_snp_valid));
        if (eg_rsp_valid !== 1'b0) flag($sformatf("eg_rsp_valid = %b in lclk reset", eg_rsp_valid));
        if (eg_dat_valid !== 1'b0) flag($sformatf("eg_dat_valid = %b in lclk reset", eg_dat_valid));
      end else if (lrst_n === 1'b1 && fcr_ready !== 1'b1) begin
        flag("fcr_ready low after the lclk domain has left reset");
      end

      // payload and beat fields, with their valid
      if (eg_req_valid === 1'b1) begin
        beats_checked[phase]++;
        if ($isunknown(eg_req_data)) flag_payload($sformatf("eg_req_data = %h with eg_req_valid", eg_req_data));
      end
      if (eg_snp_valid === 1'b1) begin
        beats_checked[phase]++;
        if ($isunknown(eg_snp_data)) flag_payload($sformatf("eg_snp_data = %h with eg_snp_valid", eg_snp_data));
      end
      if (eg_rsp_valid === 1'b1) begin
        beats_checked[phase]++;
        if ($isunknown(eg_rsp_data)) flag_payload($sformatf("eg_rsp_data = %h with eg_rsp_valid", eg_rsp_data));
      end
      if (eg_dat_valid === 1'b1) begin
        beats_checked[phase]++;
        if ($isunknown(eg_dat_data)) flag_payload($sformatf("eg_dat_data = %h with eg_dat_valid", eg_dat_data));
        if ($isunknown(eg_dat_last)) flag_payload($sformatf("eg_dat_last = %h with eg_dat_valid", eg_dat_last));
        if ($isunknown(eg_dat_chan)) flag_payload($sformatf("eg_dat_chan = %h with eg_dat_valid", eg_dat_chan));
      end else if ($isunknown(eg_dat_last)) begin
        last_idle_x[phase]++;
      end
      if ($isunknown(scan_out)) begin
        scan_out_x[phase]++;
      end
    end
  end

  // hreadyout is 1 while hresetn is low, from the moment it falls, and
  // whenever the block owns no data phase. hresp is 0 outside its data
  // phases and from the first hclk edge with hresetn low.
  always @(negedge hclk) begin
    if (hresetn === 1'b0) begin
      hreset_low_checked[phase]++;
      if (hreadyout !== 1'b1) flag($sformatf("hreadyout = %b with hresetn low", hreadyout));
    end
    if (hclk_watch) begin
      hclk_checked[phase]++;
      if (hresetn !== 1'b0 && $isunknown(hreadyout)) flag($sformatf("hreadyout = %b", hreadyout));
      if ($isunknown(hresp)) flag($sformatf("hresp = %b", hresp));
      if (hresetn === 1'b1 && bus_owned === 1'b0) begin
        if (hreadyout === 1'b0) flag("hreadyout = 0 outside a data phase of the block");
        if (hresp === 1'b1) flag("hresp = 1 outside a data phase of the block");
      end
      if (hclk_held_now()) begin
        hclk_held[phase]++;
        if (hresp !== 1'b0) flag($sformatf("hresp = %b in hclk reset", hresp));
      end
    end
  end

  always @(negedge hresetn) begin
    #(HRESET_SETTLE);
    hreset_fall_checked[phase]++;
    if (hreadyout !== 1'b1) flag($sformatf("hreadyout = %b just after hresetn falls", hreadyout));
  end

  // ===========================================================================
  // Link partner
  // ===========================================================================
  // Slot 0 only. The fields of a slot that is not valid are idle.
  typedef struct {
    logic [1:0]   cls;
    logic [4:0]   chan;
    logic [1:0]   chunk;
    bit           costs;
    logic [127:0] data;
  } slot_t;

  slot_t slots [$];
  int    link_credits [4];
  int    slots_sent = 0;
  int    message_id = 1;

  always @(posedge lclk) begin
    for (int c = 0; c < 4; c++) begin
      if (lrst_n !== 1'b1) begin
        link_credits[c] = 0;
      end else if (lcr_valid[c] === 1'b1) begin
        link_credits[c]++;
      end
    end
  end

  always @(negedge lclk) begin
    slot_t s;
    lrx_valid = 2'b00;
    lrx_class = {4{idle}};
    lrx_chan  = {10{idle}};
    lrx_chunk = {4{idle}};
    lrx_data  = {256{idle}};
    if (lrst_n !== 1'b1) begin
      slots.delete();
    end else if (slots.size() > 0) begin
      s = slots[0];
      if (!s.costs || link_credits[s.cls] > 0) begin
        if (s.costs) begin
          link_credits[s.cls]--;
        end
        lrx_valid[0]      = 1'b1;
        lrx_class[1:0]    = s.cls;
        lrx_chan[4:0]     = s.chan;
        lrx_chunk[1:0]    = s.chunk;
        lrx_data[127:0]   = s.data;
        void'(slots.pop_front());
        slots_sent++;
      end
    end
  end

  // Opcode 0 and wait field 0 in the low byte
  function automatic void send_header(input int cls, input int chan);
    slot_t s;
    s.cls   = 2'(cls);
    s.chan  = 5'(chan);
    s.chunk = 2'd0;
    s.costs = 1'b1;
    s.data  = {32'hC0DE_0000 | 32'(cls), 32'(message_id), 56'(message_id), 8'h00};
    slots.push_back(s);
    message_id++;
  endfunction

  function automatic void send_line(input int chan);
    slot_t s;
    for (int k = 0; k < 4; k++) begin
      s.cls   = 2'd3;
      s.chan  = 5'(chan);
      s.chunk = 2'(k);
      s.costs = (k == 0);
      s.data  = {32'hDA7A_0000 | 32'(k), 32'(message_id), 64'(message_id * 4 + k)};
      slots.push_back(s);
    end
    message_id++;
  endfunction

  function automatic void send_mix(input int count);
    for (int i = 0; i < count; i++) begin
      send_header(i % 3, (5 * i + 1) % 32);
      if (i % 4 == 3) begin
        send_line((3 * i) % 32);
      end
    end
  endfunction

  // ===========================================================================
  // Fabric
  // ===========================================================================
  // Credits wait for fcr_ready. Ready is unknown while lrst_n is low, where
  // the block ignores it, and otherwise low, high or random per class.
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  int fabric_grants [4];
  int ready_mode    [4] = '{READY_LOW, READY_LOW, READY_LOW, READY_LOW};

  function automatic logic ready_value(input int mode);
    if (mode == READY_RANDOM) begin
      return 1'($urandom_range(1, 0));
    end
    return (mode == READY_HIGH);
  endfunction

  always @(negedge lclk) begin
    fcr_valid = 4'b0000;
    if (lrst_n !== 1'b1) begin
      fabric_grants = '{0, 0, 0, 0};
      eg_req_ready  = idle;
      eg_snp_ready  = idle;
      eg_rsp_ready  = idle;
      eg_dat_ready  = idle;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fcr_ready === 1'b1 && fabric_grants[c] > 0) begin
          fcr_valid[c] = 1'b1;
          fabric_grants[c]--;
        end
      end
      eg_req_ready = ready_value(ready_mode[0]);
      eg_snp_ready = ready_value(ready_mode[1]);
      eg_rsp_ready = ready_value(ready_mode[2]);
      eg_dat_ready = ready_value(ready_mode[3]);
    end
  end

  function automatic void grant_all(input int count);
    for (int c = 0; c < 4; c++) begin
      fabric_grants[c] += count;
    end
  endfunction

  // ===========================================================================
  // Register master
  // ===========================================================================
  // The address phase starts at the call, between edges. Every sample of
  // the bus's hready is taken between edges and applies to the edge after
  // it. An hclk edge with hresetn low ends the transfer without an outcome.
  // The sequence starts no access while hresetn is low.
  int  ahb_transfers = 0;
  int  ahb_waits = 0;
  bit  ahb_cut = 1'b0;
  bit  ahb_data_phase = 1'b0;

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic ready_seen;
    logic resp_seen;
    logic [31:0] data_seen;
    int waits;

    ahb_cut   = 1'b0;
    ahb_waits = -1;
    rdata     = 'x;
    error     = 1'bx;
    hsel      = 1'b1;
    haddr     = addr;
    htrans    = 2'b10;
    hwrite    = write;
    hsize     = 3'd2;

    // address phase
    waits = 0;
    forever begin
      ready_seen = hready;
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_cut = 1'b1;
        break;
      end
      if (ready_seen === 1'b1) begin
        break;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        flag($sformatf("address phase at %h never taken", addr));
        break;
      end
      @(negedge hclk);
    end

    // data phase
    if (!ahb_cut) begin
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      haddr  = {12{idle}};
      hwrite = idle;
      hsize  = {3{idle}};
      hwdata = write ? wdata : {32{idle}};
      waits  = 0;
      ahb_data_phase = 1'b1;
      forever begin
        ready_seen = hready;
        resp_seen  = hresp;
        data_seen  = hrdata;
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          ahb_cut = 1'b1;
          break;
        end
        if (ready_seen === 1'b1) begin
          break;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          flag($sformatf("data phase at %h never ends", addr));
          break;
        end
        @(negedge hclk);
      end
    end

    ahb_data_phase = 1'b0;
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = {12{idle}};
    hwrite = idle;
    hsize  = {3{idle}};
    if (!ahb_cut) begin
      rdata     = data_seen;
      error     = resp_seen;
      ahb_waits = waits;
      ahb_transfers++;
      if (!write && resp_seen === 1'b0) begin
        reads_checked[phase]++;
        if ($isunknown(data_seen)) begin
          flag_payload($sformatf("hrdata = %h at the end of a read of %h", data_seen, addr));
        end
      end
      @(negedge hclk);
    end
    hwdata = {32{idle}};
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    @(negedge hclk);
    ahb_access(addr, 1'b1, data, unused, error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    @(negedge hclk);
    ahb_access(addr, 1'b0, '0, data, error);
  endtask

  // An access whose address phase is taken at the first edge after hresetn
  // rises is held until the slave leaves reset.
  task automatic check_first_waits(input string what);
    if (ahb_cut || ahb_waits < FIRST_WAITS_MIN || ahb_waits > FIRST_WAITS_MAX) begin
      flag($sformatf("%s in the first cycle after hresetn has %0d wait states", what, ahb_waits));
    end
  endtask

  task automatic wait_status_clear(input string what);
    logic [31:0] status;
    logic error;
    for (int i = 0; i < 100; i++) begin
      reg_read(A_STATUS, status, error);
      if (status[1:0] === 2'b00) begin
        return;
      end
    end
    flag($sformatf("STATUS never reads 0 %s", what));
  endtask

  // Reset edges fall between clock edges, away from both clocks' edges
  task automatic lclk_reset_pulse(input int cycles);
    @(negedge lclk);
    #(0.2);
    lrst_n = 1'b0;
    repeat (cycles) @(negedge lclk);
    #(0.2);
    lrst_n = 1'b1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  // Traffic state at each reset edge, for the record
  always @(negedge lrst_n) begin
    $display("xcheck lrst_n falls at %0t: eg valid %b%b%b%b (dat rsp snp req), lcr_valid %b, %0d slots sent",
             $realtime, eg_dat_valid, eg_rsp_valid, eg_snp_valid, eg_req_valid, lcr_valid, slots_sent);
  end

  always @(negedge hresetn) begin
    $display("xcheck hresetn falls at %0t: hsel %b htrans %b, master in a data phase %b, eg valid %b%b%b%b, %0d slots sent",
             $realtime, hsel, htrans, ahb_data_phase, eg_dat_valid, eg_rsp_valid, eg_snp_valid, eg_req_valid, slots_sent);
  end

  initial begin
    logic [31:0] value;
    logic error;
    int seed;
    int sent_before;

    $timeformat(-9, 4, " ns", 0);
    if ($test$plusargs("idle_zero")) begin
      idle      = 1'b0;
      scan_in   = '0;
      lrx_class = '0;
      lrx_chan  = '0;
      lrx_chunk = '0;
      lrx_data  = '0;
      haddr     = '0;
      hwrite    = 1'b0;
      hsize     = '0;
      hwdata    = '0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // both resets asserted from power-up, released together
    #(0.3);
    lrst_n  = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    #(0.4);
    lrst_n  = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(negedge lclk);
    if (!lclk_watch || !hclk_watch) begin
      flag("a reset never reached its domain");
    end

    wait_status_clear("after both resets");
    reg_read(A_ID, value, error);
    if (value !== ID_VALUE) begin
      flag($sformatf("ID reads %h after both resets", value));
    end
    reg_write(A_CTRL, 32'd1);
    reg_write(A_LOAD, 32'd1);
    wait_status_clear("after the first load");
    repeat (20) @(negedge lclk);

    // lrst_n alone in mid-traffic, with Req held at egress
    phase = PH_LRESET;
    ready_mode = '{READY_LOW, READY_RANDOM, READY_HIGH, READY_RANDOM};
    grant_all(3);
    send_mix(24);
    wait (slots_sent >= 12);
    fork
      lclk_reset_pulse(40);
      begin
        repeat (3) @(negedge hclk);
        reg_read(A_IN0, value, error);
        $display("xcheck IN0 read in lclk reset ends hresp %b", error);
        reg_read(A_STATUS, value, error);
        $display("xcheck STATUS in lclk reset reads %h", value);
      end
    join

    // first hclk cycle after lrst_n rises
    ahb_access(A_IN0, 1'b0, '0, value, error);
    $display("xcheck IN0 read in the first hclk cycle after lrst_n rises ends hresp %b", error);
    wait_status_clear("after lrst_n");
    ready_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM, READY_RANDOM};
    grant_all(16);
    send_mix(12);
    repeat (300) @(negedge lclk);

    // hresetn alone in mid-traffic, cutting a counter read
    phase = PH_HRESET;
    ready_mode = '{READY_LOW, READY_RANDOM, READY_LOW, READY_RANDOM};
    grant_all(4);
    sent_before = slots_sent;
    send_mix(16);
    wait (slots_sent >= sent_before + 12);
    fork
      reg_read(A_IN0, value, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(0.5);
        hresetn = 1'b0;
      end
    join
    if (!ahb_cut) begin
      flag("the counter read ended before hresetn");
    end
    repeat (5) @(negedge hclk);
    #(0.5);

    // first hclk cycle after hresetn rises
    hresetn = 1'b1;
    ahb_access(A_ID, 1'b0, '0, value, error);
    if (error !== 1'b0 || value !== ID_VALUE) begin
      flag($sformatf("ID access in the first cycle after hresetn ends %b with %h", error, value));
    end
    check_first_waits("ID read");
    $display("xcheck ID read in the first hclk cycle after hresetn rises ends hresp %b with %h after %0d wait states",
             error, value, ahb_waits);
    reg_read(A_CTRL, value, error);
    if (value !== 32'd0) begin
      flag($sformatf("CTRL reads %h after hresetn", value));
    end

    // hresetn again with the bus idle and hreadyout high
    repeat (4) @(negedge hclk);
    #(0.5);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    #(0.5);
    hresetn = 1'b1;
    ahb_access(A_STATUS, 1'b0, '0, value, error);
    check_first_waits("STATUS read");
    $display("xcheck STATUS read in the first hclk cycle after hresetn rises ends hresp %b after %0d wait states",
             error, ahb_waits);
    ready_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM, READY_RANDOM};
    grant_all(16);
    send_mix(8);
    repeat (300) @(negedge lclk);

    // ---------------------------------------------------------------- summary
    if (slots.size() != 0) begin
      flag($sformatf("%0d slots never sent", slots.size()));
    end
    for (int p = 0; p < 3; p++) begin
      if (lclk_checked[p] == 0 || hclk_checked[p] == 0) begin
        flag($sformatf("%s phase checked no cycle of a domain", phase_name[p]));
      end
    end
    if (lclk_held[PH_POWER] == 0 || hclk_held[PH_POWER] == 0 || lclk_held[PH_LRESET] == 0
        || hclk_held[PH_HRESET] == 0 || beats_checked[PH_LRESET] == 0 || beats_checked[PH_HRESET] == 0) begin
      flag("a reset or the traffic around it was never seen at the outputs");
    end
    if (hreset_low_checked[PH_POWER] == 0 || hreset_low_checked[PH_HRESET] == 0
        || hreset_fall_checked[PH_POWER] == 0 || hreset_fall_checked[PH_HRESET] == 0) begin
      flag("hreadyout was never checked with hresetn low");
    end
    for (int p = 0; p < 3; p++) begin
      $display("xcheck %s lclk %0d (held %0d) hclk %0d (held %0d) beats %0d reads %0d, failures control %0d payload %0d, eg_dat_last unknown while idle %0d, scan_out unknown %0d",
               phase_name[p], lclk_checked[p], lclk_held[p], hclk_checked[p], hclk_held[p],
               beats_checked[p], reads_checked[p], phase_failures[p] - payload_failures[p], payload_failures[p],
               last_idle_x[p], scan_out_x[p]);
    end
    $display("xcheck hresetn low: hclk %0d, %0d, %0d, falls %0d, %0d, %0d (power-up, lrst_n, hresetn)",
             hreset_low_checked[0], hreset_low_checked[1], hreset_low_checked[2],
             hreset_fall_checked[0], hreset_fall_checked[1], hreset_fall_checked[2]);
    $display("xcheck slots sent %0d, register transfers %0d", slots_sent, ahb_transfers);
    if (failures == 0) begin
      $display("XCHECK PASS power-up lclk %0d hclk %0d, lrst_n lclk %0d hclk %0d, hresetn lclk %0d hclk %0d cycles checked",
               lclk_checked[0], hclk_checked[0], lclk_checked[1], hclk_checked[1], lclk_checked[2], hclk_checked[2]);
    end else begin
      $error("XCHECK FAIL %0d failures, %0d of them payload unknown with its valid", failures,
             payload_failures[0] + payload_failures[1] + payload_failures[2]);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50000);
    $error("XCHECK FAIL time limit");
    $finish;
  end

endmodule
