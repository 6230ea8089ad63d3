.. ============================================================================
.. integration.rst    integration notes of rxl_top
.. ============================================================================

==================================
rxl_top integration notes
==================================

1 Block
=======

rxl_top is the receive buffer and ordered-release block of one coherent
accelerator link. The chip takes it four times, once per link, as a hard
block with its own clock tree, power grid and scan chains. A copy can be
placed as drawn or mirrored about the vertical axis, which reverses its
south pin order (section 2.3). Release 3.0 is a new layout on release
1.1's outline, pins, floorplan, power grid and clock structure, with 82
groups of spare cells for metal-only changes (section 2.4). It carries the
register port fixes of release 2.1, which require hresetn to be released
synchronously to hclk (sections 3.3 and 4.3), and the own-queue rule of the
fence marks (design review, section 6) in its RTL. The figures in these
notes come from run r20 (``runs/r20_release.rst``), release 3.0, unless a
figure names another run. The port and register behaviour is
specified in the interface specification (``doc/interface.rst``).

2 Outline, pins and layers
==========================

2.1 Outline
-----------

The block's footprint is given in the following table.

======================  ========================================================
Item                    Value
======================  ========================================================
Die                     314.82 x 158.49 um (49,896 um2), origin at the south-west
Core                    312.66 x 156.33 um, 1.08 um inside the die
Rows                    579 rows of 5790 sites, on the kit's 0.054 x 0.27 um grid
SRAMs                   17, in one row along the north core edge
Routing layers          M1 to M7 for signals, M8 and M9 for the supply mesh
Obstruction             M1 to M9 over the whole outline
Supply pins             VDD and VSS on M9, vertical straps 1.6 um wide
======================  ========================================================

The top must not route over the block on any layer up to M9. Supply is
taken at the block's M9 straps (section 5). Cells of the top must keep the
kit's usual spacing from the outline, since the block's rows reach 1.08 um
from it.

2.2 Pin sides
-------------

Every signal pin lies on the south or the west edge. The wide ports sit on
the south edge in the neighbours' order, from west to east, and the
register, reset and test ports on the west edge, from south to north, as
the following table gives. The spans are die coordinates along the edge,
read from the final DEF of r11 for the west edge. The floorplan and pin
placement are unchanged in every release since, and release 2.0's floorplan check
holds them.

==================  ========  ====  ==============  ======
Group               Edge      Pins  Span (um)       Layers
==================  ========  ====  ==============  ======
Link ingress        south     276   2.0 to 96.7     M5, M7
Link credit return  south     4     97.0 to 98.0    M5, M7
Fabric credits      south     5     98.4 to 99.8    M5, M7
Egress Req          south     130   100.1 to 144.5  M5, M7
Egress Snp          south     130   144.9 to 193.3  M5, M7
lclk                south     1     157.4 (centre)  M7
Egress Rsp          south     66    193.6 to 216.0  M5, M7
Egress data         south     264   216.3 to 306.9  M5, M7
Register port       west      88    19.3 to 54.1    M4, M6
Resets and test     west      36    54.5 to 68.5    M4, M6
==================  ========  ====  ==============  ======

The south pins alternate between M5 and M7 and lie 0.344 um apart. lclk
stands alone in a 4 um gap at the centre of the south edge, inside the
egress Snp group. The block has 1,000 pins.

2.3 Pin order and bit order
---------------------------

The pin order file ``rxl_top.pins`` of the views lists every port by edge in
the order in which it is placed: south from west to east, west from south
to north. Each bus runs from bit 0 upward in that direction, which is the
bit order of the link layer and the fabric port beside the block. A copy
mirrored about the vertical axis reverses the south order, so its
neighbours must take their buses in descending order from west to east.
The exact pin shapes are in the LEF abstract.

2.4 Spare cells
---------------

