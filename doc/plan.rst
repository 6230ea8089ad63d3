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

The QMAP lookup and the order mask are applied from the pins, ahead of the
I0 capture registers, so that I1 holds only framing and the fence issue and
meets the lclk period.

=====  =====  ==============================================================
Edge   Stage  Work
=====  =====  ==============================================================
0      I0     queue lookup and effective wait from the pins, capture registers (ungated)
1      I1     class decode, fence number, line framing
2      I2     slot registered beside its class buffer, entry chosen from two precomputed free candidates against the registered grant
3      I3     payload into its bank's write buffer, next-pointer write at the queue's old tail, fence marks, head loaded if the queue was empty or its lone head leaves at this edge
4      R0     grant registered, fabric credit taken
5      R1     payload read captured by its bank, or taken from the write buffer
6      R2     read data registered in the egress buffer, which drives the pins
7             fabric samples the message
=====  =====  ==============================================================

2.2 Line path
-------------

A line is four 128-bit chunks in order. It is linked into its queue at
I3, as a header is, when its last chunk is written, and its two beats are
read at R1 and R2. A line therefore takes 8 edges, one more than a header,
which meets the limit. The table below follows a line whose chunks 2 and 3
arrive at edge 0.

=====  ==================================================================
Edge   Work
=====  ==================================================================
0      chunks 2 and 3 captured (chunks 0 and 1 at edge -1)
1      chunks 2 and 3 decoded, chunks 0 and 1 in I2
2      chunks 2 and 3 in I2, chunks 0 and 1 written to banks 0 and 1
3      chunks 2 and 3 written, line linked into its queue
4      grant registered, one Dat credit taken
5      beat 0 (chunks 0 and 1) read by banks 0 and 1
6      beat 0 in the egress buffer, beat 1 (chunks 2 and 3) read
7      fabric samples beat 0, beat 1 in the egress buffer
8      fabric samples beat 1 with eg_dat_last
=====  ==================================================================

A line whose chunks straddle flit halves differently (chunk 0 alone, then
chunks 1 and 2, then chunk 3) has the same edges from its last chunk. The
testbench holds headers to 7 and lines to 8, and the workload run measures
8 as the largest latency (latency_cycles 8).

The latency limit is read for a message that meets no other eligible head
of its class in the round robin. A message sent into an empty queue while
other queues of its class release a backlog waits its turn behind them, and
takes longer. The contention run measures that case as information, with
the other seven queues of the class holding a backlog and the fabric ready
(``tb/README.rst``): headers took 7 to 13 cycles and lines 8 to 21. The
limit is not applied to it.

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

2.4 Release arbiter
-------------------

Each header class grants at most one head per cycle among the heads that it
offers. A head is offered when it is eligible (order rule met, successor
known) and its payload read cannot wait (section 3.2): it was written at
the last edge (a young head), or its bank's write buffer is open. The
round robin starts its search above the last grant (``gnt_above``).

The round robin alone does not bound the wait of an older head. A young
head is offered in every cycle, but an older head only in the cycles in
which its bank is open. A stream of one header a cycle into other queues
can leave the bank open one cycle in four, and in each of those cycles a
young head can lie above ``gnt_above``. The older head is then passed over
for as long as the stream lasts (design review, case 7). Same-class pairs,
or pairs mixed with single headers, can also keep both banks closed for
as long as the partner holds credits, and then no older head is offered
at all (design review, cases 9 and 12).

Each header class therefore keeps one late record (``late``, one flop per
queue, at most one set) and an age count of the record (``late_age``). A
head counts as passed in a cycle in which the class grants another head,
when its order rule is met (``q_ok``), whether or not its successor is
known or its bank is open. The rules are these:

* When the record is free, or is released at the same edge, it goes to the
  first passed head above the granted queue in round-robin order. Handing
  it on in this order keeps the record from circling among the lowest
  queues of a backlog (design review, case 11).
* A recorded head that is offered is granted ahead of the round robin.
  The record is released at that grant, and ``gnt_above`` moves as for any
  grant.
* ``late_age`` counts the cycles with a grant of another head or a header
  of the class at I2 while the record is held, from 0 at each take, and
  stops at ``LATE_HOLD`` = 8. These are the only cycles that can keep an
  eligible holder from its grant. While the age stands at 8 the class
  returns no link credit. The owed credits are returned once the recorded
  head has been granted.
* lrst_n clears the record and its age. A recorded head keeps its order
  rule met until it is granted, because done counts only rise.

The record adds one 2:1 selection after the round-robin pick and an OR of
``QUEUES`` terms beside it. Its update is a round-robin search over the
passed heads, which ends at the record's flops, and the hold adds one term
to the credit send, which is registered.

2.5 Release bound
-----------------

The bound below holds for a head of a header class while the class's
ready is high and the class holds a fabric credit. It is counted in lclk
cycles from the edge at which the head's order rule is met and it is its
queue's head.

The head is passed in every cycle in which the class grants another head,
so it takes the record after at most ``QUEUES`` - 1 other heads have held
it, because each hand-on goes to the first passed head above the last
holder. A holder is offered once its successor is known and its bank is
open (section 3.2). A bank with a held head takes no port read. Its ring
then drops or writes one entry in every cycle, so with no young head
offered the bank is open in every cycle in which its ring holds at most
one entry, and a young head is offered only in the cycle after its own
arrival. Keeping the holder waiting therefore takes a header of the class
at I2 in nearly every cycle, and each of those headers takes a link credit.

* A holder ages in every cycle that keeps it waiting, apart from its
  refill read and the cycle in which its ring drains, so its age reaches 8
  within 8 such cycles, and credit return then stops. The partner holds
  at most LINK_CREDITS[c] credits, so at most that many headers arrive
  before the banks open. The link queues then drain within ``QUEUES`` + 1
  cycles. The holder's refill read is chosen in round robin among at most
  ``QUEUES`` queues of its next-pointer macro, so the holder is offered
  within ``QUEUES`` + 2 more cycles.
