=====================================================
Lumpsucker-RXL interface specification
=====================================================

1 Overview
==========

rxl_top takes two 128-bit slots per lclk cycle from the link layer, each a
header or a chunk of a 64-byte line, and releases them on four valid/ready
channels to the coherence fabric under credits in both directions. The
classes are numbered Req 0, Snp 1, Rsp 2 and Dat 3 in every vector and
register. ``QUEUES`` is the number of ordering queues per class, and QW is
$clog2(QUEUES).


2 Ports
=======

2.1 Link ingress and credits
----------------------------

The link and credit ports are sampled on lclk. Slot s (0 or 1) of a flit
half uses the bit fields given in the table.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==================================================
lrx_valid         in   2      lclk   bit s: slot s carries a header or a chunk
lrx_class         in   4      lclk   [2s+1:2s]: class of slot s
lrx_chan          in   10     lclk   [5s+4:5s]: ordering channel of slot s
lrx_chunk         in   4      lclk   [2s+1:2s]: chunk number of a Dat slot
lrx_data          in   256    lclk   [128s+127:128s]: payload of slot s
lcr_valid         out  4      lclk   bit c: one class-c link credit returned
fcr_valid         in   4      lclk   bit c: one class-c fabric credit granted
fcr_ready         out  1      lclk   fabric credits are counted (section 5.3)
================  ===  =====  =====  ==================================================

2.2 Egress
----------

Each class has its own egress channel, listed below.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==================================================
eg_req_valid      out  1      lclk   Req message presented
eg_req_ready      in   1      lclk   fabric takes the Req message
eg_req_data       out  128    lclk   Req header
eg_snp_valid      out  1      lclk   Snp message presented
eg_snp_ready      in   1      lclk   fabric takes the Snp message
eg_snp_data       out  128    lclk   Snp header
eg_rsp_valid      out  1      lclk   Rsp message presented
eg_rsp_ready      in   1      lclk   fabric takes the Rsp message
eg_rsp_data       out  64     lclk   Rsp header
eg_dat_valid      out  1      lclk   data beat presented
eg_dat_ready      in   1      lclk   fabric takes the beat
eg_dat_last       out  1      lclk   second beat of a line
eg_dat_chan       out  5      lclk   channel of the line
eg_dat_data       out  256    lclk   two chunks of a line
================  ===  =====  =====  ==================================================

2.3 Register port
-----------------

The register port is an AHB-Lite slave on hclk.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==================================================
hclk              in   1             fabric clock, 300 MHz
hresetn           in   1      hclk   hclk domain reset, active low
hsel              in   1      hclk   slave select
haddr             in   12     hclk   byte address
htrans            in   2      hclk   transfer type
hwrite            in   1      hclk   write when high
hsize             in   3      hclk   transfer size, 2 (word) only
hwdata            in   32     hclk   write data
hready            in   1      hclk   previous transfer complete on the bus
hreadyout         out  1      hclk   this slave's transfer complete, 1 in reset
hresp             out  1      hclk   ERROR response when high
hrdata            out  32     hclk   read data
================  ===  =====  =====  ==================================================

2.4 Clock, reset and test
-------------------------

The remaining ports are listed below.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==================================================
lclk              in   1             link clock, 900 MHz
lrst_n            in   1             lclk domain and link reset, active low
sclk              in   1             scan shift clock, 100 MHz
test_mode         in   1             0 in function, 1 in scan shift
scan_en           in   1      sclk   scan shift enable
scan_in           in   16     sclk   scan chain inputs
scan_out          out  16     sclk   scan chain outputs, 0 in the RTL view
================  ===  =====  =====  ==================================================

lrst_n and hresetn assert asynchronously and are released through two-flop
reset synchronizers. The chains are stitched after placement, so scan_out
is driven 0 and scan_in is unused in the RTL view. The block has 1,000
pins.


3 Link ingress
==============

3.1 Slots and headers
---------------------

