=====================================================
Lumpsucker-RXL specification
=====================================================

1 Design
========

rxl_top is the receive path of one x8 coherent accelerator link. It takes one
256-bit flit half per lclk cycle from the link layer, after CRC and replay,
stores every header and data line in one buffer per class, keeps them
in ``QUEUES`` ordering queues per class, and releases each class to the
coherence fabric under the fabric's credits and the cross-class order rules.
One link credit is returned for every buffer entry that is freed.
Configuration and counters are reached over AHB-Lite on hclk. The die
carries four instances, one per link.

The four classes are Req, Snp, Rsp and Dat (data lines). They are numbered 0
to 3 in this order in every vector, register and table of this document and
of the interface specification (Lumpsucker-RXL interface specification).

The block is implemented flat, as one level, with 17 SRAM macros. It has no
hardened partition and no abstract timing model of a lower level, so the
check of flat timing across a hierarchy does not apply. Sign-off timing
already runs on the one flat layout with the macros by their Liberty views.
For the same reason the static IR-drop limit of 2% per rail is not divided
between levels and belongs to this block's own grid.

The block is built from the units below, one module per file. SRAMs, clock
gates, clock muxes and synchronizers are reached only through the wrappers.

======================  ====================================================  =================
Module                  Work                                                  lclk region
======================  ====================================================  =================
rxl_ingress             capture, decode, channel map, line framing            ingress, I0 ungated
rxl_order               fence issue counts for the five waiting pairs         ingress
rxl_hdr_buf (x3)        Req, Snp and Rsp buffer, queues, arbiter, credits     one per class
rxl_dat_buf             the same for lines over four banks                    Dat
rxl_egress              output buffers and valid/ready                        egress
rxl_regs                AHB-Lite slave, configuration, counter snapshots      hclk
rxl_cdc                 load and snapshot handshakes                          both
rxl_sram_256x128        SRAM wrapper                                          class
rxl_sram_256x64         SRAM wrapper                                          Rsp
rxl_sram_256x32         SRAM wrapper                                          class
rxl_clk_gate            regional clock gate                                   ungated
rxl_clk_mux             functional or shift clock                             root
rxl_sync                two-flop synchronizer                                 both
rxl_rst_sync            reset synchronizer                                    both
======================  ====================================================  =================


2 Pipeline
==========

2.1 Header path
---------------

The pipeline is counted in lclk edges. Edge 0 captures the last slot of a
message at the pins, and latency runs from that edge to the edge at which
the fabric samples the message's last beat. The requirement is at most 8
with an empty queue and a fabric credit waiting. A header takes 7, as the
following table shows.

=====  =====  ==============================================================
Edge   Stage  Work
=====  =====  ==============================================================
0      I0     capture registers (ungated)
1      I1     class and channel decode, queue lookup, effective wait, fence number, line framing
2      I2     slot registered beside its class buffer, entry chosen from two precomputed free candidates against the registered grant
3      I3     payload write, next-pointer write at the queue's old tail, fence marks, head loaded if the queue was empty or its lone head leaves at this edge
4      R0     grant registered, fabric credit taken
5      R1     payload read captured by its bank
6      R2     read data registered in the egress buffer, which drives the pins
7             fabric samples the message
=====  =====  ==============================================================

2.2 Line path
-------------

A line is four 128-bit chunks in order. A line becomes eligible once its
last chunk is in its I2 register, because each chunk is written, or taken
from its bank's queued write, before the beat that carries it is read. The
table below follows a line whose chunks 2 and 3 arrive at edge 0.

=====  ==================================================================
Edge   Work
=====  ==================================================================
0      chunks 2 and 3 captured (chunks 0 and 1 at edge -1)
1      chunks 2 and 3 decoded, chunks 0 and 1 in I2
2      chunk 3 in I2, line eligible, chunks 0 and 1 written to banks 0 and 1
3      grant registered, one Dat credit taken, chunks 2 and 3 written
4      beat 0 (chunks 0 and 1) read by banks 0 and 1
5      beat 0 in the egress buffer, beat 1 (chunks 2 and 3) read
6      fabric samples beat 0, beat 1 in the egress buffer
7      fabric samples beat 1 with eg_dat_last
=====  ==================================================================