* Each later holder finds the partner with only the credits returned since
  the last hold ended. Its age reaches 8 within 16 cycles of waiting, by
  which time the partner has received at most 16 + 2 credits, and the
  banks open, the link queues drain and the refill is read within
  18 + 2 x ``QUEUES`` + 4 more cycles.

The head is therefore granted within

   16 + LINK_CREDITS[c] + 2 x ``QUEUES`` + 3 + (``QUEUES`` - 1) x (2 x ``QUEUES`` + 38)

cycles, and within LINK_CREDITS[c] + ``QUEUES`` x (2 x ``QUEUES`` + 40)
cycles (960 at the default of 512 credits and ``QUEUES`` = 8). Req, Snp
and Rsp all default to 512 credits. At the ports the testbench counts from
the latest of the capture of the header at the pins, the transfer of the
message before it in its queue, and the transfer of the last message that
it waits on, and allows 8 cycles more for the done count and the release
pipeline, which gives LINK_CREDITS[c] + ``QUEUES`` x (2 x ``QUEUES`` + 40)
+ 8 cycles (968 at the defaults).

A burst of same-class pairs in every flit half has a tighter bound. Each
cycle of the burst is an arrival, so the holder's age reaches 8 within 8
cycles and credit return stops. The partner then spends at most
LINK_CREDITS[c] credits at two a cycle, so the burst ends within
LINK_CREDITS[c]/2 cycles. With no arrivals the banks open within 2
cycles, and the older heads leave one a cycle in the record's order, each
queue's refill read taking at most ``QUEUES`` + 2 cycles. An older head
whose order rule is met when the burst starts is therefore transferred
within LINK_CREDITS[c]/2 + 2 x ``QUEUES`` + 24 cycles at the ports (296 at
the defaults), counted as above. This is the bound that release 1.2 of
this specification stated without the constant, and the hold on credit
return is what makes the RTL meet it.

The argument for the general bound is not a proof, and no
traffic built to reach the bound has been tried. In a simulation of one
class buffer, pairs in every flit half gave a worst wait of 259 cycles,
and random Req slots at up to one header per cycle 37 cycles.

Release 1.2 of this specification gave LINK_CREDITS[c]/2 cycles in section
3.2. That counted two credits per pair and none returned. The class
returns one credit per released header, which halves the rate at which a
burst of pairs uses up the partner's credits (design review, case 9), and
pairs mixed with single headers use them up more slowly still. The hold
on credit return bounds the wait whatever the pattern. It is taken only
after a recorded head has waited through 8 grants or arrivals, which is
rare while the class drains a backlog with its banks open. In the same
simulation, random Req slots at 0.9 headers per cycle held credits for up
to 18 cycles in 4,000, and no slot waited for a credit.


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
holds the index of X's successor in its queue, the successor's effective
wait and fence number, and X's own fence marks, 24 bits in a header class.
The opcode is not stored, because the effective wait already carries the
mask. Free
entries are kept in flop bitmaps, one bit per entry, and each bank keeps a
precomputed lowest free index.

Each queue is one linked list. Its head and tail, the head's effective
wait and fence number, and its prefetched successor with the same fields
are held in flops. A refill read loads the successor, and when the
successor is needed at the same edge the read data loads the head directly.

3.2 Port policy
---------------

The three kinds of memory resolve a read and a write on one edge
differently, as summarized below.

===================  ===========  ==============================================
Memory               Priority     Conflict handling
===================  ===========  ==============================================
Header payload       reads        write buffer of 2 entries per bank
Header next pointer  writes       link queue of ``QUEUES + 1`` per macro
Data banks           reads        one queued write per bank
===================  ===========  ==============================================

**Header payload banks.** Ingress cannot wait, so every header enters a
write buffer of flops in front of its bank at I3. The buffer is a ring of
2 entries per bank (``WB_LOG`` = 1), 4 per class, and each cycle in which
the bank port is not taken by a read it writes its oldest entry into the
bank. A release read of an entry that the buffer still holds takes the
data from the buffer, and the entry is then dropped from the ring without
a bank write. A read of the bank comes first, except when a write arrives
at a full ring. The ring then drains and the read waits in the class read
register, so that no credited header is lost.

The arbiter offers only heads whose read cannot wait, which are those of
two kinds:

* A head written at the last edge. It is either still in its ring at the
  read, or it left a ring that held nothing else, which then has room.
* A head whose bank is open. A bank is open when its ring of ``WB``
  entries holds at most ``WB`` - 2, or ``WB`` - 1 with no header of the
  class at I2, so that the ring can take one more write in the cycle of
  the read.
* When no head written at the last edge is offered, also a head whose
  bank's ring holds ``WB`` - 1 entries while no read of that bank is in
  the class read register. The ring then writes or drops its oldest entry
  in this cycle, so it holds at most ``WB`` - 1 after a write at this
  edge and takes the next one with the read.

A granted read therefore never waits. At I2 the allocator knows from the
registered grant which bank its class reads at the I3 edge, and a single
header goes to the other bank. Two headers of one class in one flit half
go to different banks. While both slots of consecutive flit halves carry
headers of one class, both rings stay occupied and only heads written at
the last edge are released, which keeps the latency into an empty queue
at 7 edges, because the third kind of offer is made only while no young
head is offered. Older heads wait until the partner's credits end such a
burst, and the release bound of section 2.5 holds for them. Without the
third kind, a class whose queues hold only older heads released about one
message in two cycles while its own single headers kept arriving (design
review, case 13).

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

Ahead of the I0 capture registers the ingress computes each header's
effective wait. It is the wait field when the class may wait on the named
class and the opcode's bit in ORDER_MASK_REQ or ORDER_MASK_SNP is 1, and 0
otherwise. The mask is applied once, here, and only the stored effective
wait is tested at the head. A configuration load that changes a mask
therefore affects messages captured after the load and none that are
already queued.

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
a correctly framed line. Within a flit half, slot 0 is applied before
slot 1.

