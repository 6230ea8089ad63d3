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

   "1","A waiting Req or Snp could be granted once the message it waits for was granted, and pass it while that message stands in its egress buffer with ready low.","Fixed by design. The done count advances on the acceptance at egress, and a mark on an empty queue rides on its queue's messages in flight.","test=fence, with eg_snp_ready held low","Pass"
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


4 Review after release 1.2
==========================

A review of release 1.2's RTL, by reading and with short simulations of
its own, found the four cases below. The block had not gone to silicon, so
release 2.0 is a new base with every fix in the RTL. Each case has tests
that fail on release 1.2's RTL, and the sign-off's fault check takes each
of the fixes of cases 6, 7 and 8 out of the RTL and sees the bench fail.

.. csv-table::
   :header: "No.", "Case", "Severity", "Fix", "Covered by", "Result"
   :widths: 4, 30, 10, 26, 14, 16

   "7","An older head of a header class can wait without bound. A Req waits on queue 0 behind a Snp that egress holds for ten cycles, and then one Req header arrives every cycle on queues 1 and 2 in turn, slots in turn. Each new header is granted as a young head in the cycle after it is written. The older head is offered only while its bank's write ring is open, one cycle in four here, and then the round robin takes a young head above the last grant. The Req leaves only when the stream stops.","Critical","A late record per header class: a head passed over by another grant is recorded and granted ahead of the round robin when it is offered, the record goes on in round-robin order, and link credit return stops once the record has waited through 8 grants or arrivals. An older head is also offered when its ring is one short of full and holds no read while no young head is offered. Specification, sections 2.4, 2.5 and 3.2, and section 4.1 below.","Release bound tests of the contention run: 15 stream cases over Req, Snp and Rsp","Fails on release 1.2's RTL (1,998 cycles against a bound of 968). Passes on release 2.0's, where the older heads wait at most 12 cycles. The sign-off's fault check takes the record out and sees the contention run fail."
   "8","hreadyout is low in reset, so the first transfer after hresetn is lost and ends OKAY. On a bus whose HREADY comes from a default slave outside this slave's data phases, a write of 1 to CTRL in the first hclk cycle after hresetn rises completes its address phase, but the slave takes it only with its own hreadyout high, which is still 0. The data phase ends OKAY and CTRL reads 0.","Serious","hreadyout is 1 while hresetn is low and whenever the slave owns no data phase. Address phases are taken on hsel, htrans[1] and hready. A phase taken before the slave leaves reset is kept, held by wait states and completed at the first edge out of reset, at any phase of the release. Section 4.2.","The testbench's bus with a default slave, the hreset and regs runs, the four-state run","Fails on release 1.2's RTL in every run (hreadyout low while hresetn is low), and the first-cycle write reads back 0. Passes on release 2.0's. The sign-off's fault check takes the held phase out and sees the regs run fail."
   "9","Under same-class pairs in every flit half, older heads wait about twice the stated bound: 499 to 500 cycles against LINK_CREDITS[c]/2 = 256. Each ring takes a write and a drain every cycle, so only young heads are offered, and their freed entries return link credits about one a cycle.","Major, text","The hold on credit return of case 7 ends a pair burst within LINK_CREDITS[c]/2 cycles of the hold. The specification states LINK_CREDITS[c]/2 + 2 x QUEUES + 24 cycles at the ports for pair bursts and LINK_CREDITS[c] + QUEUES x (2 x QUEUES + 40) + 8 cycles in general (section 2.5).","Release bound tests of the pairs run: three pair bursts followed by streams","Fails on release 1.2's RTL (waiter 508 cycles against 296). Passes on release 2.0's: bursts end after 258 halves, the waiter waits 257 cycles and no older head more than 266."
   "10","A write of 0x400 to LINK_CREDITS0 stores 0, because the clamp compares hwdata[9:0] only. The class then never advertises a credit until the next lrst_n.","Minor","The clamp compares the whole word. A write of 0 stores 0, and the interface specification states that such a class advertises no credit.","LINK_CREDITS writes above the field and of 0 in the regs run","Fails on release 1.2's RTL. Passes on release 2.0's."

4.1 Review of the release arbiter change
----------------------------------------

The arbiter change was written into the specification before its RTL and
reviewed three times by reviewers who had no part in it, each given the
requirements, the specification and the change. They worked case 7, the
back-to-back release of one class across the heads in one cycle, and
cases of their own through it, with simulations of one class buffer
outside the repository. Each review's findings were fixed in the
specification before the next, and the RTL was committed after the
second. The change that answered the third review (case 19) was not
reviewed again.

