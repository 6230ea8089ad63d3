=====================================================
Lumpsucker-RXL design review
=====================================================

1 Review of the plan
====================

The plan was reviewed by reading, against the requirements, before any
design work. The review looked for faults in ordinary operation, at limits,
at errors and mode changes, and against the budgets, and reported only
faults shown with a failing case. The plan was then fixed as the table
below records. Nothing in this document has been run yet. The names in the
last but one column are the planned testbench runs (test=), Murphi models
(model=) and flow runs (run=) that are to cover each finding.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Result"
   :widths: 5, 30, 8, 33, 16, 8

   "R1","Two Req headers in every flit half while Req releases ask two writes and one read of two single-port banks. With reads first, the write queues fill in four cycles and a credited header is lost.","critical","Writes first on header payload and next-pointer macros, pairs split across the banks, releases wait during a pair burst, which credits end within LINK_CREDITS[c]/2 cycles. A link queue of QUEUES + 1 per next-pointer macro.","test=r1_pair_burst, model=pipeline","not yet run"
   "R2","Releases free only bank 0 while the partner holds 100 credits. A pair then finds bank 1 full and one header is dropped.","critical","A credit is returned only while the partner's credits stay at most twice the free entries of the emptier bank. A single goes to the bank with more free entries when the rule needs it.","test=r2_bank_drain, model=pipeline","not yet run"
   "R3","With one issue counter per pair, Req waiters on queues 0 and 1 take fences 1 and 2. Queue 1's done count reaches only 1 and Req queue 1 stops.","critical","Issue and done counts per pair and per queue.","test=r3_two_queue_waiters, model=order","not yet run"
   "R4","A Snp alone in its queue is granted at the edge at which a Req marks it. It leaves unmarked and the Req waits for ever.","critical","Marks are placed at I3, where the buffer sees its own grants. A mark on a leaving entry or an empty queue completes through the messages in flight. Counting arrivals and departures was rejected because it wraps.","test=r4_mark_grant_edge, model=pipeline","not yet run"
   "R5","m3 is linked behind m1 at the edge at which m1 leaves alone. m3 is written into m1's word, no head is loaded, and m3 and its credit are lost.","critical","Linking uses the same cycle's grant, and the new entry loads the head from its I3 data.","test=r5_link_lone_head, model=pipeline","not yet run"
   "R6","A line became eligible only after chunk 3 was written and took 9 cycles.","critical","Latency ends at the last beat. A line is eligible once its last chunk is in I2, and each chunk is written or taken from the queued write before its beat is read.","test=workload (latency_cycles), test=r6_line_latency","not yet run"
   "R7","hresetn alone cleared the load toggle and lclk loaded the default QMAP in mid-traffic. An lclk reset during a counter read returned a torn value with OKAY.","critical","Four-phase handshakes idle at reset on both sides. A waiting access ends with ERROR once the lclk reset is seen, and lclk requests its own reload.","test=r7_hreset_loads, test=r7_lreset_access, test=r7_first_access","not yet run"
   "R8","The partner holds 40 Req credits when lrst_n pulses. The block advertises 512 again, the partner holds 552, and the fabric never returns its 8 Req credits.","critical","lrst_n is the link's reset, taken at the same time by the partner's credit counters and the fabric port's credit and beat state. The interface specification states it.","test=r8_lreset_traffic","not yet run"
   "R9","With the Snp gate off, fcr_valid captured at edge 0 reaches a counter that gets no clock at edge 1, and the credit is lost.","critical","Fabric credit counts on the ungated clock, and every flop that takes an outside event is ungated or enabled a cycle ahead.","test=r9_idle_fabric_credit, on RTL and netlists","not yet run"
   "R10","The macro row needs 294 um of a 310 um core, and the fallback's 84 um stacked pair does not fit the 71 um band below it.","major","Channels of 10 to 14 um sized from the congestion map, register unit and crossings at the ingress band's north-west corner, no fallback. The row is 266 to 294 um.","run=trial_floorplan (congestion map)","not yet run"
   "R11","With the clock pin at the macro's top, about 290 um from the lclk pin, insertion reaches 340 to 380 ps.","major","Macros placed MX or R180, with their clock pins at the row's south side, about 210 um away. The estimate falls to 299 to 341 ps.","run=trial_cts (latency and skew report)","not yet run"
   "R12","The size was set on the synthesized count. Hold, tree and shift buffers bring QUEUES = 12 to 58,000 to 64,000 placed instances.","major","Placed instances are counted in the placed database. QUEUES is set from the trial placement, the size is corrected if QUEUES = 8 overshoots, and SRAM clocks arrive early.","run=trial_placement (instance count)","not yet run"
   "R13","With one class fed and drained together, link writes and refill reads meet on one next-pointer macro in half the cycles, and releases fall to 0.8 to 0.9 per cycle.","major","Refill reads wait behind link writes and delay only their queue. Each queue is one list, and a class releases one per cycle from two or more queues.","test=workload (link_halves_per_kcycle)","not yet run"
   "R14","IR drop with one feed point per bump reads above 2%.","minor","Each bump is a 16 um pad fed at the M9 straps under it.","run=signoff (IR drop)","not yet run"