From release 2.0 on, the block carries 82 groups of spare cells for
metal-only ECOs: 69 in the band below the SRAM row, 10 in the strip west of
it and 3 in the pocket below the Dat next-pointer SRAM. The channels
between the SRAMs hold no rows and no spares. Every standard cell lies
within 14.5 um (Manhattan) of a group. The plan derives the contents, count
and pitch (``doc/plan.rst``, section 12.7), and the figures below come from
run r15 (``runs/r15_spare_cells.rst``).

The groups are described in the following table.

==============  ================================================================
Item            Value
==============  ================================================================
Cell names      ``spare_<region>_<nn>_<cell>``, with region ``band``, ``west`` or
                ``pocket``, e.g. ``spare_band_17_nor2_2``
Tie nets        ``spare_<region>_<nn>_high`` and ``spare_<region>_<nn>_low``
Group           3 INVx1, NAND2x1, 2 NOR2x1, OR3x1, AOI21x1, OAI21x1, AO32x1,
                XOR2x1 and DFFHQNx1 (RVT), TIEHIx1 and TIELOx1 (LVT)
Placement       fixed, abutted in one row, 5.13 um long
Inputs          on the group's own tie net, at the level of least leakage
Outputs         open
Size            1,148 cells, 113.6 um2, not counted in the placed instances
==============  ================================================================

A metal-only ECO takes a spare of the function it needs from a group next
to the logic it changes. The inputs that the change uses are taken off the
tie net and connected to their nets, and the output is connected to its
loads. An input that the change does not use stays tied, and may be moved
to the group's other tie net where the function asks for it (an OR3 used
as an OR2 takes its third input from the low net). The combinational
spares and the ties are dont_touch in the database, so the flow's repairs
leave them alone; an ECO that wants a spare sized must clear that first.

The spare flops are not clocked. Their clock and D pins are tied high, so
they are no sinks of the lclk tree and stay out of its figures. An ECO that
takes one connects its D pin to its logic and its clock pin to a leaf net
of the clock region whose registers it joins, then checks that region's
skew again. The spare flops are on no scan chain, so a register added this
way is not scanned.

The spares keep their cells and places through such an ECO, so its
frozen check in the sign-off can hold ``base_layers`` and ``placement``
against the release. Where it holds the netlist as well, the spares that
the ECO rewires are listed under ``except`` by their prefix
(``spare_*``).

Release 3.0 is a new layout, and every spare is free. The spares are
counted by region in the following table, from the cell report of its
layout (run r20).

====================  ======  ======  ======  ======
Spare                 Band    West    Pocket  All
====================  ======  ======  ======  ======
INVx1                 207     30      9       246
NAND2x1               69      10      3       82
NOR2x1                138     20      6       164
OR3x1                 69      10      3       82
AOI21x1               69      10      3       82
OAI21x1               69      10      3       82
AO32x1                69      10      3       82
XOR2x1                69      10      3       82
DFFHQNx1              69      10      3       82
====================  ======  ======  ======  ======

3 Clocks
========

3.1 Clock table
---------------

The block has three clock inputs. lclk and hclk are asynchronous to each
other, and sclk is used only in scan shift.

=====  ==========  ========  ============  ============================================
Clock  Period      Pin       Tree          Use
=====  ==========  ========  ============  ============================================
lclk   1.111 ns    south     trunk, mux,   link ingress, buffers, egress, six regional
                   centre    six gates     gates
hclk   3.333 ns    west      one tree      register port and its crossings
sclk   10.0 ns     west      both muxes    scan shift, through the lclk and hclk muxes
=====  ==========  ========  ============  ============================================

3.2 Insertion delay
-------------------

The top must plan its clock tree for the insertion delays below, from the
block's clock pin to the registers and SRAM clock pins, read from the routed
database with extracted parasitics (``rxl_top_insertion_SS.txt`` and
``rxl_top_insertion_FF.txt`` of the views). The figures are those of release
3.0's routed database, run r20.

