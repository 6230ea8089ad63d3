=============================================
r10: hold buffers by cause, and fewer of them
=============================================

1 What was run
==============

The frozen RTL of r09 went through the flow four times at 8 threads, each
run a step on the one before (r10a to r10d), with the sign-off's timing
alone on each result (``signoff run signoff/rxl_top.toml --only slack``,
with ``electrical`` added for r10d).
The hold buffers of r09's final layout and of each new one were sorted by
the project's own classification (``make hold-buffers``, which runs
``flow/hold_buffers.tcl``). The whole sign-off was not run.

2 Classification
================

Hold repair names each cell it adds ``hold<N>`` (``RSZ-0032 Inserted ...
hold buffers`` in the stage logs), so the buffers are found by name, and the
script stops on a ``hold<N>`` cell that is not a buffer or on a database
with none. Tried on r09's placed database, it stopped with ``3_place.odb
holds no hold<N> buffers``. Buffers in series form a tree, and each tree is
followed to the register, SRAM or port pins behind it. A tree that feeds
several kinds of pin is counted once, under the first of SRAM, scan input,
synchroniser, data, port. With every hold buffer taken out, the ends are
timed again in func and shift at FF and SS on placement estimates with the
SDC's own 8 ps of hold uncertainty. A tree is needed in a scene where its
worst end then falls under the flow's hold margin (10 ps in r09 and r10a,
7 ps from r10b). For scan and data ends the worst shift path at FF also
tells whether it comes from an input port, from the other clock region
(lclk to hclk or back, which only shift times for hold) or from the same
region. One buffer between two ports could not be taken out and stays in
that timing.

r09's 10,078 hold buffers came from the repair behind the tree (5,043), on
global routes (2,195) and in the ECO (2,859). They are BUFx2 (5,576), BUFx4
(1,510) and the HB1xp67 and HB2xp67 delay cells (2,992). The table gives them by the
end they serve and by the scenes that still need them.

==================================  ========  ======  ================================
Class                               Buffers   Needed  Scenes that need them
==================================  ========  ======  ================================
SRAM inputs                         1,211     0       none
Scan inputs, link inside a region   5,248     1,010   func FF and shift FF
Scan inputs from scan_in            34        33      all four
Data, from the other region         1,166     1,162   shift FF
Data, from an input port            1,732     1,702   all four (1,254), others (448)
Data, same region                   437       9       shift SS
Synchroniser inputs                 90        88      shift SS (72), shift FF (16)
Output ports                        113       110     shift FF
Cones too wide to follow            47        -       untimed
Total                               10,078    4,114
==================================  ========  ======  ================================

Almost 6,000 of r09's hold buffers, among them every SRAM buffer and four
in five scan buffers, serve ends that meet the margin at every corner and
mode without any hold buffer.

3 Causes
========

The repair pads. With a hold margin of 0 or more it also adds buffers at
ends that already meet the margin. In r09 the ECO found no end under the
margin and still added 2,859 buffers (``RSZ-9495 5858 endpoints meet hold
too narrowly``), and the repair on global routes fixed its 163 failing ends
with 159 buffers and then went on to 2,195.

The SRAM inputs had 15 ps of margin on top of the 10 ps for every end,
given as extra hold uncertainty on the SRAM clock pins. Sign-off times them
on the same typical views and derates, and r09 left every SRAM input at
31.5 ps or more at FF. The 20 ps early SRAM clock and the clock-to-output
of the SDFH flops (39 ps at FF) already cover the 50 ps hold of the views,
so that no SRAM input needs a buffer.

The needed buffers follow the constraints and the tree. In shift, sclk
clocks both regions, so every lclk to hclk path is timed for hold, and the
11 buffers ahead of the hclk mux's sclk inputs leave a spread that about
1,200 buffers cover at FF. Input ports have a minimum input delay of 0 at
the mean clock arrival, so each input register clocked late needs delay at
both corners. Scan chains were stitched by location alone. A link from a
flop of one clock region to one of another region sees up to 60 ps of
insertion difference at the leaves (281 ps against 343 ps for
``u_ingress.in_q[5]`` to ``u_rsp.done[154]`` in shift at FF). In r10a 850
of the 942 scan buffers still needed at shift FF served a link between two
top-level modules, whose flops hang on different gates, though only 1,608
of the 15,555 links cross modules.

The flow's margin was compared with sign-off per end on r09's final layout
(both modes at FF, 29,000 ends under 60 ps). Sign-off read hold up to
6.4 ps below the flow on the same end, by 0.4 ps at the median, and by
2.5 ps at most on the ends under 20 ps.

4 Fixes
=======

Each run kept the changes of the one before.

=====  ==============================================================  ==============
Run    Change                                                          Rerun from
=====  ==============================================================  ==============
r10a   The flow margin (FLOW_HOLD_MARGIN, 10 ps) is added to the       synthesis
       clocks' hold uncertainty in both modes, and the repair's own
       hold margin is -0.01 ps, which ends the padding. The ECO
       clears the margin before it writes its SDC.
       SRAM_HOLD_MARGIN goes from 15 to 0.
r10b   FLOW_HOLD_MARGIN 7 ps, from the measured gap. Setup is          floorplan
       repaired before hold behind the tree.