.. csv-table::
   :header: "No.", "Case", "Severity", "Fix, or reason for none", "Result"
   :widths: 4, 34, 10, 32, 20

   "11","With the record handed to the lowest passed queue, a backlog drain in queues 0 to 6 keeps the record circling among queues 0, 1 and 2, and a header into empty queue 7 waits 347 cycles, against 1 before.","Serious","The record goes on to the first passed head above the granted queue, in round-robin order.","Queue 7 waited 5 cycles in the second review's simulation."
   "12","Pairs in every other flit half with a single between them keep both rings at one entry with a header at I1 in every cycle, so no older head is offered at all and one waited 1,007 cycles, beyond the first bound of LINK_CREDITS[c] + 4 x QUEUES + 32.","Serious","Link credit return stops while the record has waited 8 cycles, later 8 grants or arrivals, so the partner's headers end and the banks open. The bound was derived again.","347 cycles with the hold alone, 38 with the third kind of offer (case 16), in the reviewers' and this project's simulations."
   "13","A class whose queues hold only older heads releases about one message in two cycles while its own single headers keep arriving. This existed before the change.","Major","A third kind of offer: with no young head offered, a head whose ring is one short of full and holds no read. The interface specification states the condition on its throughput figure.","The case-7 stream keeps 2,000 headers in 2,000 cycles after the older head leaves."
   "14","The bound at the ports ignored the head's place in its queue and the refill read of its successor, which can wait about 200 cycles behind link writes.","Major","The bound counts from the latest of the capture, the transfer of the message before it in its queue and the transfer of the message it waits on. Heads waiting for their refill take the record too, so the hold also ends link writes.","Stated in the specification, section 2.5."
   "15","The interface row said that only older heads are recorded, at once. Young heads take the record too, and only when it is free. Whether a head is offered cannot be seen at the ports.","Minor","The row states the outcome at the ports, the credit hold and the bound.","Text."
   "16","After the record releases the older head in case 7, the stream's two queues hold backlogs with no young heads, and the class runs at about 0.6 headers per cycle for as long as the stream lasts: 1,670 headers in 2,000 cycles against 2,000 before.","Serious","The third kind of offer of case 13. A ring of four entries per bank was weighed and rejected, because its 1,300 or so flops would break the cell area bar.","2,000 headers in 2,000 cycles in the case-7 stream. Pair latency stays 7 cycles in the contention run."
   "17","The hand-on is a second round-robin search after the grant's pick, about twice the depth of the gnt_above update, into the record's flops.","Major, timing risk","None needed at the measured slack. At placement the record's flops kept 119.5 ps and the grant path's queue registers 144.3 ps, against a worst lclk path of +10.5 ps elsewhere (run r16c).","Measured, section 4.3."
   "18","The specification said the hold does not occur in ordinary traffic. It does, for a few cycles, in random traffic and when egress ready is low.","Minor","The text gives the measured figures. The age counts grants and arrivals, not cycles, so egress ready low no longer ages it.","Up to 18 cycles of hold in 4,000 at 0.9 headers per cycle, no slot waiting for a credit."
   "19","With the age counted by grants alone, a pair burst that meets no grant leaves the age below 8, and owed credits keep returning: a holder waited 208 cycles with the age at 4.","Major","The age also counts cycles with a header of the class at I2.","Pairs in every flit half: worst wait 259 cycles in the project's simulation of one class buffer."
   "20","The bound allowed 3 cycles for the holder's refill read, which is chosen in round robin among up to QUEUES queues of its next-pointer macro.","Minor","The bound allows QUEUES + 2 cycles for it.","Stated in the specification, section 2.5."

4.2 Case 8, the first access after hresetn
------------------------------------------

AHB-Lite asks every slave to hold HREADYOUT high in reset, and a bus with
a default slave presents a slave's HREADYOUT as HREADY only in that
slave's own data phases. The slave must therefore take an address phase
on the bus's HREADY, and hold the first phase after hresetn rises while
its synchronized reset still holds the register logic. Three structures
were tried. Reading the first stage of the reset synchronizer broke the
sign-off's reset scheme, which lets the raw reset reach only its
synchronizer. A second chain whose first stage takes the falling edge of
hclk passed that check, but took the first access only after a release in
the first half of an hclk cycle. The chosen structure drives hreadyout
high from hresetn itself through gates, which reach no flop, and keeps the
phase in a flop that the synchronized reset does not clear for as long as
the bus holds it (Lumpsucker-RXL specification, section 7). Crossings and
structure passed on a placed netlist, and a directed check outside the
repository saw the first write land after a release in the second half of
an hclk cycle too.

4.3 Timing of the arbiter change
--------------------------------