A line whose chunks straddle flit halves differently (chunk 0 alone, then
chunks 1 and 2, then chunk 3) has the same edges from its last chunk. A
line that is granted one edge later, as a header is, samples its last beat
at edge 8, which still meets the limit. The testbench therefore holds
headers to 7 and lines to 8.

2.3 Throughput
--------------

The block takes one flit half in every cycle. Each class releases up to one
message per cycle when two or more of its queues hold eligible heads. One
queue releases at most one message every two cycles, because each release
needs one next-pointer read to refill the queue's successor. The Dat class
sends a line in two cycles, one beat per cycle.

The release of one class closes the credit decrement, the eligibility of up
to ``QUEUES`` heads and the round-robin grant in one cycle. Eligibility is
formed from registered state only, so this loop is a single
register-to-register path of 1.111 ns less 35 ps uncertainty.


3 Memories
==========

3.1 Macros
----------

All SRAMs are the kit's single-port fakeram macros, which do one read or one
write per cycle. Their Liberty views are typical only (0.7 V, 25 C), so every
timing figure below that rests on them is an estimate. The macros are
assigned as the following table shows.

=====  =========================  ====================  =========
Class  Payload                    Next pointers         Entries
=====  =========================  ====================  =========
Req    2 x fakeram_256x128        2 x fakeram7_256x32   512 headers
Snp    2 x fakeram_256x128        2 x fakeram7_256x32   512 headers
Rsp    2 x fakeram_256x64         2 x fakeram7_256x32   512 headers
Dat    4 x fakeram_256x128        1 x fakeram7_256x32   256 lines
=====  =========================  ====================  =========

Header entry e lives in bank e[0] at row e[8:1], and its next-pointer word
in the next-pointer macro of the same bank. Line L lives in row L of all
four data banks, with chunk k in bank k. The next-pointer word of entry X
holds the index of X's successor in its queue, the successor's opcode, wait
field and fence number, and X's own fence marks, 29 bits in all. Free
entries are kept in flop bitmaps, one bit per entry, and each bank keeps a
precomputed lowest free index.

Each queue is one linked list. Its head and tail, the head's opcode, wait
field and fence number, and its prefetched successor with the same fields
are held in flops. A refill read loads the successor, and when the
successor is needed at the same edge the read data loads the head directly.

3.2 Port policy
---------------

The three kinds of memory resolve a read and a write on one edge
differently, as summarized below.

===================  ===========  ==============================================
Memory               Priority     Conflict handling
===================  ===========  ==============================================
Header payload       writes       release read waits in the class read register
Header next pointer  writes       link queue of ``QUEUES + 1`` per macro
Data banks           reads        one queued write per bank
===================  ===========  ==============================================

**Header payload banks.** Ingress cannot wait, so writes come first. At I2
the allocator knows from the registered grant which bank its class reads at
the I3 edge. A single header goes to the other bank. Two headers of one
class in one flit half go to different banks, and a release read that meets
them waits one cycle in its class's read register. While both slots of
consecutive flit halves carry headers of one class, both of its banks are
written in every cycle and its releases wait. The partner's credits end
such a burst within LINK_CREDITS[c]/2 cycles, which is 256 cycles at the
default of 512. This is a stated property of the block.

**Header next-pointer macros.** Next-pointer writes also come first. Two
links written in one cycle can fall on one macro, because the macro is
chosen by the bank of each queue's old tail. Each header next-pointer macro
therefore has a link queue of ``QUEUES + 1`` entries, and a refill read
takes a word from the link queue, when it holds one, before the macro.

The bound follows from counting, for macro b, the waiting links W and the
queue tails T that lie in bank b. A link for macro b comes from a tail in
bank b, and at most one new entry per cycle lands in bank b, because a pair
is split across the banks. In a cycle in which links wait or arrive, the
macro writes one, every arriving link moves a tail away, and at most one
tail arrives, so W + T does not grow. It can grow only in a cycle with no
link waiting, where W is 0 and T is at most ``QUEUES``. Hence at most
``QUEUES`` links wait, and the queue holds one more than that bound.