r10c   The repair on global routes gets a hold margin of -1 ns, so     global route
       that the ECO mends hold on extracted wires.
r10d   Each chain strip is stitched one clock region after the         floorplan
       other, by the driver of each flop's clock pin after global
       placement.
=====  ==============================================================  ==============

SRAM_CLOCK_EARLY stays at 20 ps. No SRAM input of r09 needed a buffer, so
an earlier SRAM clock would only cost setup on the SRAM inputs.

5 Result
========

The table gives the hold buffers of each final layout by class.

==================================  ======  ======  ======  ======  ======
Class                               r09     r10a    r10b    r10c    r10d
==================================  ======  ======  ======  ======  ======
SRAM inputs                         1,211   239     202     202     451
Scan inputs                         5,282   3,334   3,503   1,734   479
Data                                3,335   3,222   3,217   2,892   3,072
Synchroniser inputs                 90      65      62      51      57
Output ports                        113     162     152     152     157
Cones too wide to follow            47      28      24      24      17
Total                               10,078  7,050   7,160   5,055   4,233
Added behind the tree               5,043   6,407   5,076   5,076   4,209
Added on global routes              2,195   653     2,122   0       0
Added in the ECO                    2,859   0       0       17      28
==================================  ======  ======  ======  ======  ======

Counts per stage are the repair's own (``RSZ-0032``), and a few buffers go
again in later repairs. The second table compares r09 and r10d by the
scenes that still need each tree, under each run's own margin.

==================================  ========  ======  ========  ======  ==========================
Class                               r09       Needed  r10d      Needed  Scenes that need them
==================================  ========  ======  ========  ======  ==========================
SRAM inputs                         1,211     0       451       11      func FF and shift FF
Scan inputs, link inside a region   5,248     1,010   444       16      func FF and shift FF
Scan inputs from scan_in            34        33      35        34      all four (31)
Data, from the other region         1,166     1,162   1,267     1,265   shift FF
Data, from an input port            1,732     1,702   1,636     1,621   all four (1,272)
Data, same region                   437       9       169       0       none
Synchroniser inputs                 90        88      57        56      shift SS (40), shift FF
Output ports                        113       110     157       154     shift FF
Cones too wide to follow            47        -       17        -       untimed
Total                               10,078    4,114   4,233     3,157
==================================  ========  ======  ========  ======  ==========================

The sign-off's slack check passed on every run. Its figures are below, with
the placed instances of ``scripts/cell_report.py`` and the wall time of
``make route``.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          r09         r10a        r10b        r10c        r10d
==============================  ==========  ==========  ==========  ==========  ==========
Setup, func, SS                 +33.3 ps    +44.4 ps    +37.7 ps    +38.4 ps    +31.1 ps
Hold, func, FF                  +14.2 ps    +14.2 ps    +14.0 ps    +11.6 ps    +12.3 ps
Hold, shift, FF                 +14.2 ps    +14.2 ps    +14.0 ps    +11.6 ps    +12.3 ps
Least hold, SRAM input, FF      +31.5 ps    +27.5 ps    +27.0 ps    +28.7 ps    +29.8 ps
Least hold, scan input, FF      +14.8 ps    +15.7 ps    +16.7 ps    +11.6 ps    +12.5 ps
Placed instances, final         92,173      89,255      89,376      87,271      86,467
Wall time of make route         -           22 min      18 min      8 min       18 min
==============================  ==========  ==========  ==========  ==========  ==========

The worst hold end at FF was a synchroniser's second stage in r09 to r10b,
a path without hold buffers, a scan link in r10c and a data end in r10d.
Setup at SS is 2.2 ps below r09's in r10d. The electrical check ran on
r10d too, and its verdict lines are these::

  PASS  electrical   13 of 13 items passed, 1120 s
  PASS  slack        42 of 42 items passed, 1124 s
  figures: period_ns=1.111 setup_slack_ns=0.031109 hold_slack_ns=0.012292

6 Not checked
=============

Only the slack check of the sign-off ran, with the electrical check on r10d
alone, so routing, DRC, LVS, equivalence, power and IR drop are unchecked
on these layouts. The router left no marker in any run (``5_route_drc.rpt``
and ``5_4_eco_drc.rpt`` are empty). The scan shift of r10d's final netlist
(``make scan-shift``, seed 1) passed on all 16 chains in the new order. The
clock report and the four-state runs were not repeated. The classes come
from placement estimates with the buffers out, not from extracted wires.
The margin gap was measured on r09 alone. In r10d 1,059 hold buffers (440
on SRAM inputs, 429 on scan links, 186 on data ends, 4 others) still serve
ends that meet the margin without any hold buffer. The repair behind the
tree put them in, and why is not known, nor why r10d has more SRAM buffers
than r10c (451 against 202). Replayed on r10a's tree with its hold buffers
out, hold repair alone needed 3,875 buffers where the flow had put in
6,407, and splitting setup and hold in the flow (r10b) brought that stage
to 5,076 only. r10b's repair on global routes added 2,122 buffers for 19
failing ends, 1,892 of them in one step, which r10c avoids by leaving hold
to the ECO.
