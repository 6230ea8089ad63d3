===================================================
r15: spare cells in the release 2.0 base
===================================================

1 What was run
==============

Release 2.0 is the next base of the block, and it carries spare cell
groups from the flow (``doc/plan.rst``, section 12.7). Both runs below take
the RTL of commit ``ba44ba9``, release 1.1's RTL with the command channel
fix of release 1.2 folded in, through synthesis and the flow to GDS at 6
layout threads (``NUM_CORES=6``, seed 1).

=====  ========================================================  ==========
Run    Build                                                     Commit
=====  ========================================================  ==========
r15a   the flow without spares, from an export of the commit     ``ba44ba9``
r15    the flow with ``flow/spare_cells.tcl`` hooked before the   ``2b552bd``
       global placement that skips I/O
=====  ========================================================  ==========

On r15 the following ran: ``make place``, ``make check-floorplan``, the
cell report on the placed and the final DEF, ``cell-report-spares-bad`` on
both, ``make spare-plan`` and ``spare-plan-bad``, ``make equiv``, ``make
early``, ``make route``, ``make equiv-final``, ``make scan-shift``, ``make
four-state-netlist``, ``make clock-report`` (again at ``49041fb``, whose
report counts unused spare flops apart) and ``clock-report-fault``, ``make
hold-buffers``, and the sign-off's structure, equiv, placement, slack,
power and goals checks. On r15a ``make route``, ``make clock-report``, ``make
hold-buffers``, the cell report and the sign-off's placement, slack and
power checks ran. No whole ``make signoff`` ran.

2 Spares in the layout
======================

The spare script found three regions of rows and laid 82 groups on them::

  spare region band       1.08 to  313.74 x    1.08 to   72.36 um: 69 groups
  spare region west       1.08 to   27.81 x   72.36 to  157.41 um: 10 groups
  spare region pocket   295.38 to  303.70 x   72.36 to  113.13 um: 3 groups
  spare groups: 82 of 14 cells each, 113.6 um2 in all, 5.13 um wide; farthest from its lattice point 2.85 um

Every spare line of the DEF (name, master, place and orientation) is the
same after the spare script (3_1), global placement, resizing, detailed
placement and in the final DEF, so nothing moved them. The placement check
of the flow (``check_placement``) found no fault in the placed database.
The cell report on the final DEF gives::

  placed_instances 82560  (standard cells 82543, SRAM macros 17; tap, fill and decap 103460 and spare cells 1148 not counted)
  cell_area 12284.2 um2  (standard cells with spares, taps aside)
  spare_cells 1148 in 82 groups, 113.6 um2, 0.92% of the cell area
  spare_reach 12.82 um  (farthest standard cell from a group, _077841_; at most 14.5)

The first place run of the script left every spare flop's clock pin open,
because the clock pin is of the CLOCK kind and the script tied SIGNAL pins
only. The cell report failed on it with one line for each of the 82 flops
(``MISS  spare: spare_band_00_dffhqn_1/CLK is on no net, not tied high in
spare_band_00``). The script now ties every pin but the supplies, and the
runs above are from after that change.

3 Checks
========

The checks gave the following results on r15.

====================================  ===============================================================
Check                                 Result
====================================  ===============================================================
``check-floorplan``                   0 misses; plain flops are synchroniser stages and spares only
                                      (120 plain, 82 spares, 0 others)
``cell-report-spares-bad``            each faulty copy failed with its one miss, on the placed and
                                      the final DEF
``spare-plan``, ``spare-plan-bad``    0 misses; the bad copy failed with its two misses
``equiv`` (placed netlist)            EQUIVALENT; 15,603 registers paired, 82 netlist registers
                                      unpaired, which are the spare flops and feed nothing
``early``                             SIGNOFF PARTIAL, 5 passed; constrained 19 of 19, with 0
                                      register clock pins without a clock
