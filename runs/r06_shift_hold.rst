==========================================================
r06: shift-mode hold, port buffers and the stacked SRAMs
==========================================================

1 What was run
==============

The flow of r05 with the fixes that r05's sign-off called for, from the
floorplan to the GDS in ``build/run4``, then the whole sign-off with
``--record`` on its views.

2 Diagnosis and fix
===================

Shift-mode hold failed in r05 on paths that become same-clock paths on
sclk, because the flow repaired hold with the func constraints alone. The
tree, global-route and ECO stages now time func and shift together. Under
sclk alone the hclk tree clocked its registers about 150 ps before the
lclk ones, so hold repair in the second mode needed 1,700 buffers and did
not converge; a chain of 11 buffers ahead of the hclk mux's sclk input
balances the two roots, and repair then closed with 4,435 hold buffers.
The lclk, hclk and scan_out ports got port buffers. The stacked SRAM pairs
now stand 0.96 um apart, which removed the four M4 markers at their pin
corners, and soft blockages at the channel mouths with retuned layer
adjustments cleared the last global-route edge. A first partial sign-off
then found one scan_en buffer over its slew limit (385 ps against 320),
which no repair saw since both modes hold scan_en constant; the ECO now
repairs design rules with scan_en free.

3 Result
========

The table compares the two sign-offs.

==============================  ============  ============
Figure                          r05           r06
==============================  ============  ============
Setup, func, SS                 +45.2 ps      +34.4 ps
Hold, func, FF                  +14.2 ps      +16.3 ps
Hold, shift, FF                 -119.2 ps     +15.4 ps
Hold, shift, SS                 -138.9 ps     +38.0 ps
Ports without a buffer          18            0
Router markers                  4             0
Global-route edges over         1             0
Placed instances                82,944        83,880
SLVT share                      4.1%          2.3%
lclk insertion (flow, SS)       228-285 ps    261-311 ps
lclk skew (flow, SS)            57 ps         51 ps
Gate clock pin spread           37.5 ps       32.8 ps
IR drop VDD / VSS               3.27/4.25%    3.27/4.27%
==============================  ============  ============

Every sign-off check passed in r06 but the IR drop and the pair-contention
goals, which stand in ``signoff/pending`` (the verdict lines are in
``r06_signoff.txt``). The IR drop is not local: the 99th percentile of cell
drop is already 2.3% on VDD and 2.6% on VSS, so the grid as a whole needs
more metal (denser M7, wider M8 and M9), which was not tried here.