The release of one class closes the credit decrement, the eligibility of
the heads and the grant in one cycle, the block's known timing risk. Each
version of the change was placed before its RTL was committed, and the
grant path's endpoints were timed at SS with placement parasitics, as the
following table shows (ps). r16a is the first version (record only), r16b
the version with the hold, r16c the committed RTL with the third kind of
offer, and the base is release 1.2's RTL placed on the same day.

======================================  ======  ======  ======  ======
Endpoint group (Req class)              Base    r16a    r16b    r16c
======================================  ======  ======  ======  ======
Late record flops                       -       231.0   142.3   119.5
Queue heads (q_head)                    274.3   209.6   142.6   144.3
Eligibility (q_elig)                    120.9   84.9    102.7   90.0
Grant pointer (gnt_above)               358.1   393.9   305.8   259.6
Read register (rd_entry)                337.7   328.6   325.5   297.2
Worst lclk path of the block            10.5    13.6    -0.4    10.5
======================================  ======  ======  ======  ======

The worst lclk path lies in the ingress capture and the link queue refill
logic in every column, not in the grant path, which keeps over 100 ps at
placement.

5 Review after release 2.0
==========================

A review of release 2.0's register port, by reading and with a short
zero-delay simulation of its own, found the two cases below, which the
testbench and the constraints missed. Release 2.0 is a frozen base with
spare cells, so release 2.1 fixes them in the metal layers alone, as an ECO
on release 2.0's routed database (``eco/README.rst``). The RTL change, the
new tests and the corrected constraints were patches in ``eco/``. Release
3.0 has them in ``rtl/``, ``tb/`` and ``constraints/``, and the sign-off's
fault check takes the RTL fix out and sees the bench fail.

.. csv-table::
   :header: "No.", "Case", "Severity", "Fix", "Covered by", "Result"
   :widths: 4, 30, 10, 26, 14, 16

   "21","hreadyout depends on the hresetn pin through gates, so it reaches the bus, and through the bus's HREADY the master and the slave's own phase registers. The constraints bounded every path from hresetn at one hclk period for the sake of the reset synchronizer, so this path was never timed with the register port's budgets: about 1.8 ns allowed inside the block against 233 ps. A write to CTRL presented at an edge with hresetn low is kept; hresetn rises 40 ps before the next edge; hreadyout falls 40 ps before that edge, so the master and early_phase can sample HREADY differently and the slave can apply a write that the master has finished. The specification promised the held access at any phase of the release.","Serious, constraints and text","The specification requires hresetn to be released synchronously to hclk within the register port's input budget of 1.5 ns, and states the outcome for such a release (interface 7.2, plan 7). The corrected constraints time hresetn as a bus input, so its paths to hreadyout and hresp have both budgets, setup and hold, and keep the bound and the hold exception only into the synchronizer's clear pins, found by query. Release 2.0's path missed, and the ECO restructures hreadyout on spare cells so that hresetn is one gate from the pin (section 5.1).","eco-base-slack and the ECO's sign-off slack check, at SS, TT and FF in both modes","Release 2.0 with the corrected constraints: -56.6 ps at SS in func (hresetn to hreadyout, 289.6 ps in the block). Release 2.1: +52.1 ps (hresetn to hresp) and +82.6 ps (to hreadyout) at SS, hold +49.0 ps at FF (section 5.1)."
   "22","hresetn falling in the first cycle of an ERROR response gives a one-cycle ERROR. A halfword write to CTRL is taken, so hresp is 1 and hreadyout 0; hresetn falls 1 ns later; hreadyout rises at once but the registered hresp stays 1, so the next edge samples HREADY 1 and HRESP 1 with no earlier edge of HRESP 1 and HREADY 0. A bus that is not reset with hresetn sees an illegal response.","Minor","hresp is held at 0 while hresetn is low, gated as hreadyout is (eco/rtl.patch). A data phase cut by hresetn then ends OKAY at the next edge in every cycle of an access (interface 6.1, 7.2 and 8).","The hreset run of eco/tb.patch: a bus kept through hresetn, a response monitor at every edge and 30 cuts, at five hclk phases, of both ERROR cycles, held writes, counter reads and ERROR clears","Fails on release 2.0's RTL (one-cycle ERROR response at 004; 26 distinct failures with +keep_going, all in the ERROR cuts). Passes on the patched RTL. The sign-off's fault check takes the fix out of the patch and sees the bench fail."

The same review simulated the late record and the credit hold of release
2.0 outside the repository: random single headers, greedy pairs over 2 to
8 queues with worst waits of 256 to 268 cycles, singles and pairs mixed,
and 3,000 cycles of egress ready low and of no fabric credit in mid-traffic.
It found no failing case. It built no traffic aimed at the general bound,
which stays open.