A slot with lrx_valid[s] low is ignored. A valid slot carries the class on
lrx_class (0 Req, 1 Snp, 2 Rsp, 3 Dat) and its ordering channel on
lrx_chan. QMAP maps the 32 channels to queues, and the one table serves all
classes, so that queue q means the same channel set in every class.

A header carries its opcode in bits [4:0] and its wait field in bits [6:5]
(0 none, 1 Snp, 2 Rsp, 3 Dat). A Rsp header is the low 64 bits of its slot,
and the upper 64 bits are ignored. lrx_chunk is ignored for headers.

3.2 Lines and framing
---------------------

A line is four chunks numbered 0 to 3 on lrx_chunk, sent in order and never
interleaved with another line. Header slots may fall between them. The
partner sends all chunks of a line on one channel. The block takes the
line's channel and queue from its last chunk.

A chunk 1, 2 or 3 that does not follow the previous chunk, or arrives with
no line open, is dropped. A line that was open is then abandoned, its entry
freed and its credit returned. A chunk 0 while a line is open abandons the
open line and opens a new one. Each such case sets ERROR framing bit 7
(Dat) once.

3.3 Arrival and overflow
------------------------

A message arrives when its last slot passes the decode stage, that is a
header, or chunk 3 of a correctly framed line. Within a flit half slot 0
arrives before slot 1. The IN counter of the class counts every message
stored.

A slot that finds its buffer full, which a partner that keeps to its
credits never causes, is dropped uncounted and sets the overflow bit of its
class in ERROR. A line whose chunk 0 finds the buffer full is dropped whole,
with its chunks 1 to 3, and it sets no framing bit. No credit is returned
for it.


4 Link credit return
====================

The partner starts from zero credits of each class at lrst_n. It adds one
class-c credit for each cycle in which lcr_valid[c] is high, spends one for
each header slot of class c, and spends one Dat credit for each line,
counted at its chunk 0. It sends only while it holds a credit of the class.

After an lclk reset, and once a configuration load has set CTRL.enable to
1 in the lclk domain, each class advertises LINK_CREDITS[c] credits, one
per cycle. It then returns one credit for each entry that it frees (a line
is one entry). Credits are sent only while the loaded CTRL.enable is 1,
and credits owed while it is 0 are sent after it returns to 1. The
advertisement is added to the credits owed, so in a header class the bank
rule below and the credit hold for a recorded header (section 8) pause it
as they pause any return. The Dat class has neither rule, and only
CTRL.enable pauses its advertisement.

Under the bank rule, a header class holds back a credit while returning it
would leave the partner with more than twice the free entries of the
emptier of its two banks. Credits may therefore return more slowly than
entries are freed, but the partner can spend all of its credits, in pairs
or singles, without loss. It never holds more than LINK_CREDITS[c] credits
of class c.


5 Egress and fabric credits
===========================

5.1 Channels
------------

A message is transferred on the rising lclk edge at which its valid and
ready are both high. Once valid is high, it stays high and the data stay
stable until the transfer. The message formats are these:

* eg_req_data and eg_snp_data carry the 128-bit header as received.
* eg_rsp_data carries the low 64 bits of the Rsp slot.
* A line leaves as two consecutive beats on eg_dat. Beat 0 carries
  {chunk 1, chunk 0} and beat 1 carries {chunk 3, chunk 2} with eg_dat_last
  high. eg_dat_chan gives the line's channel on both beats. Beats of two
  lines never interleave.

5.2 Order
---------

The messages of one class and one queue leave in the order in which they
arrived. A Req may wait on Snp, Rsp or Dat, and a Snp on Rsp or Dat. Its
effective wait is its wait field when its class may wait on the named class
and its opcode's bit in ORDER_MASK_REQ or ORDER_MASK_SNP is 1, and none
otherwise. Rsp and Dat never wait, and a Snp never waits on Req.

A Req or Snp whose effective wait names class w is transferred only after
the last beat of every class-w message of the same queue that arrived
before it has been transferred. Apart from these two rules the order
between queues and between classes is free.

5.3 Fabric credits
------------------