2 Later review
==============

A second review of the plan, with the decisions that complete it, found
the five cases below. Cases 1, 4 and 5 are handled by those decisions.
Cases 2 and 3 are open, and sections 2.1 and 2.2 analyse them.

.. csv-table::
   :header: "No.", "Case", "Disposition", "Covered by", "Result"
   :widths: 5, 32, 39, 16, 8

   "1","A waiting Req or Snp could be granted once the message it waits for was granted, and pass it while that message stands in its egress buffer with ready low.","Handled. The done count advances when the marked message's last beat is accepted at egress. A mark on an empty queue waits for every message of the class in flight.","test=c1_wait_behind_egress","not yet run"
   "2","Same-class header pairs take both banks and hold back that class's release reads, which raises latency and cuts throughput.","Open. Section 2.1.","test=c2_pair_latency, test=workload with a skewed mix","not yet run"
   "3","Fabric credits sent in the first cycles after lrst_n rises are lost.","Open. Section 2.2.","test=c3_early_fabric_credit","not yet run"
   "4","A LOAD in traffic could hang a Req queue, when a mask tested at the head finds a message stored without a fence, or reorder a channel, when QMAP moves it while older messages sit in its old queue.","Handled. The mask is applied once at I1 and only the stored wait is tested. A changed QMAP is refused while any message or slot is held, and ERROR bit 12 is set.","test=c4_load_traffic","not yet run"
   "5","An hclk reset during a load could send lclk a mix of old and new values.","Handled. The load data sit in a register that hresetn does not clear, written only while request and acknowledge are both low, so a load applies whole or not at all.","test=c5_hreset_during_load","not yet run"

2.1 Case 2, header pairs
------------------------

A header captured at edge 0 into an empty queue, with a fabric credit
waiting, is granted at edge 4 and read at edge 5. A same-class pair
captured at edge k writes both banks at edge k + 3, so a pair at edge 2
moves the read to edge 6, and each pair in the following flit halves moves
it one more. After the header the partner can send at most 255 pairs at the
default LINK_CREDITS of 512. The latency can thus reach 7 + 255 = 262
cycles, against the requirement of 8 with an empty queue and a credit
waiting, and the class releases nothing meanwhile.

In steady traffic at one flit half per cycle, let s be the share of slots
that carry class-c headers, with the two slots independent. The class must
release 2s per cycle, and pairs take a fraction s^2 of the cycles. Release keeps
up while 2s <= 1 - s^2, that is s <= 0.414, against 0.5 without the effect.
With s = 0.5 the link rate r must satisfy r <= 1 - 0.25r, so it falls to
800 flit halves per 1000 cycles, below the 1000 required. With an even
share of 0.25 the class can read in 94% of cycles and needs 0.5 releases
per cycle, so nothing is lost. The drain figure release_per_kcycle has no ingress and
does not see the effect.

2.2 Case 3, fabric credits after reset
--------------------------------------

The fabric port leaves reset when lrst_n rises and may return its credit
pool at once. The block leaves reset only after its two-flop reset
synchronizer, at the third or fourth lclk edge, and ignores fcr_valid until
then. Credits granted in those edges are lost for good, because the fabric
counts them as held by the block. A pool of 8 Req credits sent on
consecutive edges leaves the block 5 or 6, and a pool of 3 or fewer sent at
once leaves it none, so that class hangs with messages stored. Link credits
have no such hazard, because the block sends them only after its own reset
and load. The interface specification holds fcr_valid low for four lclk
edges after lrst_n rises until a fix is chosen.