**Data banks.** Reads come first, with one queued write per bank. Each bank
takes at most one chunk write in two cycles and one beat read in two
cycles, so a queued write always drains in the next cycle, and a beat read
whose chunk is still queued takes the queued data.

3.3 SRAM timing margins (estimates)
-----------------------------------

The typical views give a clock-to-read-data delay of 218 ps and a setup and
hold of 50 ps on every input, for all three macro types. Sign-off adds a 10%
derate to instances with only a typical view, which gives 240 ps and 55 ps.
The read path from a macro to its egress buffer then has about 800 ps for
about 100 to 250 um of wire and the egress input mux. Hold on the 1,546 macro
inputs needs 55 ps plus 8 ps uncertainty less the amount by which the macro
clock arrives early. Each macro clock pin is therefore placed early within
the 80 ps skew limit, to save hold buffers.


4 Order and fences
==================

4.1 Rules
---------

Each class has one round-robin arbiter over its queues. Order within a queue
is strict. Rsp and Dat never wait on another class, Snp waits only on Rsp or
Dat, and Req waits only on Snp, Rsp or Dat. A header carries its opcode in
bits [4:0] and its wait field in bits [6:5] (0 none, 1 Snp, 2 Rsp, 3 Dat).

At I1 the ingress computes each header's effective wait. It is the wait
field when the class may wait on the named class and the opcode's bit in
ORDER_MASK_REQ or ORDER_MASK_SNP is 1, and 0 otherwise. The mask is applied
once, here, and only the stored effective wait is tested at the head. A
configuration load that changes a mask therefore affects messages that pass
I1 after the load and none that are already queued.

4.2 Waiting pairs and counts
----------------------------

Waits use fences, counted for each waiting pair and each queue q. The five
pairs are listed below.

====  =======  ==========  ==================================
Pair  Waiting  Named       Mark bit in entries of
====  =======  ==========  ==================================
0     Req      Snp         Snp
1     Req      Rsp         Rsp
2     Req      Dat         Dat
3     Snp      Rsp         Rsp
4     Snp      Dat         Dat
====  =======  ==========  ==================================

For each pair p and queue q, rxl_order keeps an 11-bit issue count and an
``arrived`` flag, which is set by an arrival of the named class on q. A
message arrives when its last slot passes I1, which for a line is chunk 3 of
a correctly framed line. Within a flit half, slot 0 is applied before slot
1. A waiter on q takes issue + 1, advances the count and asks for a mark
when ``arrived`` is set, which clears the flag. Otherwise it takes the
current issue value and asks for no mark.

At I3 the named class's buffer marks its newest entry of queue q, in slot
order with its own enqueues of the same cycle. The done count of the pair
and queue lives in the named class's buffer. It advances when the marked
message's last beat is accepted at egress (valid and ready high at the
pins), not at its grant. The marks and queue number travel with each
granted message through the read and egress stages for this purpose.

A mark that finds queue q empty, or its newest entry leaving at that edge,
attaches to the class's messages already granted and not yet accepted. The
done count then advances once every message of the class granted up to and
including that edge has been accepted, and at once if none is in flight.
This is conservative across queues and only delays a release.

The done counts reach the waiting class through one register stage. A
waiting head with fence f is eligible when (done - f) mod 2048 < 1024.
Together these rules give the order seen at the pins. A Req or Snp with an
effective wait on class w is accepted at egress only after the last beat
of every class-w message of its queue that arrived before it.

4.3 Count width
---------------

The counts are 11 bits and do not wrap. Fences issued after a waiting
message come only from younger waiters of the same class on the same queue
that are still held, because the queue is in order. A class holds at most
512 headers, so issue - f stays at most 511 for a held waiter. Each fence
issued and not yet done belongs to a held waiter, so issue - done stays at
most 512, well inside the 1024 window of the comparison.

Counting arrivals and departures of the named class instead would wrap.
Younger messages of the named class can leave without limit while a waiter
sits deep in its own queue, so the departure count runs ahead of any fixed
width.


5 Credits
=========