The table gives the late rise arrival at the clock pins of registers and
SRAMs in ps, with the constraints' derates and driving cells. The views also
give them for each lclk region.

=====  =====  ======================  ===========================  ===========================
Mode   Clock  Pins                    SS min, max, mean, skew      FF min, max, mean, skew
=====  =====  ======================  ===========================  ===========================
func   lclk   15,005 flops, 17 SRAMs  260.0, 327.7, 307.1, 67.7    164.1, 210.2, 190.9, 46.1
func   hclk   510 flops               126.2, 177.3, 171.7, 51.1     75.3, 109.5, 105.1, 34.2
shift  sclk   15,515 flops, 17 SRAMs  338.2, 463.7, 387.7, 125.5   223.5, 269.6, 250.4, 46.1
=====  =====  ======================  ===========================  ===========================

The tree step aims each SRAM clock pin ahead of its region's first register
to save hold buffers on the SRAM inputs (plan, section 6.3). In r20 the
earliest lclk pin at SS is an Rsp SRAM clock pin, and the lead or lag of every
SRAM pin is given in the rxl_top clock tree report, section 3.2. Input
capture registers are clocked early on purpose (section 3.3) and count in
the spans above.

The top should deliver lclk to the four copies within its own skew budget,
because the port budgets below count from the mean arrival at each copy's
port registers. In shift, sclk reaches every chain flop through both muxes.
The hclk tree in shift is delayed on purpose to balance hold between the two
domains, so sclk insertion is larger than either functional clock's.

3.3 Port budgets
----------------

Each interface leaves the time below outside the block. The budgets count
from the mean clock arrival at the block's port registers, and the block's
sign-off keeps those registers within 5% of the period or 30 ps of that
mean. Hold is checked with a minimum external delay of 0 and 8 ps of
uncertainty.

========================  =============  =====  ==========  ============  ============
Interface                 Ports          Clock  Period      External      In block
========================  =============  =====  ==========  ============  ============
Link ingress              lrx_* in       lclk   1111 ps     500 ps        576 ps
Link credit return        lcr_valid out  lclk   1111 ps     450 ps        626 ps
Fabric credits            fcr_valid in   lclk   1111 ps     560 ps        516 ps
Fabric credit readiness   fcr_ready out  lclk   1111 ps     560 ps        516 ps
Egress valid, data        eg_* out       lclk   1111 ps     560 ps        516 ps
Egress ready              eg_*_ready in  lclk   1111 ps     560 ps        516 ps
Register port inputs      h* in          hclk   3333 ps     1500 ps       1733 ps
Register port outputs     hrdata etc.    hclk   3333 ps     1500 ps       1733 ps
hresetn to bus outputs    hreadyout,     hclk   3333 ps     3000 ps       233 ps
                          hresp
Scan ports (shift)        scan_*         sclk   10000 ps    2000 ps       7900 ps
========================  =============  =====  ==========  ============  ============

The link ingress inputs drive capture flops placed at the pins, and every
egress output comes from a register under its pin. Input capture registers
whose hold at a minimum input delay of 0 would otherwise need delay cells,
and whose setup keeps the early edge and 200 ps in hand, are clocked early
by the tree, aimed at 35 ps ahead of the mean arrival at SS and kept inside
the sign-off's window (plan, section 6.4). In r20 the tree step hung 297
input registers on 30 capture buffers, 267 of them on lclk and 30 on hclk.
The sign-off's clocks check of r20, which holds port registers to the
window, passed at every corner, with the farthest lclk port register
40.3 ps from the mean at SS.

In shift, the sclk budget of 2000 ps applies to what shift uses. The scan
inputs are timed into the scan input of the first flop of their chain, and
every output is timed from the flop or logic behind it. The D pins of the
chain flops are false paths in shift (plan, section 11), so the other
inputs have no timed path there. scan_en and test_mode are held at 1 by the
shift constraints and must be settled before the first sclk edge. lrst_n
is an asynchronous input, bounded inside the block at one lclk period in
func and one sclk period in shift, without a hold check.

