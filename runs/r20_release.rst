=====================================================
r20: release 3.0
=====================================================

1 What was run
==============

Release 3.0 is commit ``6a75b9d``. Its RTL takes the fence mark rule of the
specification, section 4.2: a named class reports ``held`` per queue to the
order unit in the same cycle, and a mark on an empty queue rides only on
the youngest message of its own queue in flight, or is done at once
(design review cases 23 and 24). Release 2.1's register port fixes, which
were patches, are in ``rtl/``, ``tb/`` and ``constraints/``, and the block
was laid out again from synthesis on release 2.0's outline, pins, floorplan,
power grid and clock structure.

r20 is one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
``6a75b9d``, placed beside the locked limits so that the lock check
applied, with an empty build folder and a bare environment (no HOME), at 8
layout threads and sign-off jobs of 6. It built the block from synthesis to
GDS, ran the whole sign-off with its release bars and six planted faults
(review cases 6, 7, 8, 22, 23 and 24), and every check of the project's
own. It took 47 minutes. A CI run (``.ci/run``, bare environment) on a
second clean clone of the same commit ran beside its first 13 minutes and
passed in 12.6 minutes.

The final DEF has the MD5 sum ``a3d2d42d2c75d3f244373c64a7da4ab7``. The
pictures ``doc/layout.png`` and ``doc/placed.png`` were drawn from r20's
build by ``make doc-pictures``.

2 Verdict
=========

The sign-off's check lines, its verdict and the summary of the project's
checks are kept in ``runs/r20_signoff.txt``::

  SIGNOFF PASS rxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 467 s
  PASS  record       26 of 26 items passed, 0 s

All 25 lines of the project's summary passed, the sign-off's verdict
among them, and ``make signoff`` exited 0.

3 Figures against release 2.1
=============================

The following table compares r20 with release 2.1 (r19, the ECO level).

======================================  ============  ============  ================
Figure                                  r19 (2.1)     r20 (3.0)     Limit or bar
======================================  ============  ============  ================
Setup, func, SS                         +39.5 ps      +33.5 ps      0
hresetn to hreadyout, SS                +82.6 ps      +33.5 ps      0
hresetn to hresp, SS                    +52.1 ps      +36.1 ps      0
Hold, func, FF                          +6.1 ps       +3.2 ps       0
Hold, shift, FF                         +6.1 ps       +5.6 ps       0
Setup, shift, SS                        +5.74 ns      +5.70 ns      0
lclk insertion, SS                      332.9 ps      327.7 ps      350 ps
lclk skew, SS                           77.3 ps       67.7 ps       80 ps
lclk flops behind the gates             94.3%         94.2%         85%
Static IR drop, VDD and VSS             0.87, 1.55%   0.87, 1.54%   2%
SLVT share                              4.2%          2.6%          25%
Power at the workload (power_mw)        103.25 mW     102.56 mW     103.85 mW
Cell area with spares (cell_area_um2)   12,388 um2    12,301 um2    12,412.3 um2
Placed instances, spares aside          84,038        83,088        84,500
Spare cells, used                       1,148, 3      1,148, 0      about 1%
Hold buffers                            1,398         1,074         1,500
Synthesised cells                       74,571        74,569        -
Line and branch coverage                99.9, 98.5%   99.9, 98.6%   90%
Mutants caught, all and control         30/30, 16/20  29/30, 17/20  26/30, 14/20
======================================  ============  ============  ================

The hold buffers fell by 324 against release 2.0's layout. The flow's
settings are release 2.0's apart from the SRAM clock step of section 5, and
the constraints add release 2.1's hresetn budgets. No run looked for the
cause of the fall.

4 Worst paths
=============

``make worst-paths`` on the sign-off's timing reports gives::

  setup func SS: worst 5 of 15 paths in setup.rpt
     slack ps  class              group      stages  startpoint -> endpoint
         33.5  port budget        hclk            9  hresetn -> hreadyout
         36.1  port budget        hclk            8  hresetn -> hresp
         43.7  port budget        hclk            8  hwdata[0] -> hrdata[1]
         54.9  port budget        lclk           10  eg_dat_ready -> u_dat.room_ok$_SDFF_PP1_/D

  hold func FF: worst 5 of 10 paths in hold.rpt
     slack ps  class              group      stages  startpoint -> endpoint
          3.2  port budget        lclk            2  lrx_data[130] -> u_ingress.cap_data[130]$_DFF_P_/D
          5.6  register u_ingress lclk            3  u_ingress.cap_data[25]$_DFF_P_ -> u_ingress.in_data[25]$_DFF_P_/D

The worst setup paths are now the register port's hresetn budget of 233 ps
inside the block, which the new layout meets with its port buffers and the
gate in between and no spare, and the hclk feed-through budgets. The link
ingress capture paths that bound release 2.0 keep over 60 ps. The order
unit's held report and the new mark terms are not among the five worst
setup paths.

5 Trials
========

r20a placed and routed the first fix, with the held report registered on
the ingress clock. It met timing (+24.6 ps setup, +6.8 ps hold at sign-off
with 84,005 placed instances and 12,363.0 um2), but the new fence tests
showed the first waiter after an arrival still leaving 9 cycles after
capture, so the report moved into the order unit's own cycle.

r20b took the report from the free-running lclk and let a mark on an empty
queue complete at I1. It met timing (+31.9 and +7.0 ps) but held 84,761
placed instances and 12,451.7 um2, over the bars of 84,500 and 12,412.3,
and its whole sign-off failed the goals. Completion at I1 was dropped. A
waiter whose named message is transferred one edge after its capture then
leaves 8 cycles after that transfer, which is 9 cycles after its capture,
as interface section 5.4 states.

r20c built the released RTL in the working tree and ran ``make record``:
83,088 placed instances, 12,301.1 um2, +33.5 ps setup and +3.5 ps hold.
``runs/signoff.csv`` holds its figures. r20d ran the whole ``make signoff``
on the same build, which ended ``SIGNOFF PASS`` but failed the project's
clock report: lclk skew 82.8 ps, over the limit of 80 ps, between two Rsp
SRAM clock pins at 244.9 and 251.1 ps and the latest Req flops at 327.7 ps.

The timing ECO step now gives an SRAM clock pin that stands more than
``SRAM_CLOCK_SKEW`` (70 ps) ahead of the latest lclk pin on extracted wires
a weaker buffer. In r20e it swapped those two buffers (to BUFx8 and BUFx4),
and the clock report read 67.7 ps of skew at the same insertion of 327.7
ps. r20 is the release run of that step and gave the same clock figures.

6 Mutants
=========

Four of the 50 drawn mutants survive. Three are in control logic and
survive on release 2.0 too: two clock-request terms of the header buffers
(``lq_cnt`` and the whole ``clk_want`` stuck at 1), which only keep a clock
on longer, and the redundant refill-read term ``rf_any[b] & ~cam_any[b]``.
The fourth is new in the draw over all modules: ``cap_wait[s] == c[1:0]``
stuck at 0 in the ingress clock request ``ing_want``, which opens a named
class's region gate while a waiter is at the capture stage. With the held
report read combinationally in the order unit's own cycle, that term may no
longer be needed, since the I1 term opens the gate before the named class
acts on the mark. This was reasoned from the RTL and not proved, and no
test was written for it in this run.

7 Not checked
=============

Only QUEUES = 8 was built. The SRAMs have typical views only, so every SRAM
path and the power figure are estimates. ``make signoff`` was not run on
commits after ``6a75b9d``, which change documents and run records only. The
open items of the README, section 2, apply.