Each class keeps an 8-bit count of fabric credits, which starts at 0 after
lrst_n. fcr_ready is low while the lclk domain is in reset and is high from
the first lclk edge at which fabric credits are counted. The fabric must
hold fcr_valid low while fcr_ready is low. A cycle with fcr_valid[c] high
and fcr_ready high adds one credit, and a class
presents a message (a header, or a whole line) only against one credit,
which it takes when the message is granted. The fabric must not hold more
than 255 credits of a class outstanding at the block. A credit that would
raise the count above 255 is lost and sets the saturation bit of its class
in ERROR.

5.4 Latency and throughput
--------------------------

Latency runs from the lclk edge that captures a message's last slot at the
pins to the edge at which its last beat is transferred, with its queue
empty, ready high and a fabric credit waiting. The figures below are the
ones the testbench checks.

==================================================  ==================
Figure                                              Value
==================================================  ==================
Header latency                                      7 cycles
Line latency                                        8 cycles
Flit halves taken                                   1 per cycle
Messages released per class, two or more queues     1 per cycle (1)
Messages released from one queue                    1 per 2 cycles
Lines released                                      1 per 2 cycles
==================================================  ==================

(1) While headers of the class arrive in most cycles, an older head is
released only in the cycles in which its bank's write buffer can take the
next write, and young heads go first. The rate then depends on the queues
and banks that the arrivals take.

A Req or Snp with an effective wait on class w has the header latency when
every class-w message of its queue that arrived before it was transferred
at or before its capture edge. Otherwise it is transferred 7 or 8 cycles
after the last of those messages, and 8 only when that transfer is one
edge after its capture. Both figures hold with its queue empty, ready high
and a fabric credit waiting.


6 Registers
===========

6.1 Access rules
----------------

All registers are 32 bits wide, and only word accesses (hsize = 2,
haddr[1:0] = 0) are legal. An access to an unmapped offset, or of another
size, ends with an ERROR response, which takes two cycles as AHB-Lite
specifies. A write to a read-only register is ignored with OKAY. An address
phase is taken when hsel, htrans[1] and hready are high at an hclk edge.
Accesses to hclk registers complete without wait states, and hreadyout is
1 whenever the slave owns no data phase, in reset as well. While hresetn
is low, hresp is 0 as well, so an access cut by hresetn ends with OKAY and
never with a one-cycle ERROR (section 7.2). An access taken just after
hresetn rises has wait states, as section 7.2 gives. So does a phase
presented at the last edge before hresetn rises, which section 7.2 also
covers.

Three kinds of access need the lclk domain: a LOAD write, a write to
ERROR, and a read of an IN or OUT counter. They end with an
ERROR response, and never stall the bus, while STATUS.lclk_reset is 1.

6.2 Register map
----------------

The registers are given in the following table.

===============  ==============  ======  ===========  ==========================================================
Offset           Name            Access  Reset        Fields
===============  ==============  ======  ===========  ==========================================================
0x000            ID              RO      0x5258_4C01  identification
0x004            CTRL            RW      0            [0] enable
0x008            STATUS          RO      see text     [0] lclk_reset, [1] load_busy
0x00C            ERROR           RW1C    0            [3:0] overflow, [7:4] framing, [11:8] fabric credit saturation, [12] qmap_refused
0x010 to 0x01C   LINK_CREDITS0   RW      512, 512,    [9:0] credits of class 0 to 3
                 to 3                    512, 256
0x020            ORDER_MASK_REQ  RW      0xFFFF_FFFF  bit n enables waits for Req opcode n
0x024            ORDER_MASK_SNP  RW      0xFFFF_FFFF  bit n enables waits for Snp opcode n
0x028            LOAD            W       0            [0] write 1 to load the configuration, reads 0
0x040 to 0x04C   IN0 to 3        RO      0            messages stored in class 0 to 3
0x050 to 0x05C   OUT0 to 3       RO      0            messages transferred at egress in class 0 to 3
0x080 to 0x0FC   QMAP0 to 31     RW      ch mod       [QW-1:0] queue of channel 0 to 31
                                         QUEUES
