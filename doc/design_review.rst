=====================================================
Lumpsucker-RXL design review
=====================================================

1 Review of the plan
====================

The plan was reviewed by reading, against the requirements, before any
design work. The review looked for faults in ordinary operation, at limits,
at errors and mode changes, and against the budgets, and reported only
faults shown with a failing case. The plan was then fixed as the table
below records. The last but one column names the testbench runs (test=),
Murphi models (model=) and flow runs (r01 to r05 of the run record) that
cover each finding, and the last column gives their result. A testbench run
passes when it ends with BENCH PASS, and a model when it gives no error
trace.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix, or reason for none", "Covered by", "Result"
   :widths: 4, 27, 7, 28, 13, 21

   "R1","Two Req headers in every flit half while Req releases ask two writes and one read of two single-port banks. With reads first, the write queues fill in four cycles and a credited header is lost.","critical","Header payload writes enter a two-entry write buffer per bank, which drains when a read leaves the port free and takes the port when a write meets it full, so no write is ever lost. Writes first on the next-pointer macros, with a link queue of QUEUES + 1 per macro. Pairs are split across the banks.","test=pairs, model=pipeline","Pass. The model never fills a link queue (Lumpsucker-RXL specification, section 13.1)."
   "R2","Releases free only bank 0 while the partner holds 100 credits. A pair then finds bank 1 full and one header is dropped.","critical","A credit is returned only while the partner's credits stay at most twice the free entries of the emptier bank. A single goes to the bank with more free entries when the rule needs it.","test=pairs, model=pipeline","Pass"
   "R3","With one issue counter per pair, Req waiters on queues 0 and 1 take fences 1 and 2. Queue 1's done count reaches only 1 and Req queue 1 stops.","critical","Issue and done counts per pair and per queue.","test=fence, model=order","Pass"
   "R4","A Snp alone in its queue is granted at the edge at which a Req marks it. It leaves unmarked and the Req waits for ever.","critical","Marks are placed at I3, where the buffer sees its own grants. A mark on a leaving entry or an empty queue completes through the messages in flight. Counting arrivals and departures was rejected because it wraps.","test=fence, model=pipeline","Pass"
   "R5","m3 is linked behind m1 at the edge at which m1 leaves alone. m3 is written into m1's word, no head is loaded, and m3 and its credit are lost.","critical","Linking uses the same cycle's grant, and the new entry loads the head from its I3 data.","test=fence, test=capacity, model=pipeline","Pass"
   "R6","A line became eligible only after chunk 3 was written and took 9 cycles.","critical","Latency ends at the last beat. A line is linked at I3 like a header, and its beats are read at R1 and R2, which gives 8 edges.","test=workload","Pass, latency_cycles 8"
   "R7","hresetn alone cleared the load toggle and lclk loaded the default QMAP in mid-traffic. An lclk reset during a counter read returned a torn value with OKAY.","critical","Four-phase handshakes, which an hclk reset does not withdraw and an lclk reset clears. A waiting access ends with ERROR once the lclk reset is seen, and lclk requests its own reload.","test=hreset, test=lreset, test=regs","Pass"
   "R8","The partner holds 40 Req credits when lrst_n pulses. The block advertises 512 again, the partner holds 552, and the fabric never returns its 8 Req credits.","critical","lrst_n is the link's reset, taken at the same time by the partner's credit counters and the fabric port's credit and beat state. The interface specification states it.","test=lreset","Pass"
   "R9","With the Snp gate off, fcr_valid captured at edge 0 reaches a counter that gets no clock at edge 1, and the credit is lost.","critical","Fabric credit counts on the ungated clock, and every flop that takes an outside event is ungated or enabled a cycle ahead.","test=idle_credit, on RTL and netlists","Pass on the RTL, and on the synthesized and routed netlists from four start states in the sign-off's gate-level check (r08, r09)."
   "R10","The macro row needs 294 um of a 310 um core, and the fallback's 84 um stacked pair does not fit the 71 um band below it.","major","Channels of 10 to 14 um sized from the congestion map, register unit and crossings at the ingress band's north-west corner, no fallback.","r05, r09","Met. Channels of 14, 12 and 10 um, row 283.92 um. Global route leaves one gcell edge one track over its adjusted capacity in r05, none in r06 to r09."
   "R11","With the clock pin at the macro's top, about 290 um from the lclk pin, insertion reaches 340 to 380 ps.","major","Macros placed MX or R180, with their clock pins at the row's south side, about 210 um away. The estimate falls to 299 to 341 ps.","r05, r09","Met. lclk insertion 228 to 285 ps, skew 57 ps in r05; 263.0 to 325.9 ps, skew 62.8 ps in r09 with the header write buffers."
   "R12","The size was set on the synthesized count. Hold, tree and shift buffers bring QUEUES = 12 to 58,000 to 64,000 placed instances.","major","Placed instances are counted in the placed database. QUEUES is set from the trial placement, the size is corrected if QUEUES = 8 overshoots, and SRAM clocks arrive early.","r01 to r09","QUEUES = 8. 75,007 placed instances before the clock tree and 82,944 after (r05), 81,866 and 92,173 at the frozen RTL (r09), so the size is corrected."
   "R13","With one class fed and drained together, link writes and refill reads meet on one next-pointer macro in half the cycles, and releases fall to 0.8 to 0.9 per cycle.","major","Refill reads wait behind link writes and delay only their queue. Each queue is one list, and a class releases one per cycle from two or more queues.","test=workload","Pass, link_halves_per_kcycle 1000"
   "R14","IR drop with one feed point per bump reads above 2%.","minor","Each bump is a 16 um pad fed at the M9 straps under it. M7 straps every 10.8 um and M8 and M9 straps every 8 um (r07).","sign-off IR check","Met in r09: 0.87% on VDD and 1.55% on VSS against 2%. r06, with M7 to M9 at a 25 um pitch, read 3.27% and 4.27%."