From release 2.1, hresetn is a register port input like the others. It
must be released synchronously to hclk and reach the block's pin within
1.5 ns of the hclk edge that it follows, as AHB-Lite requires of HRESETn.
hreadyout and hresp follow hresetn through its input buffer, one gate and
their output buffers, and those paths are timed with the input and output budgets, 233 ps inside the block. Only
the paths into the clear pins of the hclk reset synchronizer keep a bound
of one hclk period in func (one sclk period in shift) without a hold check.
In shift, hresetn has the sclk port budget of 2000 ps. Release 2.0's
constraints bounded every path from hresetn at one period, so its hand-off
SDC does not hold the top to this budget.

4 Resets and handshakes
=======================

4.1 Power-up
------------

Both resets assert asynchronously and are released through two-flop
synchronizers in their own domains, so lclk and hclk must run while their
resets are low for the synchronous resets behind them to take effect. The
first lclk edge in reset opens the six regional gates, and the flops behind
a gate that was closed take the reset at the second edge. The block's
four-state check held lrst_n low for 40 lclk cycles and hresetn for 5 hclk
cycles, and released both together at power-up. The interface specification
(section 7) allows either release order. The testbench applies each reset
alone in mid-traffic.

After both resets no link credits are advertised, because CTRL.enable is
0. Software waits until STATUS reads 0, writes the configuration with
CTRL.enable = 1 and writes LOAD. The block then advertises LINK_CREDITS of
each class on lcr_valid (interface specification, section 7.3).

4.2 Link reset
--------------

lrst_n is the link's reset as well as the lclk domain's. The link partner's
credit counters and the fabric port's credit and beat state must take the
same reset at the same time. While the lclk domain is in reset, every
buffer is emptied and slots are dropped uncounted. From the first lclk edge
in reset fcr_ready is low and fcr_valid and eg_*_ready are ignored, and
from the second edge at the latest lcr_valid and every eg_*_valid are low
(interface specification, section 7.1). The lclk domain leaves reset at the
third lclk edge after lrst_n rises, or the fourth when the first
synchronizer stage resolves late. fcr_ready then rises, and the fabric must
hold fcr_valid low until it does. The hclk side sees STATUS.lclk_reset and
loads the configuration in force again after the release.

lrst_n must be held low for at least three hclk periods, 10.0 ns at the
3.333 ns hclk period, plus the setup time of its synchronizer's first flop.
The hclk side sees the reset only through a two-flop synchronizer: one
period until an edge samples it, one through the second stage and one more
until the load and snapshot requests are cleared. A shorter pulse can let
the lclk domain apply a pending LOAD after the reset instead of the
automatic load, and a pulse shorter than about 2.2 ns may not reach hclk at
all (interface specification, section 7.1).

4.3 Register port reset
-----------------------

hresetn alone returns the registers to their defaults and abandons an
access in progress, while traffic continues with the configuration already
loaded. A load or snapshot handshake in progress runs to its end. hresetn
clears its synchronizer asynchronously and the lclk domain never sees it,
so the design sets no minimum width of its own. The cell library states no
minimum pulse width for the asynchronous clear, so hresetn must be held low
for at least one hclk period (3.333 ns).

hreadyout is high and hresp low while hresetn is low, from the moment it
falls, and hreadyout is high whenever the slave owns no data phase, as
AHB-Lite requires. Both follow hresetn through gates, not flops, so they
change as hresetn does, and a data phase cut by hresetn ends OKAY at the
next edge, never as a one-cycle ERROR. The slave takes an address phase on
hsel, htrans[1] and hready, so any bus that drives HREADY from a default
slave outside this slave's data phases works with it.

hresetn must be released synchronously to hclk, within the register port's
input budget (section 3.3). The top must time it as a bus input, from the
same hclk edge as haddr and the other inputs, and not as an asynchronous
reset with a bound of a whole period. An access taken in the first cycles
after such a release is held by wait states until the slave leaves reset
and then completes normally (interface specification, section 7.2). A
release later in the cycle can let the master and this slave sample
different values of HREADY at the next edge.