===============  ==============  ======  ===========  ==========================================================

All other offsets are unmapped. Bits outside the fields read 0, and writes
to them are ignored, except that a LINK_CREDITS write compares its whole
word with the class capacity. The fields are defined further as follows:

* CTRL, LINK_CREDITS, ORDER_MASK_REQ, ORDER_MASK_SNP and QMAP act in the
  lclk domain only after a LOAD.
* A LINK_CREDITS write whose 32-bit value is above the class capacity (512
  for a header class, 256 for Dat) stores the capacity. A write of 0 stores
  0. A class whose LINK_CREDITS is 0 when its advertisement starts
  advertises no credit, and its partner then sends nothing of that class
  until LINK_CREDITS is written and an lclk reset follows.
* A QMAP write stores bits [QW-1:0] of the written word, modulo
  ``QUEUES``. The higher bits are ignored (at ``QUEUES`` = 24 a write of 63
  stores 7).
* STATUS.lclk_reset is 1 while the lclk domain is in reset, as seen in hclk
  through a synchronizer. STATUS.load_busy is 1 from the data phase of a
  LOAD write with bit 0 set, and while an automatic load is pending or
  running, until the handshake has returned to idle. The automatic load is
  pending from the first lclk edge of an lclk reset on, so load_busy also
  reads 1 while lclk_reset is 1. The two bits cross through separate
  synchronizer flops, and at the start of the reset lclk_reset can read 1
  for one hclk cycle before load_busy does.
* ERROR bits are kept in the lclk domain and read through synchronizers.
  Bits 4 to 6 are never set, because header classes have no framing.
* A read shows an error event, and STATUS.lclk_reset a change of lrst_n,
  once 4 lclk and 4 hclk cycles have passed since the event at the pins.
  For a slot or a fabric credit the count starts at the lclk edge that
  captures it. The count allows for a synchronizer stage that resolves late
  in each domain.
* IN counts messages stored, and OUT counts messages whose last beat has
  been transferred at egress. Both count modulo 2^32.

6.3 Configuration load
----------------------

A LOAD write with bit 0 set copies CTRL, LINK_CREDITS, both order masks and
QMAP into the lclk domain through a four-phase handshake. The write itself
ends with OKAY, and STATUS.load_busy shows the load in progress. The lclk
domain applies the whole configuration at one lclk edge, with two
exceptions:

* A QMAP that differs from the one in use is not applied while any buffer
  holds a message or the ingress pipeline holds a slot. ERROR bit 12 is set
  instead, and the rest of the configuration is applied.
* LINK_CREDITS is ignored once the advertisement of credits has started,
  until the next lclk reset.

A LOAD write while STATUS.load_busy or STATUS.lclk_reset is 1 ends with an
ERROR response and starts nothing. A LOAD write with bit 0 clear does
nothing.

6.4 Counter reads
-----------------

A read of IN or OUT holds hreadyout low while a snapshot handshake captures
the named counter in the lclk domain and returns it. The value is the count
at the lclk edge that takes the snapshot, which lies between the start and
the end of the access. The read ends with an ERROR response if
STATUS.lclk_reset is 1 when it starts or becomes 1 while it waits.

At the rated clocks a counter read that ends with OKAY has at most 8 wait
states. It has the most when its address phase is taken at the edge that
ends another counter read, whose handshake must first return to idle. A
read held through the release of hresetn (section 7.2) can have up to 12,
because it can also wait for the handshake of a read that hresetn cut.
These counts allow for a late-resolving first stage in every synchronizer,
and they hold while the hclk-to-lclk and the lclk-to-hclk crossing paths
take less than 1 ns together.

6.5 Error clear
---------------

A write of ones to ERROR clears those bits by a command over the load
handshake. The write holds hreadyout low until the handshake has returned
to idle, by which time the cleared bits are seen in hclk. At the rated
clocks a clear that ends with OKAY has at most 10 wait states, or 13 when
it is held through the release of hresetn (section 7.2), counted as in
section 6.4. A write to ERROR ends with an ERROR response, and clears
nothing, while a load is busy or the lclk domain is in reset. The slave
decides this in the address phase, before the data are known, so a write of
zeros is refused in the same way. A load is busy from the data phase of a
LOAD write with bit 0 set, so an ERROR write whose address phase meets that
data phase is refused. Otherwise a write of zeros ends with OKAY after one
wait state and clears nothing.


