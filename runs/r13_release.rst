=======================================================
r13: clean-checkout sign-off of release 1.1
=======================================================

1 Record of the figures
=======================

The shift constraints of release 1.1 make the D pins of the chain flops
false paths, which moves the sign-off's endpoint and exception figures far
beyond the record's 2%, and the hold recovery moves the layout's. The first
release trial (r13a, section 2) failed its record check on three of them::

  excepted_endpoints 15803 vs 612, exceptions 20 vs 19, timed_endpoints 50628 vs 65819

``make record`` had renewed only the size, placement, slack and power
figures, so it now runs the routing, constrained and exceptions checks as
well. It ran on a build of commit ``48473f3`` at 8 layout threads (``make
route`` then ``make record``, 25 minutes for the record), which wrote these
figures to ``signoff.csv``, against r12g's:

==========================  ==========  ==========
Figure                      r12g        48473f3
==========================  ==========  ==========
cell_area_um2               12,173.8    12,209.5
excepted_endpoints          612         15,803
exceptions                  19          20
hold_slack_ns               0.0079      0.006881
power_mw                    102.847     102.822
setup_slack_ns              0.036828    0.037581
timed_endpoints             65,819      50,628
wire_length_um              762,170     758,580
==========================  ==========  ==========

The other figures did not move. The bench figures come from r11's whole
run, since the RTL and the bench are unchanged.

2 Trial runs
============

Three fresh-clone release runs came before r13. The logs of r13a and r13b
were lost with the machine they ran on, so only what was read during those
runs is given.

=====  ========  ================================  ==============================================
Run    Commit    Content                           Result
=====  ========  ================================  ==============================================
r13a   2995f28   r12g's flow, its record of        the sign-off passed every check but record,
                 size, placement, slack and power  which failed on excepted_endpoints,
                                                   exceptions and timed_endpoints (section 1);
                                                   the project's clock report failed on 5 leaf
                                                   clock buffers that the early capture groups
                                                   had left without registers
r13b   f1e6e79   and those buffers taken out       the project checks through the hold buffer
                                                   bound passed, the clock report too (860 hold
                                                   buffers, 83,580 placed instances); it was
                                                   cut off unfinished, and its record check
                                                   would have failed as r13a's did
r13c   a6d1056   and the record of section 1       SIGNOFF PASS with 29 checks passed, and every
                                                   project check passed; the instance bound of
                                                   the cell report had not been seen failing on
                                                   a bad input, so ``cell-report-bad`` was
                                                   added and the run repeated as r13
=====  ========  ================================  ==============================================

3 What was run
==============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``5bb9b44``, placed beside the locked limits so that the sign-off's lock
check applied, with an empty build folder and a bare environment (``env -i
PATH=... HOME=<empty folder> TERM=dumb TMPDIR=/tmp``), on this machine's
15 cores. It built the block from synthesis to GDS at 8 layout threads, ran
the whole sign-off at ``-j 6`` with ``--release`` and, beside it, every
check of the project's own on the routed block, each with the broken
inputs that it must fail. The run took 48 minutes of wall time and ended
with exit 0. Its final DEF and routed picture are byte for byte those of
the build of ``48473f3`` from which ``signoff.csv`` was recorded and of
r13c, and so are its hold buffer classes; its sign-off figures equal
r13c's.

4 Sign-off
==========

The sign-off command's verdict lines are these (with their notes and
chosen items of its report in ``r13_signoff.txt``). The note on the
exceptions check names the shift false paths of the chain flops' D pins,
whose proof is ``make shift-proof`` (section 7)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  grid         7 of 7 items passed, 79 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  crossings    8 of 8 items passed, 208 s
  PASS  lvs          7 of 7 items passed, 346 s
  PASS  rtl          6 of 6 items passed, 507 s
  PASS  parasitics   3 of 3 items passed, 508 s
  PASS  electrical   13 of 13 items passed, 508 s
  PASS  slack        42 of 42 items passed, 511 s
  PASS  corners      11 of 11 items passed, 511 s
  PASS  coverage     3 of 3 items passed, 552 s
  PASS  bench        17 of 17 items passed, 906 s
  PASS  macros       15 of 15 items passed, 1052 s
  PASS  routing      5 of 5 items passed, 1112 s
  PASS  power        5 of 5 items passed, 1385 s
  PASS  constrained  19 of 19 items passed, 1489 s
  PASS  exceptions   3 of 3 items passed, 1490 s
  PASS  clocks       13 of 13 items passed, 1490 s
  PASS  sdc          22 of 22 items passed, 1493 s
  PASS  gatesim      24 of 24 items passed, 1614 s
  PASS  ir           2 of 2 items passed, 1618 s
  PASS  drc          3 of 3 items passed, 1983 s
  PASS  mutants      2 of 2 items passed, 2106 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS rxl_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals held power_mw at 102.82 against at most 102.9, and cell_area_um2