4.4 Handshakes after reset
--------------------------

The handshakes after each reset are summarized in the following table.

==============  ===============================  ===============================  ==========================
Reset           Link partner                     Fabric                           Register port
==============  ===============================  ===============================  ==========================
lrst_n          restarts its credit counts at    waits for fcr_ready, then        accesses to lclk state end
                0 and counts lcr_valid again     grants credits on fcr_valid      with ERROR until
                                                                                  STATUS.lclk_reset is 0
hresetn alone   no change                        no change                        an access right after the
                                                                                  release takes wait states
==============  ===============================  ===============================  ==========================

5 Power
=======

The block has one supply pair, VDD and VSS, at the kit's 0.7 V. Its power
and static IR drop are given in the following table.

==================================  ====================  ======================================
Figure                              Value                 Basis
==================================  ====================  ======================================
Power at the sustained workload     102.6 mW              TT, activity of the workload run,
                                                          SRAMs at the powers below
Static IR drop, VDD                 0.87% of 0.7 V        supply fed at the bumps below
Static IR drop, VSS                 1.54% of 0.7 V        supply fed at the bumps below
Drop left to the rest of the chip   1.13% VDD, 0.46% VSS  the 2% per rail of the requirements
==================================  ====================  ======================================

Of the 102.6 mW, the clock network takes 6.1 mW, the registers 12.5 mW,
the other logic 4.6 mW and the SRAMs 79.3 mW, of which 47.5 mW are the
SRAM powers below, which the sign-off adds to each SRAM's Liberty power
(``make power-breakdown``, ``runs/r20_release.rst``).

The requirements give 2% per rail, shared out between the levels of the
chip because their drops add. The block's own grid takes the figures above
from the M9 straps down to the cells, so the package, the bumps and any
grid of the chip above M9 must keep within the rest.

The IR drop is judged with the supply fed at flip-chip bumps. Each rail's
bumps lie on a 50 um pitch, offset by half a pitch from the other rail's,
which gives about 18 bumps per rail over the core. Each bump is a 16 um pad
fed at the M9 straps under it. The 17 SRAMs are taken at 4 mW per 256x128,
2.5 mW per 256x64 and 1.5 mW per 256x32, and the cells at the activity of
the workload simulation. A chip whose bumps lie differently over the block
must repeat the analysis with its own feed points.

6 Scan
======

The block has 16 scan chains of mux-D scan flops that shift on sclk. Chains
0 to 14 hold the lclk flops and chain 15 the hclk flops. The kit's scan flop
has only an inverted output, so a chain of an odd number of flops inverts
the pattern shifted through it.

The chains of run r20 are listed below, as the project's scan shift
simulation of the routed netlist traced them.

=======  =====  ===============  ===========  =================================
Chains   Clock  Flops per chain  Scan in      Scan out
=======  =====  ===============  ===========  =================================
0 to 14  lclk   999 or 1,000     scan_in[n]   scan_out[n], inverted on the
                                              chains of 999 flops
15       hclk   474              scan_in[15]  scan_out[15], not inverted
=======  =====  ===============  ===========  =================================

Each lclk chain is stitched one clock region after the other. The 42 flops
on no chain are the synchronizer stages and the reset synchronizers. From
release 2.0 on, the 82 spare flops of section 2.4 are on no chain either.

Shift is run as follows:

1. test_mode is set to 1, which selects sclk at both clock muxes, holds the
   SRAM chip enables low and keeps both reset synchronizers inactive.
2. scan_en is set to 1, which opens every regional clock gate and selects
   the scan input of every chain flop.
3. scan_in is shifted on rising sclk edges, and scan_out is sampled before
   the next rising edge.

lclk and hclk must be held low in shift. Capture at speed is not
supported by the constraints or checked.