7 Resets and integration
========================

7.1 lrst_n
----------

lrst_n is the link's reset. The partner's link credit counters and the
fabric port's credit and beat state must be reset by it at the same time.
Otherwise credits are lost or doubled, because the block advertises its
full credits again after the reset and drops its fabric credit counts.

lrst_n acts at the lclk edges that it reaches after it falls. fcr_valid
and every eg_*_ready are ignored from the first such edge, and fcr_ready is
low from that edge. lcr_valid and every eg_*_valid are low from the second
edge at the latest, because the first edge opens the regional clock gates
and the flops behind a gate that was closed take the reset at the next
one. While the lclk domain is in reset, every buffer and queue is emptied,
slots are dropped uncounted, and the IN and OUT counters and the ERROR bits
are cleared. STATUS.lclk_reset reads 1, and accesses that need the lclk
domain end with an ERROR response.

The lclk domain leaves reset at the third lclk edge after lrst_n rises, or
the fourth when the first synchronizer stage resolves late, and fcr_ready
rises at that edge. When
STATUS.lclk_reset returns to 0, the hclk side starts a load of the current
register values by itself, and credits are advertised again if that load
carries CTRL.enable = 1.

lrst_n must stay low for at least three hclk periods (10.0 ns at the
3.333 ns hclk period) plus the setup time of the synchronizer's first
flop. The lclk side acts at its next edge, but the hclk side sees lrst_n
only through its two-flop synchronizer. Up to one hclk period passes before
an edge samples the low level, one more passes through the second stage,
and one more before the load and snapshot requests are cleared. A shorter
pulse can end while a LOAD request is still up, and the lclk domain then
applies that load after its reset instead of the automatic load of the
current register values. A pulse shorter than about one hclk period less
one lclk period (2.2 ns) may never be seen in hclk, and a counter read
waiting on lclk then ends with OKAY and the count from before the reset.

7.2 hresetn
-----------

hresetn returns every register to its reset value and abandons an access
in progress. The lclk domain keeps its loaded configuration and its
traffic, and no automatic load is started.

hresetn may assert at any time. It must be released synchronously to hclk,
as AHB-Lite requires of HRESETn: it rises after an hclk edge and reaches the
block's pin within the register port's input budget, 1.5 ns after that edge
(integration notes, section 3.3). hreadyout and hresp follow hresetn through
gates, and the block's timing holds those paths to the register port's
budgets, so that the bus and the slave's own phase registers see the same
HREADY at the next edge. A release later in the cycle is not supported,
because the master and the slave can then sample different values of
HREADY at that edge, and the slave can apply a write that the master has
already finished.

A pending load or snapshot request is not withdrawn by hresetn. Its
handshake runs to its end, and the request is cleared only while the lclk
domain is seen in reset. A load in progress is therefore applied whole with
its own data, which are held in a register that hresetn does not clear.
STATUS.load_busy reads 1 until the handshake ends, and a LOAD write in that
time ends with an ERROR response.

hresetn has no minimum width of the design's own. It clears its two-flop
synchronizer asynchronously, and a pulse that clears both flops holds the
hclk side in reset until the second hclk edge after it ends. The lclk domain
never sees hresetn. The cell library states no minimum pulse width for the
asynchronous clear, so hresetn must be held low for at least one hclk
period (3.333 ns).

hreadyout is 1 and hresp is 0 while hresetn is low, from the moment it
falls, as AHB-Lite requires of every slave. A data phase in progress when
hresetn falls therefore ends at the next hclk edge with OKAY. This holds in
either cycle of an ERROR response, in a wait state of a held first access,
and while a counter read or an ERROR clear waits on lclk. A write held by
wait states is not applied, the read data of a cut read are undefined, and
whether a cut ERROR clear has cleared its bits is free. The registers then
hold their defaults. A bus that is not reset with hresetn thus never sees
an ERROR that lasts one cycle. The hclk side leaves reset at the second or
third hclk edge after hresetn rises, through its synchronizer.