Each named class also reports to rxl_order, for each queue and in the same
cycle, whether it holds a message of that queue (``held``). A message is
held from the cycle after its arrival until the edge at which it is
accepted at the pins. A waiter on q takes issue + 1, advances the count and
asks for a mark when ``arrived`` and ``held`` are both set, which clears
the flag. Otherwise it takes the current issue value and asks for no mark,
and the flag is also cleared while ``held`` is clear. A named message that
arrives in the earlier slot of the waiter's own flit half is not yet held,
and it sets ``arrived`` for the waiter through the slot order alone.

At I3 the named class's buffer marks its newest entry of queue q, in slot
order with its own enqueues of the same cycle. The done count of the pair
and queue lives in the named class's buffer. It advances when the marked
message's last beat is accepted at egress (valid and ready high at the
pins), not at its grant. The marks and queue number of each granted message
are held in the buffer's own in-flight list, which holds as many messages
as the egress buffer has room for (4 headers, or 3 lines). Egress is in
order within a class and returns only acceptance pulses, and each
acceptance pops the oldest entry of the list.

The acceptance at the pins is registered once before it pops the list and
advances the done counts and the OUT counter, so that eg_*_ready drives
only the egress read pointer and meets its port budget. A done count
therefore moves one edge after the acceptance, which only delays a
release.

A mark that finds queue q empty, or its newest entry leaving at that edge,
attaches to the youngest message of queue q that is granted and not yet
accepted, the one granted at that edge included. A message of another queue
never carries it. With no message of q in flight, the done count advances
at once, and by two if an acceptance of q completes another mark at the
same edge.

A waiter whose named messages were all transferred at or before its
capture edge asks for no mark, so its fence is already done when its head
is weighed. A waiter captured one or two edges before the transfer of the
last named message of its queue asks for a mark that finds that message
gone at I3 and completes at once. Any other marked waiter's mark is carried
by that message. The interface specification, section 5.4, gives the
latency of each case.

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

fcr_ready tells the fabric when the counts are taken. It is an ungated flop
that is low while the lclk domain is in reset and rises at the first edge
at which the fcr_valid capture flops take the pin, which is the first edge
after the synchronized reset releases. The fabric holds fcr_valid low while
fcr_ready is low, so that no credit is sent into a domain in reset.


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

The capture registers, the fabric credit flops and counts, fcr_ready, the
six enable flops, the synchronizers and the lclk side of rxl_cdc (loaded
configuration and counters) stay ungated. The requirement allows 15% of
lclk flops ungated. The tree of r09 has 863 ungated lclk registers, and
section 12.4 gives the share.

6.3 Tree
--------

The trunk runs from the south-center lclk pin through the clock mux to the
six gates, with the ungated registers on its own branches. Each SRAM clock
pin hangs on its class gate's tree, not on a separate macro tree. The tree
step aims it 20 ps ahead of the region's first register to save hold
buffers on the SRAM inputs. The timing ECO on the routed database then
keeps every SRAM clock pin within the skew limit of the latest lclk pin
(rxl_top clock tree report, section 1). Insertion delay must
stay at or below 350 ps and skew at or below 80 ps at every flop and SRAM
clock pin. Section 12.5 derives the budget.

The tree builder balances the registers and SRAM pins themselves, not the
gates. A region with a deep tree below its gate (Dat, egress) therefore
gets its gate clock earlier than a region with a shallow one (ingress).
The gate clock pins have no spread target. Such a target would serve only
the enable timing, and every enable keeps several hundred ps of setup slack
at both corners (rxl_top clock tree report, section 3.3).
Balancing the gates instead would move the spread of the trees below them
into the skew at the registers. The clock report gives the spread for
information, with no bound.