at 12,210 against at most 12,412. The clocks check read the lclk port
registers within 36.9 ps of their mean at SS (at most 55.55 ps) and the
hclk port registers within 38.9 ps (at most 166.65 ps). The main figures
are below, beside those of r11, release 1.0.

==============================  ====================  ====================
Figure                          r11 (1.0)             r13 (1.1)
==============================  ====================  ====================
Setup, func, SS                 +37.3 ps              +37.6 ps
Hold, func, FF                  +10.7 ps              +6.9 ps
Setup, shift, SS                +7.10 ns              +7.08 ns
Hold, shift, FF                 +10.7 ps              +6.9 ps
IR drop VDD / VSS               0.87% / 1.55%         0.87% / 1.55%
Power at the workload           102.9 mW              102.8 mW
Cell area                       12,412 um2            12,210 um2
Router markers, DRC             0, 0                  0, 0
Synthesised cells               74,786                74,786
Placed instances, final         86,317                83,580
Hold buffers, final             3,673                 860
SLVT share, utilisation         2.4%, 56.5%           3.2%, 56.1%
Line, branch coverage           99.7%, 98.0%          99.7%, 98.0%
Mutants, all and control        29/30, 16/20          29/30, 16/20
Timed, excepted endpoints       65,819, 612           50,628, 15,803
==============================  ====================  ====================

Hold at FF is 3.8 ps lower than r11's. The repair now keeps no slack in
hand at ends that meet its margin, which leaves hold nearer the flow's
margin, as in every r12 run from r12c on; it stays above the locked limit
of 0. The synthesised cells are the sign-off's count, without the 17
SRAMs.

5 Hold buffers by class
=======================

The hold buffers of the final layout by the end they serve, from ``make
hold-buffers`` (r11's from ``r10_hold_buffers.rst`` and
``r12_hold_recovery.rst``). A tree is not needed when its worst end,
timed without any hold buffer, keeps 7 ps in every scene.

==================  ======  ======
Class               r11     r13
==================  ======  ======
SRAM inputs         338     0
Scan inputs         337     83
Synchroniser        65      55
Data                2,820   595
Output ports        97      126
Too wide            16      1
Total               3,673   860
Not needed          730     61
==================  ======  ======

All 595 data buffers serve paths from input ports with their minimum
delay of 0: 357 are needed at func FF and SS, 192 at func FF alone and 46
in no scene. The early clocking found 542 registers behind inputs, of which
307 needed hold and had setup to spare, and clocked 299 of them early in 25
groups. A group climbs whole buffer levels: by the flow's estimate at the
tree stage, the 21 lclk groups landed at 284.9 to 310.1 ps against an aim
of 289.0 ps, 5.5 to 45.0 ps ahead of their earlier arrival. Only 4 of
them reached the aim, each less than 5 ps beyond it, so part of the hold
still falls to buffers. The other 235 registers behind inputs either met
hold or had too little setup to be chosen. The 117 output buffers are
needed in shift at FF. Those figures are read from the flow's log of the
tree stage and from ``make hold-buffers``; no further run tried to move
them.

6 Worst paths
=============