5.1 Timing of hresetn in the ECO
--------------------------------

In release 2.0 the path from hresetn to hreadyout ran through the input
buffer, the OAI gate of hreadyout, its output buffer and five hold buffers,
289.6 ps at SS against the 233 ps that the budgets leave. The hold buffers
alone took 157 ps. A first restructure joined hresetn again after the hold
buffers with a spare NAND2 and an inverter, and left the OAI gate as it
was. It mended the falling edge only: on the release, hreadyout still
followed the OAI gate's output through the buffers, and an ad hoc timing of
that layout read -114.1 ps. The released structure takes the registered
part alone through the hold buffers. A spare AO32 by the OAI gate gives
the complement of slave_ready and not early_phase from the gate's own input
nets, the output buffer takes its load from it, and a spare NAND2 by the pin
joins the fifth hold buffer's output with hresetn and drives the last one.
hresp gets its AND with hresetn from a spare AO32 ahead of its own last
buffer. The hold buffers keep their delay on the register paths, where
they were placed for hold, each port keeps its buffer, and hresetn reaches
each pin through its input buffer, one spare and the output buffer. A
layout whose spares drove the pins straight failed the sign-off's check
that every port meets a buffer.

The slacks of the paths from hresetn in func mode, from the sign-off's own
tables, are given in the following table (ps). Release 2.0's come from its
layout timed with the corrected constraints (run r19a), release 2.1's from
the ECO's sign-off (run r19).

===================  ======  =============  =============  =============  =============
Path                 Corner  2.0 setup      2.0 hold       2.1 setup      2.1 hold
===================  ======  =============  =============  =============  =============
hresetn, hreadyout   SS      -56.6          +214.6         +82.6          +112.5
hresetn, hreadyout   FF      +98.7          +100.1         +160.1         +49.0
hresetn, hresp       SS      no path        no path        +52.1          +144.4
hresetn, hresp       FF      no path        no path        +144.6         +64.1
===================  ======  =============  =============  =============  =============


6 Faults of release 2.1
=======================

The two cases below were found in release 2.1 by simulation of single
waiters at QUEUES = 8 and 24. Both come from the fence mark that a waiting
Req or Snp asks for when its named class holds nothing of its queue
(specification, section 4.2), and both hold for every waiting pair. The
rule was corrected in the specification and in the Murphi models first,
and release 3.0 carries it in the RTL as a new layout.

.. csv-table::
   :header: "No.", "Case", "Severity", "Fix", "Covered by", "Result"
   :widths: 4, 30, 10, 26, 14, 16

   "23","A waiter with nothing left to wait for misses the header latency. A Rsp on queue 1 is sent and transferred, and the block is idle. A Req on queue 1 with an effective wait on Rsp is then captured. It finds the arrival flag set and asks for a mark, the Rsp buffer finds queue 1 empty and counts the mark done at once, and the done count reaches the Req buffer through two register stages. The Req is transferred 9 cycles after its capture, against 7.","Major","Each named class reports to the order unit, per queue and in the same cycle, whether it holds a message of that queue from the cycle after its arrival until its acceptance. A waiter asks for a mark only when the arrival flag and the report are both set. A waiter whose named messages were all transferred at or before its capture edge asks for no mark and meets the header latency. The interface specification, section 5.4, gives the latency of the other waiters.","The fence run: first and later waiters after a transferred named message, in every pair, the transfer-window sweep and the slot-order cases (testbench README, section 7)","Fails on release 2.1's RTL (9 edges in every pair). Passes on release 3.0's. The sign-off's fault check takes the report out of the order unit and sees the fence run fail."
   "24","A waiter is held by another queue's message at egress. A mark that found its queue empty rode on the youngest granted message of the named class, whatever its queue. With a Rsp of queue 2 presented and held with eg_rsp_ready low, a Req on queue 1 waiting on Rsp stayed in the block for as long as the fabric held that Rsp, without a bound. A fabric whose acceptance of that Rsp depends on queue 1's progress deadlocks.","Serious","A mark that finds its queue empty rides on the youngest message of its own queue that is granted and not yet accepted, and completes at once when there is none. The in-flight list of each class holds only the marks of its own messages. A mark still waits for its own queue's message that has left the list (case 1).","The fence run: waiters behind another queue's held message in every pair, the transfer-window sweep with another queue's message held at egress, and the waiters behind their own queue's held message","Fails on release 2.1's RTL (not transferred within the bound of 968 cycles in every pair, and held behind the other queue's message at every offset of the sweep). Passes on release 3.0's. The Murphi models' own-queue checks fail on the old rule (order variant 5, pipeline variant 9). The sign-off's fault check makes such a mark wait for every queue's traffic and sees the fence run fail."