The project's clock report (``make clock-report``) measures the tree at SS
and FF on extracted parasitics after routing and the timing ECO. The
figures of the release run r20 (per region flops, SRAMs, insertion and
skew, the SRAM clock pins, and each gate's clock arrival and enable slack)
are given in the rxl_top clock tree report, section 3. In shift both muxes
pass sclk, and the hclk tree is delayed on purpose to balance hold between
the domains (``flow/sclk_balance.tcl``), so sclk insertion is larger than
either functional clock's. The limits above name lclk and are not applied
to sclk.


6.4 Input capture registers
---------------------------

Input budgets count from the register nearest the mean lclk arrival, and a
hold check at an input takes that register's early arrival as the launch
edge and the capture register's late arrival as the capture edge. The two
branches share only the trunk, so no common-path credit applies, and the
5% early and late derates act on the whole insertion. In r11 at FF, for
lrx_data[2] into its capture flop, the reference register was reached
early at 162.3 ps and the capture flop late at 195.4 ps. Hold then asks for
the 33.1 ps between them, 8 ps of uncertainty, the flop's hold time of up
to 7.7 ps and the flow's 7 ps margin, which is 49 to 56 ps of data delay,
while the driver, the port buffer and the wire give about 20 ps. With a
minimum input delay of 0, every input register clocked at the mean
therefore needs one to three hold buffers at both corners, about 1,270 in
r11.

The input capture registers are therefore clocked early. Once the tree is
built, each register within four cells of an input whose hold would miss
and whose setup keeps at least twice the early edge in hand is taken off
its leaf net with the others of its leaf, and hung on a buffer of its own
fed from a higher net of the same branch, never above its gate or clock
mux. The aim is 35 ps ahead of the mean late arrival at SS, about 23 ps at
FF, and a group may land at most 5 ps beyond the aim. The sign-off keeps
port registers within 5% of the period of the mean, 55.5 ps on lclk, so
the aim leaves about 15 ps for routing, which moved groups by up to 7 ps
(``runs/r12_hold_recovery.rst``). A group climbs one buffer level at a
time, so a group that would pass the aim at the next level stays short of
it, and most large groups landed 10 to 20 ps early. Setup into these registers comes
from the pins and keeps hundreds of ps. Hold moves to the paths they
launch, which have the register's clock-to-output delay of about 35 ps at
FF to cover the earlier edge. The hclk tree has no buffer level above its
leaves, so its capture registers stay where the tree puts them.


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
                lcr_valid, eg_*_valid and fcr_ready low,            set, counter reads end with ERROR,
                fcr_valid and eg_*_ready ignored, counters and      one configuration load started
                sticky errors cleared, configuration reloaded       after release
                after release
hresetn alone   traffic continues with the loaded configuration     registers to defaults, pending
                                                                    access abandoned, pending load or
                                                                    snapshot handshake run to its end,
                                                                    hreadyout high and hresp low, an
                                                                    access taken before the slave
                                                                    leaves reset held until it does
==============  ==================================================  ===================================

Configuration crosses from hclk to lclk by a four-phase request and
acknowledge handshake. The load data is held in an hclk register that
hresetn does not clear, written only while the request and the synchronized
acknowledge are both low. The request is not withdrawn by an hclk reset.
It is cleared only while the lclk domain is seen in reset, and otherwise
the handshake runs to its end. Withdrawing it would let the hclk side
rewrite the load data while the lclk side still applies the old request.
The lclk side is idle at its own reset. A reset of either side alone
therefore never starts a false load, and a load is applied whole or not at
all. Counters cross the other way by the same kind of snapshot handshake,
and single status bits cross through rxl_sync.

The register port takes an address phase on hsel, htrans[1] and hready,
the bus's HREADY, and drives hreadyout high in reset and whenever it owns
no data phase, as AHB-Lite requires. The bus may therefore complete an
address phase at the first hclk edge after hresetn rises, two edges before
the synchronized reset releases the register logic. Such a phase is kept
in early_phase, a flop that the synchronized reset does not clear, while
the phase registers hold its write bit, word address and alignment. At the
first edge out of reset the slave decides the kept phase as it decides one
from the bus, with the load and lclk status of that edge, and hreadyout is
low until then. No transfer is thus accepted while the logic behind the
port is in reset, and none is lost.

early_phase must still let go of a phase presented at an edge at which
hresetn was low, and hreadyout must be 1 while hresetn is low yet fall as
soon as it rises, or the bus would end a phase taken at the first edge
after the release before the slave has it. No synchronized copy of hresetn
is early enough for that. hreadyout is therefore 1 while hresetn itself is
low, through gates, and 0 while early_phase holds a phase after the
release. early_phase keeps its phase only while the bus holds it with
HREADY low, so a phase taken while hresetn is low ends at the next edge
with OKAY, unless hresetn rose before that edge and hreadyout held it.

The path from hresetn to hreadyout reaches the bus, and through its HREADY
the master and early_phase, so it is an hclk path. hresetn must be released
synchronously to hclk within the register port's input budget of 1.5 ns,
and the functional constraints time hresetn as a bus input, with the input
and output budgets of section 12.6, to hreadyout and hresp. Only its paths
into the clear pins of its synchronizer keep the bound of one hclk period
without a hold check. The bus and early_phase then sample the same HREADY
at the edge after the release. In release 2.0 the constraints bounded every
path from hresetn at one period, which let this path take about 1.8 ns
inside the block against the 233 ps that the budgets leave (design review,
case 21).

hresp is gated by hresetn in rxl_top in the same way as hreadyout, so that
an ERROR response cut by hresetn ends OKAY and never after one cycle
(design review, case 22). Both paths from hresetn are timed with the
register port's budgets. In release 3.0 they keep +33.5 ps (hreadyout) and
+36.1 ps (hresp) of setup slack at SS, the block's worst setup paths, and
+77.3 and +78.0 ps of hold slack at FF (run r20).

The reset scheme of the sign-off's crossings check, which allows the raw
reset into its synchronizer only, still holds, because these paths reach
the outputs and no flop inside the block. Two other structures were tried
first. Reading the synchronizer's first stage failed that crossings rule.
A second chain whose first stage takes the falling edge passed it but took
the first access only after a release in the first half of an hclk cycle.

early_phase takes no reset, but while hresetn is low hreadyout is 1, so
the bus ends every phase at the next edge and early_phase then follows the
bus alone. It is known from the first edge at which the bus is known.
early_phase, slave_ready (the registered part of hreadyout) and the phase
registers are ordinary flops and are swapped to scan flops.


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
derives a die of 314.82 x 158.49 um and a core of 312.66 x 156.33 um, 1.08
um inside it.

The 17 macros stand in one row flush with the north core edge, grouped by
class from west to east as Req, Snp, Rsp and Dat. The row ends at the east
core edge, which puts each group as near as the row allows over its egress
pins. The macros are placed MX or R180, so that their clock pins lie at the
south side of each macro, 0.42 um from its edge, nearer the lclk pin. The
42 um macros stack in pairs to the 84 um height of the others, and the
single Dat next-pointer macro stands alone.

Every fakeram signal pin is on one side edge on M4. MX keeps the pins on the
west edge and R180 moves them to the east edge, so columns face each other
in pairs across a channel. The 13 columns have 13 pin edges, which face
seven channels. A channel is 14 um where two 256x128 edges meet, 12 um
where a narrower column shares it, and 10 um for the lone edge at the east
core edge. The channels are kept free of cells. Edges without pins abut
with a 2 um halo. Routing over the macros uses M5 to M7.

The global route of r05 with these channels has no overflow beyond one
gcell edge, one track over its adjusted capacity, at the mouth of the Rsp
channel. From r06 on, with soft blockages at the channel mouths, it has
none, and in the wider core of r09 the row starts 29.8 um from the west
core edge.

9.2 Band below the row
----------------------

Below the row lies a band of 69.36 um, 67.36 um of it placeable after the
halo, and a strip of 22.80 um lies west of the row. Ingress holds the
band's west third, with the register unit and the crossings at its
north-west corner. The egress buffers line the south edge under their pin
groups, and each class buffer's logic sits between its egress pins and its
macros. The ingress write bus runs east along the band to the I2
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
Link ingress        276   2.0 to 96.7
Link credit return  4     97.0 to 98.0
Fabric credits      5     98.4 to 99.8
Egress Req          130   100.1 to 144.5
Egress Snp          130   144.9 to 193.3
Egress Rsp          66    193.6 to 216.0
Egress data         264   216.3 to 306.9
==================  ====  ==============

The spans are die coordinates, with 2 um left at each end of the edge.
lclk enters alone at the center of the south edge, in a 4 um gap inside the
egress Snp group. The other 875 south pins lie 0.344 um apart, about 0.7 um
on each layer, far above the 48 nm M5 and 64 nm M7 pitches. The register,
reset and test ports (124 pins) sit on the west edge on M4 and M6. The block
has 1,000 pins in all.

In r05 the centers of the macro groups lie about 20 um (Dat) to 70 um (Req)
west of the centers of their egress pin groups, because link ingress takes
the west third of the edge. Read data therefore runs south and east across
the band.


10 Power grid
=============

The grid is built as follows:

* M1 and M2 carry the standard-cell rails.
* M5 and M6 straps collect the rails, at a 5.4 um pitch. The vertical M5
  straps cross the SRAMs' horizontal M4 supply pins and connect to them.
* M7 straps, 0.544 um wide at a 10.8 um pitch, join M6 to M8, which both
  run east-west. They take about 12% of the M7 tracks.
* M8 and M9 form the mesh, 1.6 um straps at an 8 um pitch. Signals use M1
  to M7 only.

With M7, M8 and M9 at a 25 um pitch, the drop of r06 was 3.3% on VDD and
4.3% on VSS over the whole core. The pitches above, chosen in r07 from the
layout tool's own grid analysis, gave 1.0% and 1.5% in the sign-off.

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
length, stitched by placement, and section 12.4 gives their lengths. The
chains invert, because the kit's scan flop has only a QN output. Each SRAM's chip enable is held low by
test_mode, and every regional gate passes the clock while scan_en is high.

The kit's scan flop keeps one setup and one hold check on D without a
condition, beside the two that scan_en = 1 turns off. The shift constraints
therefore make the D pins of the chain flops false paths, which is an
exception inside sclk. It rests on a proof on the routed netlist (``make
shift-proof``). With test_mode and scan_en tied to 1, constants are carried
through each cell's Liberty function, and every chain flop must then have
SE at 1, a next state that no longer depends on D, and an SI cone that ends
only at chain flops, scan_in ports or constants. The proof is structural
after constant propagation, so it can reject a safe netlist but not pass an
unsafe one. ``make shift-proof-bad`` ties one flop's SE to 0 in a copy, and
the proof must fail on that flop. SI, SE, the scan ports, the gates' test
enables and the clock muxes stay timed in shift.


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

The standard cells were estimated at 10,000 um2 before the first synthesis,
which corresponds to about 50,000 cells at 0.2 um2 each. The synthesis at
``QUEUES`` = 8 replaced the estimate, and the floorplan check of r05 reads
9,340 um2 of cells. The header write buffers of the frozen RTL bring this to
10,357 um2 (r08).

12.2 Core
---------

The core area is the cell area plus the macro area over the starting
utilization of 52%. At the frozen RTL this is 25,455 um2 over 0.52, or
48,952 um2. A 2:1 rectangle of that area, taken on the site and row grid,
is 312.66 x 156.33 um (5,790 sites by 579 rows, 52.1%), and the die adds a
margin of 1.08 um on each side, 314.82 x 158.49 um (49,896 um2). The band
below the macro row is 312.66 x 72.3 um of placeable area, so the cells of
r08 fill 46% of it before placement adds tree, hold and shift buffers.

The trial outline of r01 to r07, sized the same way at the first synthesis,
was 308.88 x 155.52 um.

12.3 Macro row width
--------------------

The row width is the sum of its columns, channels and halos, as placed in
r05.

=================================================  =====  ==========  ================
Item                                               Count  Width (um)  Total (um)
=================================================  =====  ==========  ================
Columns of 256x128, and the stacked 256x64 pair    9      16.72       150.48
Columns of stacked 256x32 pairs and the single     4      8.36        33.44
Channels between two 256x128 edges                 3      14          42
Channels beside a narrower column                  3      12          36
Channel at the east core edge                      1      10          10
Halos                                              6      2           12
Row                                                                   283.92
=================================================  =====  ==========  ================

The row leaves 22.80 um of the north strip for cells west of it. The
classes take 41.80 um (Req), 41.80 um (Snp), 25.08 um (Rsp) and 75.24 um
(Dat) of macro width.

12.4 Instance count
-------------------

``QUEUES`` moves the size most. The first synthesis at ``QUEUES`` = 16 gave
108,015 cells (r01) and ``QUEUES`` = 8 gave 73,903 (r02), so each queue
number costs about 4,260 cells over the four classes, against the 1,300
planned. The kit's scan flops have only an inverted output, so many
registers carry an inverter, and every register with a synchronous reset
and an enable takes an AO cell per bit. Data registers qualified by a valid
bit then lost their reset and, where the stage always advances, their
enable, which brought the count to 67,207 cells (r04) and 67,016 (r05).

``QUEUES`` is set to 8, the smallest value the requirements accept.
Placed instances are the standard cells other than tap, fill and decap,
plus the macros, counted in the placed database. Since ``QUEUES`` = 8 still
lands above 50,000, the planned size is corrected to about 82,000 placed
instances before the clock tree and 92,000 after it at the frozen RTL,
neither padded nor cut. The runs give the values in the following table.
r05 holds the RTL before the header write buffers, r09 the frozen RTL.

========================================  ==============================  ==============================
Item                                      r05                             r09
========================================  ==============================  ==============================
``QUEUES``                                8                               8
QW (queue number width)                   3                               3
Synthesized cells                         67,016                          74,710
Registers                                 13,832                          15,597
Placed instances at detailed placement    75,007                          81,866
Placed instances in the final layout      82,944                          92,173
Hold buffers in the final layout          5,463                           10,078
Clock tree buffers                        512 on lclk, 18 on hclk         605 in all
Utilization                               52.0% floor, 55.5% placed,      52.1% floor, 55.6% placed,
                                          56.8% final                     57.3% final
SLVT share of cells                       3.0% placed, 4.1% final         2.5% placed, 2.4% final
Ungated share of lclk flops               6.5%                            5.7%
Scan chains                               15 lclk chains of 887 to 888,   15 lclk chains of 1,005 to
                                          one hclk chain of 472           1,006, one hclk chain of 472
Setup slack, SS (sign-off)                +45.2 ps                        +33.3 ps
Hold slack, FF (sign-off)                 +14.2 ps                        +14.2 ps
========================================  ==============================  ==============================

The instance counts include the 17 macros. Hold buffers and clock buffers
are counted by name in the final netlist.

Release 1.0 (r11) holds the two RTL changes after the freeze and fewer hold
buffers. Synthesis gives 74,803 cells, and the final layout holds 86,317
placed instances, 3,673 of them hold buffers, at 56.5% utilization and 2.4%
SLVT, with +37.3 ps of setup at SS and +10.7 ps of hold at FF
(``runs/r11_release.rst``).

Release 1.1 (r13) keeps that RTL and cuts the hold buffers at their causes
(section 6.4, section 11). Its final layout holds 83,580 placed instances,
860 of them hold buffers, at 56.1% utilization and 3.2% SLVT, with +37.6 ps
of setup at SS and +6.9 ps of hold at FF (``runs/r13_release.rst``).

Release 2.0 (r18) adds the fixes of the review after release 1.2 and the
spare cells of section 12.7. Synthesis gives 74,760 cells, and the final
layout holds 84,038 placed instances, 1,398 of them hold buffers, and 1,148
spare cells that the count leaves out, at 56.4% utilization and 4.2% SLVT,
with +39.5 ps of setup at SS and +6.1 ps of hold at FF
(``runs/r18_release.rst``).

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
row's center line. The tree of r05 reached 285 ps at most, and that of r11
(section 6.3) 329.4 ps, inside the estimate.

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
Fabric credit readiness   fcr_ready out  lclk   1111    560          516
Egress valid, data        eg_* out       lclk   1111    560          516
Egress ready              eg_*_ready in  lclk   1111    560          516
Register port inputs      h* in          hclk   3333    1500         1733
Register port outputs     hrdata etc.    hclk   3333    1500         1733
hresetn to the bus        hresetn to     hclk   3333    1500 + 1500  233
outputs                   hreadyout,
                          hresp
Scan ports (shift)        scan_*         sclk   10000   2000         7900
========================  =============  =====  ======  ===========  ========

Times are in ps. The internal figure includes the capture flop's setup or
the launch flop's clock-to-output delay. Hold is checked with a minimum
external delay of 0 and 8 ps uncertainty. lrst_n enters only its reset
synchronizer and is constrained as an asynchronous input with a maximum
delay. hresetn is a register port input with the input budget, released
synchronously to hclk (section 7). Its paths into its synchronizer keep a
maximum delay of one hclk period without a hold check, and its paths
through gates to hreadyout and hresp have both budgets, 233 ps in all.

The budgets give the following placement rules:

* lrx_* and fcr_valid go into ungated capture flops placed at the pins.
  The 576 ps of link ingress covers the queue lookup and the order mask
  ahead of the capture flops, and lrx_valid into the ingress enable flop
  (section 6.2), which sits beside its gate near the trunk. The capture
  flops load in every cycle, so that lrx_valid does not fan out to their
  enables.
* lcr_valid, fcr_ready and every eg_*_valid, eg_*_data, eg_dat_last and
  eg_dat_chan are driven from registers placed under their pins. The egress
  data pass one multiplexer, which selects the entry at the registered read
  pointer.
* eg_*_ready drives only the egress read pointer, count and valid flop of
  its class within 516 ps. The acceptance is registered before it reaches
  the in-flight lists, done counts and OUT counters (section 4.2).
* The AHB-Lite ports have 1.733 ns, enough for the address decode and the
  read multiplexer of rxl_regs.

12.7 Spare cells
----------------

From release 2.0 on, the block carries groups of spare cells, so that a
functional change like the ECO of release 1.2 (an OR3, a NOR2 and two
inverters) can be made in the metal layers alone. ``flow/spare_cells.tcl``
places them once the power grid, taps and pins exist, before the first
global placement, and locks them. Every spare is named
``spare_<region>_<group>_<cell>``, and the two tie nets of a group
``spare_<region>_<group>_high`` and ``_low``. The figures of this section
come from run r15 (``runs/r15_spare_cells.rst``) and ``make spare-plan``
on its placed DEF.

The contents of a group follow the placed netlist's cells by function,
which the following table gives (taps and ties aside).

================  ======  =====  =====================
Function          Cells   Share  Main flavour
================  ======  =====  =====================
AO, OA            29,609  36.5%  RVT (88%)
Inverter          20,158  24.8%  RVT (92%)
Flip-flop         15,597  19.2%  RVT (99%)
AND, OR            7,518   9.3%  RVT (71%)
Buffer             3,661   4.5%  RVT (76%)
AOI, OAI           1,553   1.9%  RVT (94%)
NOR                1,404   1.7%  RVT (87%)
NAND                 894   1.1%  RVT (61%)
XOR, XNOR            613   0.8%  RVT (54%)
Adder, majority      140   0.2%  RVT (61%)
================  ======  =====  =====================

Every function is mostly RVT, so every spare is an RVT cell of the
smallest drive that the flow may use. The ties are the kit's LVT tie cells
that the rest of the netlist uses. A group holds the cells in the table
below, abutted in one row with the ties in the middle. Each input is tied
to the level at which its cell leaks least in the TT library, the power
corner of the sign-off, and each output is left open.

=================  =====  ==========  =====  ==============================================
Cell               Count  Area (um2)  Tie    Reason
=================  =====  ==========  =====  ==============================================
INVx1              3      0.131       high   a quarter of the cells; two in the 1.2 ECO
NAND2x1            1      0.087       low    inverting AND
NOR2x1             2      0.175       high   one in the 1.2 ECO; NOR outnumbers NAND 3:2
OR3x1              1      0.087       high   one in the 1.2 ECO; AND and OR are 9%
AOI21x1            1      0.117       high   inverting AND-OR
OAI21x1            1      0.117       low    inverting OR-AND
AO32x1             1      0.117       high   enable and reset gate of a register bit
XOR2x1             1      0.175       high   the kit has no mux cell; parity and compare
DFFHQNx1           1      0.292       high   a fifth of the cells are flip-flops
TIEHIx1, TIELOx1   2      0.087       -      one tie net of each level per group
Group              14     1.385       -      5.13 um of one row
=================  =====  ==========  =====  ==============================================

AO and OA gates are the largest class because each register with a
synchronous reset and an enable takes an AO32 per bit (section 12.4), so
the group's AO32 serves its flip-flop in the same way. A 2:1 mux is the
AO32 with one input tied high and an inverter on the select.

The spares take about 1% of the standard-cell area. Release 1.2 has
12,210 um2 of cells, hold buffers included, so 122.1 um2 allows at most 88
groups.

Groups stand on a staggered lattice in each region of rows. Rows of groups
lie R apart, groups in a row 2R apart, and every other row is shifted by R,
so that each group serves a diamond of Manhattan radius R, which covers the
plane with half the groups of a square grid. The first and last rows lie
on the region's bottom and top edges, and every other row starts and ends
on its side edges, so the pitch in a region is its size divided evenly and
is at most 2R by R. A region no wider than R takes one column, with groups
up to 2R less its width apart. The following table gives the
group count of each region for a range of R.

========  ====  ====  ======  ======  ==========  =====
R (um)    Band  West  Pocket  Groups  Area (um2)  Share
========  ====  ====  ======  ======  ==========  =====
12.0      101   22    4       127     175.9       1.44%
13.5      87    12    4       103     142.7       1.17%
14.0      87    12    4       103     142.7       1.17%
14.5      69    10    3       82      113.6       0.93%
16.0      63    10    3       76      105.3       0.86%
========  ====  ====  ======  ======  ==========  =====

R = 14.5 um is the smallest reach within 88 groups. The regions, their
pitches and their groups are given in the following table.

==============================================  ==============  ============  ======
Region                                          Size (um)       Pitch (um)    Groups
==============================================  ==============  ============  ======
Band below the SRAM row                         312.66 x 71.28  28.42, 14.20  69
Strip west of the row, with the register port   26.73 x 85.05   26.73, 14.13  10
Pocket below the Dat next-pointer SRAM          8.32 x 40.77    one, 20.25    3
==============================================  ==============  ============  ======

The channels between the SRAMs hold no rows (section 9.1) and take no
group. The band's top row of groups stands at the foot of the SRAM row,
several of them in the channel mouths, beside the logic at the SRAM pins.
The mouths' soft blockage keeps only the global placer out, and a group
adds only its two tie nets there. Every standard cell of r15 lies within
14.5 um of a group's outline (12.82 um at most, placed and routed), which
the cell report holds.

The wire delay of the reach is estimated at SS with the flow's signal wire
values (32.3 ohm/um, 0.173 fF/um, ``flow/wire_rc.tcl``) and the SS library.
The load at the end is the median input pin of the placed netlist, 0.490
fF, and the driver an INVx1, whose delay at SS grows by 5.62 ps per fF of
load (5.62 kohm). The Elmore delay of the wire is R_w (C_w / 2 + C_pin),
and the driver adds R_drv C_w, as the following table gives.

===========  ==========  ============  ===============  ==========
Length (um)  Wire (fF)   Wire RC (ps)  x1 driver (ps)   Added (ps)
===========  ==========  ============  ===============  ==========
7.25         1.26        0.26          7.06             7.32
14.5         2.51        0.82          14.11            14.93
29.0         5.03        2.81          28.23            31.04
===========  ==========  ============  ===============  ==========

A spare at the reach adds about 15 ps on its own output wire, and a path
that it joins takes up to twice the reach of new wire, about 30 ps in all.
Setup at SS must keep +30 ps for the release, so an ECO on a path with
less slack than that must take a nearer group or drive the spare's load
with a stronger cell.

The spare flip-flops are not on the lclk tree. Their clock pins are tied
high with their D pins, so that they are no sinks of the tree and leave the
insertion, skew and gating figures of section 6.3 as they are. On an
ungated branch the 82 flops would draw about 0.06 mW at 900 MHz from their
clock pins alone (0.59 fJ a cycle and 0.47 fF each in the TT library),
power spent on registers that hold nothing, and every region's leaves
would reach out to them and add to its skew. An ECO that
takes a spare flop connects its clock pin to the leaf net of the clock
region that its logic belongs to and rechecks that region's skew. The
spare flops are plain flops on no scan chain: ``flow/scan_swap.tcl`` runs
before they exist and ``flow/scan_stitch.tcl`` stitches scan flops only.
A register added by an ECO is therefore not scanned.

Release 3.0 is a new layout with all 1,148 spares free. Release 2.1's
metal-only ECO used three of release 2.0's, in the band by the register
port (``eco/README.rst``).


13 Verification
===============

13.1 Models
-----------

Two Murphi models check the rules of sections 3 to 5. The order model treats each unit as a process, so that every
interleaving of arrivals, fence marks, grants, egress beats and done count
updates is tried. The pipeline model runs one header class edge by edge,
with every input choice at every edge, and grants with the arbiter, late
record, record age, credit hold and three kinds of offer of sections 2.4
and 3.2. Its release run leaves the marks out and counts the cycles that
each eligible head waits while ready is high and the class holds a fabric
credit. Its pipeline run keeps the marks and leaves out the wait counts, the
record's age and the credit hold. The checks, sizes and results (four
threads; all three runs with ``make model`` at commit f51b825) are given in
the following table.