5.1 Link credits
----------------

Each class advertises LINK_CREDITS[c] credits on lcr_valid[c], one per
cycle, once after an lclk reset and only while the loaded CTRL.enable is 1.
After that it returns one credit per freed entry, where a line is one
entry. LINK_CREDITS taken after the advertisement has started is ignored
until the next lclk reset.

A header class must never drop a credited slot, although a pair needs one
free entry in each bank and a release may free entries of one bank only.
Let H be the credits that the partner holds, as the block counts them, and
F0 and F1 the free entries of the two banks. The partner can spend H as
floor(H/2) pairs, so no slot is dropped while both conditions below hold.

* floor(H/2) <= min(F0, F1)
* H <= F0 + F1

The block returns a credit only while H + 1 <= 2 min(F0, F1), which keeps
both conditions after the return. A pair lowers H by 2 and each F by 1, and
keeps them. A single lowers H by 1. Placed in the bank with more free
entries it keeps them, and placed in the bank with fewer it keeps them only
when H <= 2 min(F0, F1) before it arrives. The allocator therefore sends a
single to the bank that is not being read, except when that bank has fewer
free entries and H > 2 min(F0, F1). In that case the single goes to the
bank with more free entries, even against the read, and the read waits. A
release only raises F, so the conditions hold at all times.

At reset F0 and F1 are 256, so the rule allows the full 512 credits of a
header class. The Dat class needs no bank rule, because a line uses the
same row of all four banks.

5.2 Fabric credits
------------------

Each class keeps an 8-bit fabric credit count on the ungated clock. A pulse
on fcr_valid[c] is captured in its own ungated flop and raises the count at
the next edge, and each grant lowers it. A count that would pass 255 stays
at 255 and sets the class's saturation bit in ERROR. A class grants only
while its count is above zero, one credit per header and one per line.


6 Clocks
========

6.1 Clock table
---------------

The block has three clocks. hclk and lclk are asynchronous and are never
timed against each other.

=====  ============  ========  =======  =====  =====  ==================
Clock  Source        Period    Setup    Hold   Mode   Pin
=====  ============  ========  =======  =====  =====  ==================
lclk   top PLL       1.111 ns  35 ps    8 ps   func   south edge, center
hclk   fabric        3.333 ns  100 ps   8 ps   func   west edge
sclk   scan shift    10.0 ns   100 ps   8 ps   shift  west edge
=====  ============  ========  =======  =====  =====  ==================

No port is on a divided clock.

In shift, rxl_clk_mux at the lclk and hclk roots selects sclk, and only
sclk is defined.

6.2 Regional gates
------------------

Six regional gates divide lclk: ingress, Req, Snp, Rsp, Dat and egress.
Each is an rxl_clk_gate with its enable from one ungated flop
(en_<region>_q) placed beside it and its test enable tied to scan_en. The
enable rules are these:

* Each gated unit drives a combinational want that is true when its region
  must be clocked at the edge after next. The enable flop registers it.
* The want covers occupancy, queued writes, slots of the class in the
  ingress pipeline, credits still owed, configuration loads and snapshot
  requests.
* A flop that takes an event from outside its region is either ungated or
  sees its region enabled one cycle before the event reaches it. The
  ingress want therefore includes lrx_valid at the pins, and that path has
  the link ingress port budget of section 12.6.
* The enable flops reset to 1 and are held at 1 while the synchronized lclk
  reset is asserted, so that synchronous resets reach every region.

The capture registers, the fabric credit flops and counts, the six enable
flops, the synchronizers and the lclk side of rxl_cdc (loaded configuration
and counters) stay ungated. The requirement allows 15% of lclk flops
ungated. The count is taken from the placed netlist.

6.3 Tree
--------

The trunk runs from the south-center lclk pin to the six gates and is
balanced so that the gate outputs arrive within 20 ps of each other. Each
SRAM clock pin hangs on its class gate's tree, not on a separate macro
tree. Insertion delay must stay at or below 350 ps and skew at or below
80 ps at every flop and SRAM clock pin. Section 12.5 derives the budget.


7 Resets
========