The worst paths, from the sign-off's own reports (``make worst-paths``)::

  setup func SS: worst 5 of 15 paths in setup.rpt
     slack ps  class              group      stages  startpoint -> endpoint
         37.6  register u_snp     lclk           24  u_snp.rfv[0] -> u_snp.lq_word_live[0]/D
         38.6  register u_snp     lclk           24  u_snp.rfv[0] -> u_snp.lq_word_live[5]/D
         44.9  register u_req     lclk           25  u_req.rf_q[0] -> u_req.lq_word_live[15]/D
         46.2  register u_snp     lclk           27  u_snp.rfv[0] -> u_snp.rf_above[5]/D
         47.2  register u_snp     lclk           27  u_snp.rfv[0] -> u_snp.rf_above[6]/D

  hold func FF: worst 5 of 10 paths in hold.rpt
     slack ps  class              group      stages  startpoint -> endpoint
          6.9  scan               lclk            2  u_snp.i2_q[5] -> u_snp.i2_q[3]/SI
          7.3  scan               lclk            2  u_req.rf_cam[1] -> u_req.lq_word[234]/SI
          7.8  scan               lclk            2  u_req.i2_q[5] -> u_req.q_head[5]/SI
          8.3  scan               lclk            2  u_snp.cand[3] -> u_snp.free_map[223]/SI
          8.4  scan               lclk            2  u_rsp.q_sv[0] -> u_rsp.q_hv[3]/SI

  hold shift FF: the same five paths on sclk

Register names drop their ``$_...`` suffixes here. Setup at SS is now
limited by the refill logic of the header buffers' link queues (rfv and
rf_q into lq_word_live and rf_above, 24 to 27 stages in one lclk cycle);
the egress ready paths into room_ok that limited r11 and r12g come after
them. Hold is limited by scan links between neighbouring flops.

7 Project checks
================

Every check of the project's own ran in the same ``make signoff`` and
passed, as the summary gives::

  PASS  cell-report
  PASS  check-floorplan (10 s)
  PASS  clock-report (37 s)
  PASS  clock-report-fault (18 s)
  PASS  scan-shift (12 s)
  PASS  scan-shift-bad (37 s)
  PASS  shift-proof (22 s)
  PASS  shift-proof-bad (23 s)
  PASS  four-state (0 s)
  PASS  four-state-bad (1 s)
  PASS  four-state-netlist (4 s)
  PASS  equiv-final (56 s)
  PASS  hold-buffers (22 s)
  PASS  hold-buffer-bound-bad (1 s)
  PASS  cell-report-bad (8 s)
  PASS  views (186 s)
  PASS  views-bad (5 s)
  PASS  views-model-check-bad (8 s)
  PASS  signoff: SIGNOFF PASS rxl_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  worst-paths (0 s)
  PASS  worst-paths-bad (1 s)
  PASS  views-signoff-match (114 s)
  PASS  power-breakdown (8 s)
  PASS  power-breakdown-bad (8 s)

The cell report gave 83,580 placed instances (at most 84,500), 3.2% SLVT
and 56.1% utilization, and ``cell-report-bad`` saw both of its bounds
fail one below the measured figures (``MISS  83580 placed instances over
83579``, ``MISS  SLVT share 3.2% over 3.1%``). The shift proof proved 15,555 of 15,555 chain flops
on the routed netlist, and failed on the copy with ``en_dat_q``'s SE tied
low. The clock report read lclk insertion 272.8 to 331.5 ps and skew 58.8
ps at SS, 94.3% of lclk flops behind the gates, every enable 599.1 ps or
more of setup slack, and the gate clock pin spread 44.9 ps for information.
The views' block side matched the sign-off's timing within 0.001 ps in
every mode and corner, and the models read at most 0.3 ps above the block
and 13.1 ps below it. The power breakdown:

===============  ==========  ==========
Class            r11 (mW)    r13 (mW)
===============  ==========  ==========
Clock network    6.017       6.118
Registers        12.653      12.654
Logic            4.794       4.644
of it hold       0.335       0.131
SRAMs            79.418      79.406
Total            102.882     102.822
===============  ==========  ==========

Of the SRAMs' 79.406 mW, 47.500 mW are the powers that the specification
states for the IR analysis, which the sign-off adds to each SRAM's Liberty
power (29.000 internal, 0.715 switching, 2.191 leakage).

8 Not checked
=============

The sign-off's antenna, frozen, rebuilt, levels and faults checks had
nothing to judge. DRC ran the kit's deck on 103 of the die's 512 windows,
as the sign-off draws them. Power and every SRAM path rest on the SRAMs'
typical views. The hold classes come from timing with the buffers taken
out on the flow's parasitics. No run tried to cut the remaining 860 hold
buffers further.
