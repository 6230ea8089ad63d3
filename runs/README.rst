==========
Run record
==========

1 Run table
===========

Each run that decided something is listed below with the stage it reached.
Slack is at SS in func mode with placement parasitics and ideal clocks
unless the stage says otherwise, in ps. Hold is the worst hold slack at the
same corner before the clock tree, which is not yet meaningful. Area is the
cell and SRAM area of the synthesised netlist in um2. A dash marks a figure
that the stage does not give.

=====  ======================  ========  =======  ========  ======  ========  ====  ========  ==========================
Run    Stage reached           Cells     WNS      TNS       Hold    Overflow  DRC   Area      Record
=====  ======================  ========  =======  ========  ======  ========  ====  ========  ==========================
r01    synthesis, QUEUES = 16  108,015   -245     -         -       -         -     -         ``r01_size.rst``
r02    synthesis, QUEUES = 8   73,903    -182     -216,401  -       -         -     24,630    ``r01_size.rst``
r03    detailed placement      67,381    -109.6   -2,198.3  -4.9    -         -     24,151    ``r03_beat_select.rst``
r04    detailed placement      67,207    -48.4    -93.6     -3.2    -         -     24,122    ``r03_beat_select.rst``
r05    GDS, whole sign-off     66,999    +45.2    0         +14.2   1 edge    4     26,621    ``r05_first_signoff.rst``
r06    GDS, whole sign-off     66,999    +34.4    0         +15.4   0         0     26,718    ``r06_shift_hold.rst``
r07    GDS, power and IR       66,999    -        -         -       0         0     -         ``r07_power_grid.rst``
r08    GDS, whole sign-off     74,693    +33.3    0         +14.2   0         0     27,924    ``r08_frozen_rtl.rst``
r09    GDS, whole sign-off     74,693    +33.3    0         +14.2   0         0     27,925    ``r09_signoff.rst``
r10a   GDS, sign-off slack     74,693    +44.4    0         +14.2   0         0     -         ``r10_hold_buffers.rst``
r10b   GDS, sign-off slack     74,693    +37.7    0         +14.0   0         0     -         ``r10_hold_buffers.rst``
r10c   GDS, sign-off slack     74,693    +38.4    0         +11.6   0         0     -         ``r10_hold_buffers.rst``
r10d   GDS, sign-off slack     74,693    +31.1    0         +12.3   0         0     -         ``r10_hold_buffers.rst``
r11a   GDS, sign-off to DRC    74,786    +51.1    0         +12.6   0         -     -         ``r11_release.rst``
r11b   GDS, stopped            74,786    -        -         -       0         -     -         ``r11_release.rst``
r11c   GDS, whole sign-off     74,786    +36.6    0         +10.7   0         0     27,495    ``r11_release.rst``
r11d   GDS, sign-off to DRC    74,786    +37.3    0         +10.7   0         -     -         ``r11_release.rst``
r11    GDS, whole sign-off     74,786    +37.3    0         +10.7   0         0     27,510    ``r11_release.rst``
r12a   GDS, sign-off slack     74,786    +55.0    0         +12.6   0         0     -         ``r12_hold_recovery.rst``
r12b   clock tree, replay      74,786    -        -         -       -         -     -         ``r12_hold_recovery.rst``
r12c   GDS, sign-off slack     74,786    +39.5    0         +6.1    0         0     -         ``r12_hold_recovery.rst``
r12d   GDS, stopped            74,786    -        -         -       0         0     -         ``r12_hold_recovery.rst``
r12e   GDS, sign-off slack     74,786    +27.2    0         +5.7    0         0     -         ``r12_hold_recovery.rst``
r12f   GDS, sign-off record    74,786    +52.1    0         +7.0    0         0     -         ``r12_hold_recovery.rst``
r12g   GDS, sign-off record    74,786    +36.8    0         +7.9    0         0     -         ``r12_hold_recovery.rst``
r13a   GDS, release sign-off   74,786    -        -         -       0         0     -         ``r13_release.rst``
r13b   GDS, stopped            74,786    -        -         -       0         -     -         ``r13_release.rst``
r13c   GDS, release sign-off   74,786    +37.6    0         +6.9    0         0     27,308    ``r13_release.rst``
r13    GDS, release sign-off   74,786    +37.6    0         +6.9    0         0     27,308    ``r13_release.rst``
r14a   ECO, whole sign-off     74,219    +37.6    0         +6.9    0         0     27,308    ``r14_eco.rst``
r14b   ECO, release sign-off   74,219    +37.6    0         +6.9    0         0     27,308    ``r14_eco.rst``
r14    ECO, release sign-off   74,219    +37.6    0         +6.9    0         0     27,308    ``r14_eco.rst``
r15a   GDS, sign-off slack     74,236    +16.7    0         +6.3    0         0     27,316    ``r15_spare_cells.rst``
r15    GDS, sign-off slack     74,236    +49.5    0         +6.7    0         0     27,382    ``r15_spare_cells.rst``
r16a   detailed placement      -         +13.6    -         -       -         -     -         ``r16_release_arbiter.rst``
r16b   detailed placement      -         -0.4     -         -       -         -     -         ``r16_release_arbiter.rst``
r16c   detailed placement      -         +10.5    -         -       -         -     -         ``r16_release_arbiter.rst``
r17a   GDS, sign-off stopped   74,760    +23.6    0         +7.2    0         0     -         ``r17_base_layout.rst``
r17    GDS, whole sign-off     74,760    +39.5    0         +6.1    0         0     27,487    ``r17_base_layout.rst``
r18    GDS, release sign-off   74,760    +39.5    0         +6.1    0         0     27,487    ``r18_release.rst``
r19a   GDS, sign-off slack     74,760    -56.6    -56.6     +6.1    0         0     -         ``r19_eco.rst``
r19b   ECO, ad hoc timing      74,571    -114.1   -         -       -         0     -         ``r19_eco.rst``
r19c   ECO, sign-off stopped   74,571    -        -         -       0         -     -         ``r19_eco.rst``
r19d   ECO, sign-off slack     74,571    +39.5    0         +6.1    0         0     -         ``r19_eco.rst``
r19e   ECO, whole sign-off     74,571    +39.5    0         +6.1    0         0     27,487    ``r19_eco.rst``
r19    ECO, release sign-off   74,571    +39.5    0         +6.1    0         0     27,487    ``r19_eco.rst``
r20a   GDS, sign-off slack     -         +24.6    0         +6.8    0         -     27,461    ``r20_release.rst``
r20b   GDS, whole sign-off     -         +31.9    0         +7.0    0         0     27,550    ``r20_release.rst``
r20c   GDS, sign-off record    74,569    +33.5    0         +3.5    0         0     27,399    ``r20_release.rst``
r20d   GDS, whole sign-off     74,569    +33.5    0         +3.5    0         0     27,399    ``r20_release.rst``
r20e   GDS, clock report       74,569    -        -         -       0         -     -         ``r20_release.rst``
r20    GDS, release sign-off   74,569    +33.5    0         +3.2    0         0     27,399    ``r20_release.rst``
=====  ======================  ========  =======  ========  ======  ========  ====  ========  ==========================