An address phase taken from the first edge after hresetn rises until the
slave has left reset is held by wait states with hresp at 0. It then
completes as an access taken at the first edge out of reset would: a write
is applied, a read returns its data, an illegal access ends with the
two-cycle ERROR response, and an access that needs the lclk domain follows
section 6.1 and section 8 with the state of that edge. A register access
taken at the first edge after hresetn rises has two or three wait states.
This holds for any release within the input budget.

An address phase at an hclk edge at which hresetn is low is not taken. Its
data phase ends at the next edge with OKAY and nothing is written, because
hreadyout is 1. The slave cannot tell that edge from the first one after
the release, so if hresetn rises before the next edge, hreadyout falls at
once and the slave holds the phase as one taken after the release. A bus
that kept the transfer through its own reset then sees it held and
completed. A bus that dropped it with its own reset owns no data phase of
this slave, ignores hreadyout, and presents HREADY high at the next edge,
at which the slave lets the phase go with nothing written. In that case
hreadyout is low for the rest of that one cycle while the slave owns no
data phase on the bus.

7.3 Start-up
------------

After both resets no credits are advertised, because CTRL.enable is 0.
Software waits until STATUS reads 0, writes the configuration with
CTRL.enable = 1, and writes LOAD. To change QMAP later, traffic is stopped
at the partner and IN and OUT of each class are found equal before the
LOAD.

7.4 Fabric credits after reset
------------------------------

fcr_valid is ignored until the lclk domain has left reset (section 7.1).
The fabric port must therefore
wait for fcr_ready before it returns its credit pool, whether it leaves its
own reset before or after the block. A credit sent while fcr_ready is low
may be lost.


8 Collision outcomes
====================