=========  ==========================================  ===================================  =========  ======================
Model      Checks                                      Size                                 States     Result
=========  ==========================================  ===================================  =========  ======================
order      order within a queue, cross-class wait      Req, Snp and Dat, 2 queues and 2     832,835    no error, liveness
           with the named message held at egress,      entries per class, 2 messages                   proved, 47 s
           done count, count range, no loss,           between I1 and I3, egress of 2,
           liveness, deadlock                          4 messages in the block, 3-bit
                                                       counts
pipeline   order, payload, no credited slot dropped,   one header class, 2 queues, 2        2,500,815  no error, every cover
           credit count, link queue bound, refill,     banks of 2 rows, 4 link credits,                hit, 201 s
           marks, late record, drain, deadlock         link queue of 3, write buffer of 1
                                                       per bank, egress room 2, one
                                                       outstanding mark per queue, no
                                                       record age or credit hold
release    as pipeline without marks, with the         as pipeline, no marks, with the      196,422    no error, every wait
           record's age, drain with the credit hold    record's age and the credit hold                within 6 cycles, 18 s
           ended, and the wait of every eligible
           head within 6 cycles
=========  ==========================================  ===================================  =========  ======================

Rsp is left out of the order model, because its rules are those of Dat with
one beat. With the record's age and the credit hold, the pipeline run did
not finish within the five-minute limit (3.66 million states at 300 s at
commit e7b5761, no error up to there), so they are left out of it and
checked by the release run and the tenth variant below. Ten variants each
gave an error trace in ``make model-variants`` at commit f51b825 (7 min
48 s for the ten). Seven
restore a failing case of the design review (R2, R3, R4, R5), complete a
mark on an empty queue at once, advance done at the grant, or shrink the
counts to 2 bits. An eighth lets a
bank read go ahead of a full write buffer and, at three rows per bank,
gives a write buffer overflow. A ninth holds the release run to 5 cycles
and fails, so 6 is the tightest bound at the model's size. A tenth clears
the record's age only when a head takes the record, so that the credit
hold can stay after the record is released, and fails the drain check.

