=====================================================
r18: release 2.0
=====================================================

1 What was run
==============

Release 2.0 is commit ``bfb88f6``. r18 is one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit, placed beside
the locked limits so that the lock check applied, with an empty build
folder and a bare environment (no HOME), at 8 layout threads and sign-off
jobs of 6. It built the block from synthesis to GDS, ran the whole sign-off
with its release bars and the three planted faults of review cases 6, 7 and
8, and every check of the project's own. It took @MIN@ minutes.

The final DEF has the MD5 sum ``5dad5acdabcbbc5b2b8f1bcea1f03cdc``, the
same as r17's (``runs/r17_base_layout.rst``), so the layout picture of the
README, drawn from r17, shows r18's layout.

2 Verdict
=========

The sign-off's last line and the summary of the project's checks are kept
in ``runs/r18_signoff.txt``::

  @VERDICT@

3 Figures against release 1.2
=============================

The following table compares r18 with release 1.2 (r14).

======================================  ============  ============  ================
Figure                                  r14 (1.2)     r18 (2.0)     Limit or bar
======================================  ============  ============  ================
Setup, func, SS                         +37.6 ps      +39.5 ps      +30 ps
Hold, func and shift, FF                +6.9 ps       +6.1 ps       0
Setup, shift, SS                        +7.08 ns      +5.74 ns      0
lclk insertion, SS                      331.5 ps      332.9 ps      350 ps
lclk skew, SS                           58.8 ps       77.3 ps       80 ps
lclk flops behind the gates             94.3%         94.3%         85%
Static IR drop, VDD and VSS             0.87, 1.55%   0.87, 1.55%   2%
SLVT share                              3.2%          4.2%          25%
Power at the workload (power_mw)        102.82 mW     103.25 mW     103.85 mW
Cell area with spares (cell_area_um2)   12,210 um2    12,388 um2    12,412.3 um2
Placed instances, spares aside          83,583        84,038        84,500
Spare cells                             0             1,148         about 1%
Hold buffers                            860           1,398         1,500
Synthesised cells                       74,219        74,760        -
Line and branch coverage                99.7, 98.3%   @COV@         90%
Mutants caught, all and control         29/30, 16/20  @MUT@         26/30, 14/20
======================================  ============  ============  ================

4 Worst paths
=============

``make worst-paths`` on the sign-off's timing reports gives::

@PATHS@

5 Not checked
=============

Only QUEUES = 8 was built. The SRAMs have typical views only, so every SRAM
path and the power figure are estimates. The open items of the README,
section 2, apply.