2 Later review
==============

A second review of the plan, with the decisions that complete it, found
the five cases below. Cases 1, 4 and 5 are handled by those decisions,
case 2 by the header write buffer and case 3 by the fcr_ready port.
Sections 2.1 and 2.2 analyse cases 2 and 3.

.. csv-table::
   :header: "No.", "Case", "Disposition", "Covered by", "Result"
   :widths: 4, 30, 38, 14, 14

   "1","A waiting Req or Snp could be granted once the message it waits for was granted, and pass it while that message stands in its egress buffer with ready low.","Fixed by design. The done count advances on the acceptance at egress, and a mark on an empty queue rides on the messages in flight.","test=fence, with eg_snp_ready held low","Pass"
   "2","Same-class header pairs take both banks and hold back that class's release reads, which raises latency and cuts throughput.","Fixed by a write buffer of flops per header bank that serves reads of the entries it holds, and an arbiter that offers only heads whose read cannot wait. Section 2.1. Sign-off goals bench_pair_latency_cycles (at most 8) and bench_pair_link_halves_per_kcycle (at least 1000) hold the limits.","test=contention on commit acedd61","Pass. 7 cycles, 1000 flit halves per 1000 cycles (173 and 950 before)."
   "3","Fabric credits sent in the first cycles after lrst_n rises are lost.","Fixed by the fcr_ready port. Section 2.2.","test=idle_credit, with both release orders","Pass"
   "4","A LOAD in traffic could hang a Req queue, when a mask tested at the head finds a message stored without a fence, or reorder a channel, when QMAP moves it while older messages sit in its old queue.","Fixed by design. The mask is applied once at arrival and only the stored effective wait is tested. A changed QMAP is refused while any message or slot is held, and ERROR bit 12 is set.","test=traffic, test=random","Pass"
   "5","An hclk reset during a load could send lclk a mix of old and new values.","Handled by design. The load data sit in a register of their own that hresetn does not clear, written only while request and synchronized acknowledge are both low, and an hclk reset does not withdraw the request, so a load applies whole or not at all.","test=hreset, sweeping hresetn across a LOAD","Pass. The first failure of this run was traced to the testbench's probe, not the RTL."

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
per cycle, so nothing is lost. The drain figure release_per_kcycle has no
ingress and does not see the effect.

The fix is a write buffer of flops in front of each header bank, a ring of
2 entries (Lumpsucker-RXL specification, section 3.2). Every I3 write
enters it, and it drains into the bank in cycles whose port no read takes.
A read of an entry that the ring still holds takes its data from the ring,
and the entry is never written to the bank. Reads come first unless a
write arrives at a full ring, and the arbiter offers only a head written
at the last edge or one whose bank's ring has room for a write at the read.
A granted read therefore never waits. Under a pair in every flit half a
header into an empty queue is released from the ring at the usual edge,
while older heads wait for the burst to end.