With the final rules the record does not shorten the longest wait at the
sizes run: at two queues the wait stays within 6 cycles without it too
(81,000 states), and at three queues without it within 10 cycles (676,369
states). No variant that removes the record, and none that hands it to the
lowest passed head, gives a trace at these sizes, so neither is in the
failing list.

The models leave the following out:

* The write buffer of the model holds one entry per bank against the
  RTL's two. With two rows per bank a read never meets a full buffer and a
  write, so the rule that lets the buffer drain first is checked only by
  the eighth variant at three rows. The model at three rows was not run to
  the end.
* The link queues are never exercised. With 2 rows per bank the credit rule
  never admits a pair while two queue tails lie in one bank, so no link
  waits, and a run with 3 rows did not finish in five minutes. The bound of
  ``QUEUES`` + 1 rests on the argument of section 3.2 and on the pairs run
  of the testbench.
* One outstanding mark per queue is modelled, because two did not finish in
  five minutes.
* The release run has no marks, and the pipeline run no wait counts,
  because the two together took 307 s, past the five-minute limit (run by
  hand at commit ccb3258, before the record's age was added, 3,577,063
  states, no error). A mark takes only a slot that could carry a header and
  changes nothing that the arbiter sees.
* The pipeline run has no record age and no credit hold, so the marks are
  not checked with the hold. The hold only delays credit returns; the
  partner may delay its headers in any cycle anyway, but the low count of
  the partner's credits during the hold, which steers the bank of a single
  header, is not tried with marks. The age, the hold and the drain check
  that requires the hold to end are checked by the release run and by the
  variant that keeps the age after a release.