Synthesis slack (r01, r02) is the synthesis tool's own estimate before any
repair. r03 and r04 hold 75,331 and 75,175 placed instances. r05's slack is
the sign-off's at SS (setup) and FF (hold) in func mode on extracted
parasitics; its area is the routed cell and SRAM area, its DRC count the
router markers. r05 holds 82,944 placed instances and r06 83,880; from r06
on, hold is the worst over both modes. r07 ran only the power and IR
checks. r08 holds 92,161 placed instances and r09 92,173. The r10 runs
take r09's synthesised netlist and ran only the sign-off's slack check.
Their DRC count is the router's markers, and they hold 89,255 (r10a), 89,376
(r10b), 87,271 (r10c) and 86,467 (r10d) placed instances. The main
figures of r09 were the first held in ``signoff.csv``.
The r11 runs are clean-checkout ``make signoff`` runs of the changed RTL;
r11a and r11d were stopped in DRC and r11b in the sign-off, r11c failed
the sign-off's record check alone, and r11 is release 1.0.
The r12 runs take r11's synthesised netlist through the flow with the hold
buffer changes of release 1.1 and run parts of the sign-off; their DRC
count is the router's markers. r12b replayed only the clock tree stage,
and r12d's slack check was stopped. ``signoff.csv`` holds the figures of
r12g, written by ``make record`` (the sign-off's size, placement, slack
and power checks with ``--record``), until the release trials. r13a and
r13b are fresh-clone release runs that did not pass (``r13_release.rst``,
section 2); their logs were lost with the machine they ran on, so only
what was read during the runs is given. r13c passed, and was repeated as
r13 once the cell report's bounds had a check on a bad input. ``signoff.csv`` now holds the
figures of a build of commit ``48473f3``, written by ``make record`` with
the routing, constrained and exceptions checks added, and r13 is release
1.1.
The r14 runs sign off the release 1.2 ECO, which adds four gates to r13's
routed database. Their cell count is that of the patched RTL's synthesised
netlist, against which the ECO is proved; the routed ECO holds 83,583
placed instances. r14a ran in the working tree. r14b and r14 are
fresh-clone ``make signoff`` runs that rebuilt and signed off release 1.1
(with r13's figures) before the ECO; r14b failed the project's patch check
at the ECO's level, which read the wrong netlist there. ``signoff.csv`` holds the ECO's figures under
rxl_top_eco, written by ``make record-eco``, and r14 is release 1.2.
The r15 runs take release 1.2's RTL, folded into ``rtl/`` at commit ``ba44ba9``, to GDS, r15a
without spare cells and r15 with them, and run the sign-off's placement,
slack and power checks on both; their DRC count is the router's markers.
r15a holds 83,302 placed instances and r15 82,560 and 1,148 spare cells.
The r16 runs place the versions of the release arbiter's late record
(``doc/design_review.rst``, section 4.3); their slack is the block's worst
lclk path with placement parasitics. r17a's slack and hold are the flow's
own final figures, since its sign-off stopped at a bench failure; r17 and
r18 give the sign-off's. r17 and r18 hold 84,038 placed instances and 1,148
spare cells, and their area adds the SRAMs' 15,098 um2 to the routed cell
area with spares.
The r19 runs time and sign off the release 2.1 ECO on release 2.0's routed
database, with the corrected constraints. r19a times release 2.0 itself
(``make eco-base-slack``). The cell count of r19b to r19 is that of the
patched RTL's synthesised netlist; the ECO holds release 2.0's 84,038 placed
instances and 1,148 spare cells, 3 of them used. r19b is a timing in a flow
session of a first structure, whose slack is that of the hresetn path alone.
r19c was stopped after failing the electrical check, r19d ran the frozen,
electrical and slack checks, and r19e the ECO's whole sign-off level in the
working tree. r19 is the fresh-clone ``make signoff`` that rebuilt and
signed off release 2.0 (with r18's figures) before the ECO, and is release
2.1. ``signoff.csv`` holds the ECO's figures under rxl_top_eco, written by
``make record-eco`` on r19e's layout.
The r20 runs lay out release 3.0's RTL, with the fence mark fix and
release 2.1's register port fixes in the sources, from synthesis. r20a and
r20b are earlier versions of the fix (``r20_release.rst``, section 5),
whose synthesised cell counts were not kept; they hold 84,005 and 84,761
placed instances, and their area adds the SRAMs' 15,098 um2 to the routed
cell area with spares, as for r20c to r20. r20c and r20d ran in the working
tree, ``make record`` and then the whole ``make signoff``, which failed the
project's clock report on lclk skew. r20e added the SRAM clock step and ran
only the clock report. r20 is the fresh-clone release run of commit
``6a75b9d`` and is release 3.0, with 83,088 placed instances and 1,148
spare cells, none used. ``signoff.csv`` holds r20c's figures, written by
``make record``; the rxl_top_eco rows stay from r19e.

2 RTL freeze
============

The RTL is frozen at commit ``acedd61`` (header write buffers, review case
2), from which r08 and r09 were built. The outline at the frozen RTL is a
die of 314.82 x 158.49 um (die_area_um2 49,896) around a core of 312.66 x
156.33 um, sized for 52% starting utilization as a 2:1 rectangle
(``doc/plan.rst``, section 12.2). Later RTL changes need a reason from a
report, a review or a failing test.

Two RTL changes followed the freeze, each for a report (``r11_release.rst``).
An idle slot's fields are forced to 0 at I1 decode, for the unknown Dat
payload in the four-state run of the routed netlist of r09, and every index
of an array whose depth is not a power of two is clamped to the array, for
the equivalence claim that had to treat x as a don't-care. Synthesis grew
from 74,710 to 74,803 cells.