The contention run of the testbench measures the effect, as the following
table shows. Its first step sends 200 flit halves that each carry two
headers of one class for other queues, with a header for an empty queue in
the 41st. Its second step alternates halves of two Reqs and two Snps over
every queue. The r06 column is the run on r06's RTL. The acedd61 column is
the run on that commit, made with the sign-off command's lock, design,
bench, coverage and mutant checks, in which every run passed.

==================================================  ========  ========  ========
Figure                                              Limit     r06       acedd61
==================================================  ========  ========  ========
pair_latency_cycles, Req among Req pairs            8         173       7
pair_latency_cycles, Snp among Snp pairs            8         173       7
pair_latency_cycles, Req among Snp pairs            8         7         7
pair_halves_per_kcycle, Req and Snp pairs in turn   1000      950       1000
==================================================  ========  ========  ========

An instrumented copy of the RTL, outside the repository, counted no read
that waited in any of the twelve runs. The rule that lets the ring drain
first is thus held by the arbiter's check and never acts in the testbench.
The testbench holds the two figures only through the sign-off goals, so
its runs pass with a slower arbiter. The mutant check of acedd61 left such
a mutant alive (the Snp bank open rule taking I2 as always busy).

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
and load.

The fix is the output fcr_ready, which is low while the lclk domain is in
reset and high from the first edge at which fabric credits are counted.
The fabric holds fcr_valid low while fcr_ready is low (Lumpsucker-RXL
interface specification, section 7.4). It replaces the interim rule of
holding fcr_valid low for four lclk edges. The idle_credit run of the
testbench checks it with the fabric leaving reset both before and after the
block is ready.


3 Review after release 1.1
==========================

A review of the register port after release 1.1, which read the RTL
against the interface specification, found the case below. It is fixed in
release 1.2 by a functional ECO on release 1.1's routed database.

.. csv-table::
   :header: "No.", "Case", "Severity", "Fix", "Covered by", "Result"
   :widths: 4, 30, 14, 22, 14, 16

   "6","A LOAD write whose data phase meets the address phase of a non-zero ERROR write is lost. The ERROR write sees an idle command channel in its address phase and is accepted, its clear then overwrites the armed load, and lclk applies a clear. Both writes end OKAY and STATUS.load_busy only pulses. A clear of stale ERROR bits written right behind the start-up LOAD leaves CTRL.enable at 0 in lclk, so no link credit is ever advertised.","Hang at bring-up, loss of configuration in mid-run.","The command channel counts as busy from the data phase of a LOAD write with bit 0 set, so the ERROR write is refused in its address phase. Section 3.1. Release 1.2 carried it as an ECO. Release 2.0 has it in the RTL.","load_clear, cmd_pairs, cmd_pairs_lreset and reset_width in the regs and lreset runs","Fails on the release 1.1 RTL, passes on release 1.2's ECO and on release 2.0's RTL. The sign-off's fault check takes the fix out and sees the bench fail."

3.1 Case 6, a LOAD lost behind an error clear
---------------------------------------------

Two fixes were open. Gating clear_start with an idle channel, with the
ERROR write ended by ERROR, keeps the ERROR write's outcome but leaves
STATUS.load_busy at 0 in the LOAD's data phase, against section 6.2 of the
interface specification. Counting the LOAD as busy from its data phase
gives both outcomes that the specification states: the ERROR write ends
with ERROR and clears nothing (sections 6.5 and 8), and the LOAD applies
(section 6.3). It is one more term in load_busy, so it was chosen.

The neighbouring pipelined pairs keep their outcomes. A second LOAD in the
next address phase ends with ERROR, as a LOAD while busy does. A clear holds
hreadyout low, so a LOAD or a second clear behind it waits until the clear
ends and then completes. A counter read behind a LOAD uses the snapshot
channel and ends with OKAY.

The testbench of release 1.1 missed the case because its single-transfer
master starts an address phase only after the previous data phase ends,
and its pipelined sequences put no ERROR write right behind a LOAD.