* The wait bound is checked with 4 link credits and 2 queues, and without
  the record with 3 queues. The three-queue run with the record was not
  made with the final rules. The unbounded wait of design review case 7
  does not arise at these sizes, so the record's gain is not shown. The
  case of three lower queues with backlogs taking the record in turn needs
  four queues; the hand-on above the granted queue of section 2.4 answers
  it (design review, case 11), but the model does not run four queues, so
  the hand-on order is checked only by the reference model's self-test.
* The model's write buffer holds one entry, so the third kind of offer of
  section 3.2 applies to an empty buffer, which has no entry to drop in
  the cycle of the offer. The model checks its effect on the grants and
  the wait; that its read cannot wait holds in the model only because two
  rows per bank never give a full buffer and a write.
* The pipeline model has no liveness property, which the checker could not
  prove at this state count. A drain check stands in for it: from every
  state with empty ingress stages, the block must empty, close every mark,
  clear the record's age and return every credit within 40 cycles of idle
  traffic, so a credit hold that does not end fails it.
* I0, the data buffer with its four banks and queued writes, the fabric
  credit count, resets, configuration loads and scan are not modelled.
  Marks are one flop per entry, not carried through the tail flops and the
  next-pointer word. A cycle without a fabric credit stands for every
  reason outside the model that the class does not grant.

The models had to fix the following points, which this specification
leaves open:

* A head is eligible only with its successor in flops or as its queue's
  lone entry, so a refill never loads the head directly. The direct load of
  section 3.1 is therefore not covered.
* While the read register holds a read that waits behind a write, the class
  grants nothing.
* A pair takes the lowest free entry of each bank, slot 0 in bank 0. A
  single goes to the bank not read in the next cycle, and to the read bank
  when the other is full, or has fewer free entries and the credit rule of
  section 5.1 needs it. With no read it goes to the bank with more free
  entries.
* The block's count of the partner's credits falls when a header reaches
  I2, and the credit rule uses the registered free bitmap.
* An entry is freed, and its credit owed, when its payload read is
  captured.
* When the lone head leaves at the linking edge, no next-pointer write is
  made, because the new entry goes straight into the head.
* Every link passes through its macro's queue, the oldest is written in
  each cycle, and a refill takes the newest queued link for its word or
  reads the macro in a cycle without a write.
* In the order model the done register is a step of its own, so the done
  count seen by the waiting class may lag by any number of cycles.