lrst_n resets the lclk domain and hresetn the hclk domain. Each asserts
asynchronously and releases through a two-flop rxl_rst_sync, which
test_mode holds inactive. All other flops reset synchronously, so that
every one of them can be a scan flop, since the kit's scan flops have no
asynchronous reset.

lrst_n is also the link's reset. The link partner's credit counters and the
fabric port's credit and beat state must take it at the same time, or
credits are lost or doubled on both sides.

The effect of each reset alone is given in the following table.

==============  ==================================================  ===================================
Reset           lclk domain                                         hclk domain
==============  ==================================================  ===================================
lrst_n alone    buffers and queues emptied, slots dropped,          registers kept, STATUS.lclk_reset
                lcr_valid and eg_*_valid low, fcr_valid and         set, counter reads end with ERROR,
                eg_*_ready ignored, counters and sticky errors      one configuration load started
                cleared, configuration reloaded after release       after release
hresetn alone   traffic continues with the loaded configuration     registers to defaults, pending
                                                                    access abandoned
==============  ==================================================  ===================================

Configuration crosses from hclk to lclk by a four-phase request and
acknowledge handshake whose reset state is idle on both sides. The load
data is held in an hclk register that hresetn does not clear, written only
while the request and the synchronized acknowledge are both low. A reset of
either side alone therefore never starts a false load, and a load is
applied whole or not at all. Counters cross the other way by the same kind
of snapshot handshake, and single status bits cross through rxl_sync.


8 Modes
=======

The block has two modes.

=====  =========  =======  ==============================================
Mode   test_mode  scan_en  Behavior
=====  =========  =======  ==============================================
func   0          0        lclk and hclk run, sclk unused
shift  1          1        sclk drives both roots, chains shift, SRAM chip
                           enables held low, reset synchronizers inactive
=====  =========  =======  ==============================================


9 Floorplan
===========

9.1 Outline and macro row
-------------------------

The outline is a 2:1 rectangle with the long edge south, sized for 52%
starting utilization (cell area plus macro area over core area). Section 12
derives a core of 310 x 155 um.

The 17 macros stand in one row flush with the north core edge, grouped by
class from west to east as Req, Snp, Rsp and Dat, as near as the row allows
over their egress pins. They are placed MX or R180, so that their clock
pins lie at the south side of each macro, 0.42 um from its edge, nearer the
lclk pin. The 42 um macros stack in pairs to the 84 um height of the
others, and the single Dat next-pointer macro stands alone.

Every fakeram signal pin is on one side edge on M4. MX keeps the pins on the
west edge and R180 moves them to the east edge, so columns face each other
in pairs across a channel. The 13 columns have 13 pin edges, which face
seven channels of 10 to 14 um. The channels are kept free of cells and
sized from the global-route congestion map. Edges without pins abut with a
2 um halo. Routing over the macros uses M5 to M7.

9.2 Band below the row
----------------------

Below the row lies a band of 71 um, 69 um of it placeable after the halo.
Ingress holds its west third, with the register unit and the crossings at
its north-west corner. The egress buffers line the south edge under their
pin groups, and each class buffer's logic sits between its egress pins and
its macros. The ingress write bus runs east along the band to the I2
registers of each group, and the 256-bit data read returns south across it.

9.3 Pins
--------

The wide ports sit on the south edge, on M5 and M7, in this order from west
to east: link ingress, link credit return, fabric credits, egress Req, Snp,
Rsp and data. Each bus is in ascending bit order. The table below gives
each group's pin count and its span if the pins are spread evenly.

==================  ====  ==============
Group               Pins  Span (um)
==================  ====  ==============
Link ingress        276   0 to 98
Link credit return  4     98 to 99
Fabric credits      4     99 to 101
Egress Req          130   101 to 147
Egress Snp          130   147 to 193
Egress Rsp          66    193 to 216
Egress data         264   216 to 310
==================  ====  ==============

lclk enters at the center of the south edge, inside the egress Snp group.
The 875 south pins average 0.35 um apart, about 0.7 um on each layer, far
above the 48 nm M5 and 64 nm M7 pitches. The register, reset and test ports
(124 pins) sit on the west edge on M4 and M6.

