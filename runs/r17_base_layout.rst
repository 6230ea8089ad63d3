=====================================================
r17: release 2.0's layout and the SRAM clock skew
=====================================================

1 What was run
==============

Both runs take release 2.0's RTL (every review fix of cases 6 to 10 and the
release arbiter of section 2.4 of the specification) with the spare cells
through synthesis and the flow to GDS at 8 layout threads, and then
``make signoff`` without the release bars.

=====  ==========================================================  ==========
Run    Build                                                       Commit
=====  ==========================================================  ==========
r17a   the flow with spare cells, as r15 but on release 2.0's RTL  ``f2f7e30``
r17    the same with weaker SRAM clock buffers allowed             ``5aee856``
=====  ==========================================================  ==========

r17a ran the sign-off until its bench failed on a test that the
specification has since settled (the short hresetn pulse, testbench section
4.1), and its clock report. r17 ran the whole ``make signoff`` on the
layout of ``5aee856`` with the testbench of ``0c905f0``, which has no layout
input of its own.

2 Skew
======

r17a missed the lclk skew limit at SS, as r15 had on release 1.2's RTL with
spares (87.0 ps)::

  FAIL  lclk skew 85.4 ps at most 80 ps, every flop and SRAM clock pin
  func   lclk   Rsp          2873      4     247.8     326.0   78.2     209.6

The earliest pin was the clock pin of the Rsp class's bank 1 payload SRAM.
Each SRAM hangs on a buffer of its own, tapped from its class tree where
its pin comes nearest an aim 20 ps ahead of the region's earliest register
(``flow/cts.tcl``). For this SRAM the best of the ten taps tried still came
14.5 ps early at the tree::

  u_rsp.g_bank\[1\].g_narrow.u_payload.u_mem on clknet_0__017043_, 274.3 ps against an aim of 288.8 ps

and at sign-off it stood 33 ps ahead of its region's registers. The spares
touch no clock net, so they only moved the placement against which the
taps were chosen.

The fix lets an SRAM whose pin stays more than 5 ps ahead of the aim try
weaker buffers (BUFx12f, BUFx8 and BUFx4) at the chosen place, and keeps
the one nearest the aim (``SRAM_CLOCK_SLOW_BUFFERS``). Only this SRAM
moved, to a BUFx8::

  u_rsp.g_bank\[1\].g_narrow.u_payload.u_mem on clknet_0__017043_ with BUFx8_ASAP7_75t_SL, 284.4 ps against an aim of 288.8 ps

3 Results
=========

The following table compares the two runs with release 1.2 (r14).

====================================  ============  ============  ============  ==========
Figure                                r14 (1.2)     r17a          r17           Limit
====================================  ============  ============  ============  ==========
lclk skew, SS                         58.8 ps       85.4 ps       77.3 ps       80 ps
lclk insertion, SS                    331.5 ps      333.2 ps      332.9 ps      350 ps
lclk skew, FF                         -             -             53.2 ps       80 ps
Setup, func, SS (sign-off)            +37.6 ps      -             +39.5 ps      +30 ps
Hold, func and shift, FF              +6.9 ps       -             +6.1 ps       0
Flow's final setup, SS                -             +23.6 ps      +34.6 ps      -
Hold buffers                          860           -             1,398         1,500
Placed instances                      83,583        -             84,038        84,500
Spare cells                           0             1,148         1,148         -
Cell area (cell_area_um2)             12,210 um2    -             12,388 um2    12,412.3
Power at the workload (power_mw)      102.82 mW     -             103.25 mW     103.85
Static IR drop, VDD and VSS           0.87, 1.55%   -             0.87, 1.55%   2%
====================================  ============  ============  ============  ==========

r17's ``make signoff`` passed every check of the sign-off but record, 29
in all, and every check of the project's own. The record check failed on
four figures that the release moved (the header backlog latencies of the
bench, 14 against 13, and the excepted endpoints, 15,868 against 15,803),
so ``make record`` wrote r17's figures, and the bench's with the final
testbench, to ``runs/signoff.csv`` before the release run.

The worst setup paths at SS are the link ingress port budgets into the
capture registers of the wait lookup (+39.5 to +42.5 ps), then a Req
buffer's credit rule (+69.1 ps). The worst hold paths at FF are scan links
between ingress capture registers (+6.1 ps).

4 Not checked
=============

The spares' own share of the skew change cannot be separated from the
change of placement, since each configuration was built once. The hold
buffers grew from 860 to 1,398, most of them on paths from input ports
(839 needed at both func corners); no run looked for their cause.