``equiv-final``                       EQUIVALENT, the same 82 registers unpaired
``scan-shift``                        SCAN PASS; 15 lclk chains of 1,005 or 1,006 and one hclk
                                      chain of 472; 124 plain flops (42 synchroniser, 82 spare)
``four-state-netlist``                XCHECK PASS
``clock-report``                      SS 1 of 15 checks failed (lclk skew), FF passed;
                                      82 spare flops with tied clocks counted apart
``clock-report-fault``                failed as it must on the open Req gate enable
``hold-buffers``                      1,288, at most 1,500
Sign-off structure, equiv             PASS, PASS (7 of 7 and 6 of 6 items)
Sign-off placement, slack, power      PASS, PASS, PASS
Sign-off goals                        cell_area_um2, power_mw and die_area_um2 met; the six bench
                                      goals ended in error, since the bench was not run
====================================  ===============================================================

The clock report failed first on r15 with three lines, two of which were
the spare flops::

  FAIL  lclk and hclk reach 15597 flop clock pins of the 15679 flops placed
  FAIL  lclk skew 87.0 ps at most 80 ps, every flop and SRAM clock pin
  FAIL  sclk reaches 15597 flop and 17 SRAM clock pins in shift

The report's count of flops now leaves out spare flops whose clock pin is
on its tie cell, and gives their number. The skew line stands
(section 4). The sign-off's own checks that ran took the unloaded spare
flops without an entry: structure, equiv and early found nothing to
report about them, so no check of the sign-off needs a stand-in here.

4 Before and after
==================

The two runs differ by the spares alone. The figures are at SS unless
noted, slack from the sign-off's slack check.

===============================  ==============  ==============  ===============
Figure                           r15a            r15             Limit
===============================  ==============  ==============  ===============
Placed instances, final          83,302          82,560          at most 84,500
Spare cells                      0               1,148           -
cell_area_um2                    12,218          12,284          at most 12,412.3
power_mw                         102.89          102.80          at most 102.9
Leakage power                    2.234 mW        2.268 mW        -
Setup, func, SS                  +16.7 ps        +49.5 ps        at least +30 ps
Hold, func and shift, FF         +6.3 ps         +6.7 ps         at least 0
lclk insertion                   241.8 to 319.4  245.2 to 332.2  at most 350 ps
lclk skew                        77.6 ps         87.0 ps         at most 80 ps
lclk flops behind the gates      94.3%           94.3%           at least 85%
Hold buffers                     1,235           1,288           at most 1,500
SLVT share, final                1.7%            5.4%            at most 25%
Router markers                   0               0               0
===============================  ==============  ==============  ===============

The spares add 113.6 um2, and the cell area grew by 66 um2, because r15
placed 742 fewer other cells than r15a. Their leakage is about 0.1 uW at
TT by the library's figures for the tie levels, below the 0.034 mW between
the runs, which follows the SLVT share.

The spares touch no clock net, and every region keeps its flops and gates.
The skew of r15 comes from the Snp region's latest leaves (332.2 ps, 12.8 ps
later than r15a's latest) against the Dat SRAM clock pins, which hang 20 ps
ahead of their region (245.2 ps). r15a met the limit with 2.4 ps to spare.
Its setup slack at SS, +16.7 ps on the lrx_data input budget, misses the
release's +30 ps, where r15 keeps +49.5 ps. The two runs differ by a
placement that shifts around 82 small locked groups, and the spread of
their figures is that of two placements; one run each cannot tell the
spares' share in the skew from that spread.

5 Open
======

* lclk skew at SS is 87.0 ps in r15, over the 80 ps limit. The tree stage
  was not changed to bring it back.
* r15 has not had a whole sign-off: the bench, coverage, mutants, gatesim,
  rtl, crossings, routing, antenna, IR, DRC, LVS, clocks and electrical
  checks did not run on it, nor the views.
* No ECO has yet used a spare, so the rewiring steps of the integration
  notes (section 2.4) are untried.