With the row at its widest, the macro groups lie about 40 to 90 um west of
their egress pin groups, because link ingress takes the west third of the
edge. Read data therefore runs south and east across the band.


10 Power grid
=============

The grid is built as follows:

* M1 and M2 carry the standard-cell rails.
* M5 and M6 straps collect the rails. The vertical M5 straps cross the
  SRAMs' horizontal M4 supply pins and connect to them.
* M8 and M9 form the mesh. Signals use M1 to M7 only.

IR drop is judged with the supply fed at flip-chip bumps. Each rail's bumps
lie on a 50 um pitch, offset by half a pitch from the other rail's, which
gives about 18 bumps per rail over the core. Each bump is a 16 um pad fed
at the M9 straps under it. The pad is modelled at its full size, because a
single source point per bump concentrates the current and overstates the
drop.

The macro powers of the requirement are 4 mW per 256x128, 2.5 mW per 256x64
and 1.5 mW per 256x32. The 17 macros then draw 47.5 mW, which is about
1.9 W/mm2 over the macro row (294 x 84 um). The cell power is taken from the
workload simulation's activity. The limit is a 2% static drop per rail.


11 Test
=======

Every flop except the synchronizer and reset synchronizer stages is a mux-D
scan flop. Sixteen chains shift at sclk. The hclk flops form one chain of
their own, and the fifteen lclk chains are within 10% of each other in
length, stitched by placement. The chains invert, because the kit's scan
flop has only a QN output. Each SRAM's chip enable is held low by
test_mode, and every regional gate passes the clock while scan_en is high.


12 Sizes and margins
====================

12.1 Area
---------

The macro areas follow from the LEF sizes, as the table below shows.

================  ===========  ==========  =====  ===========
Macro             Size (um)    Area (um2)  Count  Total (um2)
================  ===========  ==========  =====  ===========
fakeram_256x128   16.72 x 84   1,404.48    8      11,235.84
fakeram_256x64    16.72 x 42     702.24    2       1,404.48
fakeram7_256x32    8.36 x 42     351.12    7       2,457.84
Total                                      17     15,098.16
================  ===========  ==========  =====  ===========

The standard cells are estimated at 10,000 um2 before the first synthesis,
which corresponds to about 50,000 cells at 0.2 um2 each.

12.2 Core
---------

At 52% utilization the core area is (10,000 + 15,098) / 0.52 = 48,266 um2.
A 2:1 rectangle of that area is 310.7 x 155.3 um, and the core is set at
310 x 155 um, which gives 52.2%. The band below the macro row is 310 x 69 um
of placeable area (21,390 um2), so the estimated cells fill 47% of it before
placement adds tree, hold and shift buffers. The core is resized from the
first synthesis's cell area by the same formula.

12.3 Macro row width
--------------------

The row width is the sum of its columns, channels and halos.

=================================================  =====  ==========  ================
Item                                               Count  Width (um)  Total (um)
=================================================  =====  ==========  ================
Columns of 256x128, and the stacked 256x64 pair    9      16.72       150.48
Columns of stacked 256x32 pairs and the single     4      8.36        33.44
Pin channels                                       7      10 to 14    70 to 98
Halos                                              6      2           12
Row                                                                   265.92 to 293.92
=================================================  =====  ==========  ================

The row leaves 16 to 44 um of the north strip for cells beside it. The
classes take 41.80 um (Req), 41.80 um (Snp), 25.08 um (Rsp) and 75.24 um
(Dat) of macro width.

12.4 Instance count
-------------------

``QUEUES`` moves the size most, at about 1,300 cells per queue number.
Placed instances are the standard cells other than tap, fill and decap, plus
the macros, counted in the placed database with scan, clock tree and hold
repair. Placement adds cells that synthesis does not count: hold buffers on
the 1,546 SRAM inputs (about 7,700), tree buffers (about 850) and shift hold
buffers (up to 5,200). These figures are estimates from the Lumpsucker-RXL
design review (finding R12), not from a run. With them, ``QUEUES`` = 12
lands at 58,000 to 64,000 placed instances, so ``QUEUES`` = 8 would land
near 53,000 to 59,000 and ``QUEUES`` = 16 near 63,000 to 69,000.
``QUEUES`` is therefore set from the trial placement's count. If
``QUEUES`` = 8 still lands above 50,000, the planned size is corrected in
this specification, neither padded nor cut.