The following table gives the outcome wherever two requests can meet on
one resource or one edge. "Free" means that either outcome is correct and
the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two headers of one class in one flit half
     - Both are stored, in different banks. Slot 0 is the older, and on one
       queue it leaves first. Both pass through the banks' write buffers,
       and nothing is lost.
   * - A waiter and a message of the class it names, in one flit half, on one queue
     - The waiter waits for the named message when that is in slot 0, and
       not when it is in slot 1.
   * - A same-class pair while the class is read
     - The writes enter the banks' write buffers and the read goes first. A
       header captured at edge 0 into an empty queue keeps its 7 edges
       under a same-class pair in every flit half. Older heads of the class
       wait while such pairs keep both write buffers occupied. A header is
       transferred within LINK_CREDITS[c] + QUEUES x (2 x QUEUES + 40) + 8 cycles
       of the latest of its capture at the pins, the transfer of the message
       before it in its queue and the transfer of the last message that it
       waits on, while the class's ready is high and fabric credits are
       available (Lumpsucker-RXL specification, section 2.5). The same
       bound, with LINK_CREDITS[3], holds for a line, counted from the
       capture of its last chunk. While every flit half carries a pair of
       the class, an older header whose wait has ended is transferred
       within LINK_CREDITS[c]/2 + 2 x QUEUES + 24 cycles, counted the same
       way.
   * - A recorded header kept waiting through 8 grants or arrivals of its class
     - The class stops returning link credits until that header has been
       granted, and then returns the credits it owes, one per cycle. Which
       of several passed headers is served first is free, within the bound
       above.
   * - A fence mark and a grant of the marked queue's newest entry on one edge
     - The waiter waits for the granted message. It is transferred only after
       that message, and every message of the named class granted up to
       that edge, have been transferred.
   * - A message linked behind a queue's lone head as the head leaves
     - The new message becomes the head at that edge and leaves next. Order
       and latency are as for an empty queue.
   * - An order mask changed by a LOAD with traffic queued
     - Each header uses the mask in force when it passed decode, and queued
       headers keep their effective wait. Which headers near the load see
       the new mask is free, and each uses exactly one of the two.
   * - A QMAP changed by a LOAD with traffic queued
     - The QMAP is not applied, ERROR bit 12 is set and the rest of the load
       is applied. When the buffers empty just as the load arrives, whether
       it is applied or refused is free.
   * - A LOAD during traffic
     - All fields apply at one lclk edge, with the two exceptions of section
       6.3. Clearing CTRL.enable stops credit return, while stored messages
       still leave. No slot or message is lost.
   * - A LOAD while STATUS.load_busy is 1
     - ERROR response, nothing started. The load in progress completes.
   * - An ERROR clear while a load is busy
     - ERROR response, nothing cleared. This includes an ERROR write whose
       address phase meets the data phase of a LOAD write with bit 0 set,
       and then the load is applied.
   * - An error event at the lclk edge that applies a clear
     - Whether the bit reads 1 or 0 afterwards is free. An event after that
       edge sets the bit again.
   * - A counter read during an lclk reset
     - ERROR response once STATUS.lclk_reset is seen, without a stall beyond
       the synchronizer delay.
   * - A counter read while messages are stored or transferred
     - The value lies between the counts at the start and the end of the
       access.
   * - An address phase at an hclk edge at which hresetn is low
     - Not taken. hreadyout stays 1, the data phase ends OKAY at the next
       edge, nothing changes, and the registers hold their defaults after
       the reset. When hresetn rises before that next edge, the phase is
       held and completed as in the next row.
   * - hresetn falling during a data phase
     - The data phase ends at the next hclk edge with OKAY, hreadyout and
       hresp going to 1 and 0 as hresetn falls. This includes either cycle
       of an ERROR response and every wait state. A held write is not
       applied, read data are undefined, and whether a cut ERROR clear has
       cleared its bits is free (section 7.2).
   * - An access in the first hclk cycle after hresetn rises
     - With hresetn released within its input budget (section 7.2), the
       access is taken at the next edge and held by wait states until the
       slave leaves reset. It then completes as if taken at the first edge out of
       reset, with the registers at their defaults: a write is applied, a
       read returns data, an illegal access ends with the two-cycle ERROR,
       and an access that needs lclk follows section 6.1 (section 7.2).
   * - An access in the first hclk cycles after lrst_n rises
     - Until STATUS.lclk_reset reads 0, accesses that need lclk end with an
       ERROR response. During the automatic load that follows, LOAD and
       ERROR clears end with ERROR, and counter reads complete normally.
   * - A slot in the first lclk cycles after lrst_n rises
     - Dropped without effect until the lclk domain leaves reset. The
       partner holds no credits then and sends none.
   * - LINK_CREDITS changed after the advertisement has started
     - The register reads back the new value. The lclk domain ignores it
       until the next lclk reset, and the automatic load after that reset
       uses it.
   * - fcr_valid when the count is 255
     - The count stays 255, the saturation bit of the class is set and the
       credit is lost.
   * - fcr_valid and a grant of the same class taking effect on one edge
     - Both take effect and the count is unchanged. A count of 255 with a
       grant is not a saturation.
   * - lrst_n and hresetn together
     - Both domains reset. After release in either order, the registers hold
       defaults and the lclk domain is empty with CTRL.enable 0. Whether an
       automatic load runs is free, and it carries the defaults.
   * - lrst_n alone
     - As section 7.1, with lrst_n low for at least its minimum width. A
       counter read in progress ends with ERROR, or with OKAY and the count
       from before the reset when its snapshot returned before
       STATUS.lclk_reset is seen (section 6.4). After the automatic load the
       lclk domain holds the register values current when that load starts.
   * - hresetn alone
     - As section 7.2. Traffic continues unchanged.
   * - hresetn during a LOAD
     - The load completes with its own data, and the lclk domain holds
       either the old or the new configuration, never a mix or the
       defaults. Which one is free.
   * - fcr_valid while fcr_ready is low
     - Not allowed. The credit may be lost.