7 Views
=======

``make views`` writes the hand-off views from the routed database into
``build/views`` and checks them, and ``make signoff`` does the same. The
views are listed in the following table.

================================  =============================================================
File                              Content and how it is made
================================  =============================================================
``rxl_top.lef``                   abstract of the outline, signal pins on M4 to M7, VDD and VSS
                                  on the M9 straps, M1 to M9 obstructed, written by the router
``rxl_top_SS.lib``,               func models (libraries ``rxl_top_SS``, ``rxl_top_FF``), each
``rxl_top_FF.lib``                written by the router in a session of its own from the final
                                  database, its parasitics and the func constraints less
                                  set_driving_cell
``rxl_top_shift_SS.lib``,         shift models (libraries ``rxl_top_shift_SS``,
``rxl_top_shift_FF.lib``          ``rxl_top_shift_FF``), made the same way from the shift
                                  constraints: sclk setup and hold on ``scan_in``, sclk to
                                  ``scan_out``
``rxl_top_insertion_SS.txt``,     insertion delay and skew of each clock and region, from the
``rxl_top_insertion_FF.txt``      routed database with its parasitics
``rxl_top.v``                     final netlist
``rxl_top.spef``                  parasitics of the final database
``rxl_top.gds``                   merged GDS
``rxl_top_func.sdc``,             block constraints of each mode
``rxl_top_shift.sdc``
``rxl_top.pins``                  pin order
================================  =============================================================

``make views`` then runs two checks. ``views-check`` fails unless the LEF and
every model hold exactly the ports of the final DEF, the LEF has the DEF's
outline, each func model has setup and hold arcs on lclk and hclk and a
clock-to-output arc on every output, each shift model has sclk arcs on every
scan port, and every clock-to-output arc is slower at SS than at FF.
``views-model-check`` reads each model in a small top with the block's own
constraints, and compares its port slacks (setup at SS, hold at FF) with
those of the routed block timed in the same way. A model may read at most 5
ps above the block, since optimism would hide a miss at the top, and at most
20 ps below it. Each model output pin carries its own wire's capacitance,
which its tables already include, so the model reads low on outputs. In r13
the models read at most 0.3 ps above the block (lrx_class[1] at SS) and at
most 13.1 ps below it (hrdata[1] at SS). The shift models are compared on
the 32 slacks of scan_in and scan_out, the ports that they model.
``views-bad`` and ``views-model-check-bad`` show both checks failing on
faulty copies, and ``views-signoff-match`` shows the block side
equal to the sign-off's own timing within 1 ps on the sign-off's netlist and
parasitics.

The models' clock-to-output arcs come without the constraints' cell-delay
derates, while their setup and hold arcs carry them. The top must apply the
same cell-delay derates to the block instance as to its own cells, and no
-cell_check derate. The timing exceptions of the block's constraints are not
carried into the models. lrst_n and hresetn, which the block constrains with
a maximum delay that ignores clock latency, are left out of the model check.
In shift, time the block with the shift models in one session per corner,
with scan_en and test_mode held at 1 and lclk and hclk at 0, as the shift
constraints do.

8 Estimates
===========

The SRAMs have one typical timing view each, used at both corners with a
10% derate on their cell delays. Every path that starts or ends at an SRAM
(read data into the registers behind the macros, address, data and write enable into
the macros) and the SRAM leakage rest on that view, so their slack and the
power figure are estimates. The SRAM power for the IR analysis is taken
from the requirements, not from a view.

9 Not run
=========

The following has not been run on the block:

* gate-level simulation with delays (the netlist runs are zero-delay),
* capture at speed and any ATPG pattern set,
* hold at SS and setup at FF in the model check (sign-off times both),
* a top with four copies, timed flat or with the models,
* IR drop with any bump pattern other than the one in section 5, and
  dynamic drop,
* the SRAMs at any corner other than their typical view under a derate.