The following table is filled in from the trial run. Until then each entry
names the run that will set it.

========================================  ========================================
Item                                      Value
========================================  ========================================
``QUEUES``                                to be set from the trial placement
QW (queue number width)                   $clog2(QUEUES), from the value above
Synthesized cells                         to be set from the trial synthesis
Placed instances (cells and 17 macros)    to be set from the trial placement
Hold buffers after repair                 to be set from the trial placement
Clock tree buffers                        to be set from the trial placement
Ungated share of lclk flops               to be set from the trial placement
Longest lclk scan chain                   to be set from the trial placement
Run that produced these values            (run record name)
========================================  ========================================

12.5 Clock insertion budget
---------------------------

The insertion budget is built from the figures of the Lumpsucker-RXL
design review (finding R11) for the path from the lclk pin to an SRAM
clock pin. The trunk delay is scaled with the Manhattan distance from the
lclk pin. The table compares the clock pin at the top of a macro (R0 or MY)
with the pin at its south side (MX or R180). All values are estimates in
ps.

======================  =====================  =====================
Item                    Pin at top (290 um)    Pin at south (210 um)
======================  =====================  =====================
Port driver             25                     25
Trunk                   170                    125
Clock mux               50 to 70               50 to 70
Regional gate           45 to 65               45 to 65
Leaf                    40                     40
Sum                     330 to 370             285 to 325
With 5% late derate     347 to 389             299 to 341
Limit                   350                    350
======================  =====================  =====================

The south-side pins leave 9 to 51 ps of margin. The same budget allows a
trunk of at most 133 ps at the worst mux and gate, which is about 225 um of
Manhattan distance. The row's far ends reach about 218 um. The upper macro
of each stacked pair and the single Dat next-pointer macro have their clock
pins 42 um further north, so they must lie within about 110 um of the
row's center line.

12.6 Port budgets
-----------------

Port budgets are counted from the mean clock arrival at the port registers,
and sign-off keeps those registers within 5% of the period or 30 ps of the
mean. The time left inside the block is the period less the external delay
and the setup uncertainty, as the following table gives.

========================  =============  =====  ======  ===========  ========
Interface                 Ports          Clock  Period  External     Internal
========================  =============  =====  ======  ===========  ========
Link ingress              lrx_* in       lclk   1111    500          576
Link credit return        lcr_valid out  lclk   1111    450          626
Fabric credits            fcr_valid in   lclk   1111    560          516
Egress valid, data        eg_* out       lclk   1111    560          516
Egress ready              eg_*_ready in  lclk   1111    560          516
Register port inputs      h* in          hclk   3333    1500         1733
Register port outputs     hrdata etc.    hclk   3333    1500         1733
Scan ports (shift)        scan_*         sclk   10000   2000         7900
========================  =============  =====  ======  ===========  ========

Times are in ps. The internal figure includes the capture flop's setup or
the launch flop's clock-to-output delay. Hold is checked with a minimum
external delay of 0 and 8 ps uncertainty. lrst_n and hresetn enter only the
reset synchronizers and are constrained as asynchronous inputs with a
maximum delay.

The budgets give the following placement rules:

* lrx_* and fcr_valid go straight into ungated capture flops at the pins.
  The 576 ps of link ingress also covers lrx_valid into the ingress enable
  flop (section 6.2), which sits beside its gate near the trunk.
* lcr_valid and every eg_*_valid, eg_*_data, eg_dat_last and eg_dat_chan
  are driven from registers placed under their pins.
* eg_*_ready is the tightest input, because it steps the egress buffer and
  loads about 260 output flops of the Dat channel within 516 ps. Its fanout
  tree starts at the pin.
* The AHB-Lite ports have 1.733 ns, enough for the address decode and the
  read multiplexer of rxl_regs.
