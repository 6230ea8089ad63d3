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
8, and every check of the project's own. It took 65 minutes.

The final DEF has the MD5 sum ``5dad5acdabcbbc5b2b8f1bcea1f03cdc``, the
same as r17's (``runs/r17_base_layout.rst``), so the layout picture of the
README, drawn from r17, shows r18's layout.

2 Verdict
=========

The sign-off's last line and the summary of the project's checks are kept
in ``runs/r18_signoff.txt``::

  SIGNOFF PASS rxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       3 of 3 items passed, 461 s
  PASS  record       26 of 26 items passed, 0 s

All 25 lines of the project's summary passed, the sign-off's verdict
among them, and ``make signoff`` exited 0.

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
Line and branch coverage                99.7, 98.3%   99.9, 98.5%   90%
Mutants caught, all and control         29/30, 16/20  29/30, 16/20  26/30, 14/20
======================================  ============  ============  ================

4 Worst paths
=============

``make worst-paths`` on the sign-off's timing reports gives::

  setup func SS: worst 5 of 15 paths in setup.rpt
     slack ps  class              group      stages  startpoint -> endpoint
         39.5  port budget        lclk           14  lrx_data[129] -> u_ingress.cap_wait[3]$_DFF_P_/D
         40.9  port budget        lclk           14  lrx_data[1] -> u_ingress.cap_wait[1]$_DFF_P_/D
         69.1  register u_req     lclk           26  u_req.rd_entry[6]$_DFFE_PP_ -> u_req.tight$_SDFF_PP0_/D

  hold func FF: worst 5 of 10 paths in hold.rpt
     slack ps  class              group      stages  startpoint -> endpoint
          6.1  scan               lclk            2  u_ingress.cap_data[111]$_DFF_P_ -> u_ingress.cap_data[71]$_DFF_P_/SI
          7.6  scan               lclk            2  u_rsp.i2_vld[0]$_SDFF_PP0_ -> u_rsp.q_tail[27]$_DFFE_PP_/SI

The setup paths are the link ingress port budgets into the capture
registers of the wait lookup, and then a Req buffer's credit rule. The
release arbiter's grant path is not among the 15 worst. The hold paths are
scan links between capture registers.

The same five mutants survive as on release 1.2: the egress clock enable
(``en_eg_q``) over all modules, and in control logic three clock-request
terms and the redundant refill-read term. The survivor of ``wb_open_d``'s
I2 term that r17's bench left is caught by the ring probe with a young
follower.

5 Not checked
=============

Only QUEUES = 8 was built. The SRAMs have typical views only, so every SRAM
path and the power figure are estimates. The open items of the README,
section 2, apply.
