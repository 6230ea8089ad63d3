=================================================
r05: first route to GDS and first whole sign-off
=================================================

1 What was run
==============

The RTL with ``fcr_ready`` went from synthesis through placement, the clock
tree (SRAM clock pins hung on their class gate's tree, clock wires priced on
M5), global and detailed routing, the ECO stage, the final report and the
GDS merge, in ``build/run3`` with 8 threads. The whole sign-off then ran on
its synthesised netlist, final DEF and GDS, with the testbench of that time
(twelve runs, one of them the pair-contention run, which then failed on
its latency limit).

2 Flow figures
==============

The flow's own figures after each stage are below (ps; the tree and global
route on estimated wires, later stages on extracted wires).

=============================  ==============  =======  ========  =========
Stage                          SS setup        SS hold  FF setup  FF hold
=============================  ==============  =======  ========  =========
Placed, ideal clocks           -25.1           -3.7     -         -
Tree, after repair             +14.5           +22.5    +227.8    +10.0
Global route, after repair     +28.3           +30.4    +246.9    +13.1
Routed, before ECO             +31.6           +29.6    +258.7    +11.8
After ECO, final               +31.7           +43.0    +258.6    +14.3
=============================  ==============  =======  ========  =========

Hold repair added 2,737 buffers at the tree and 2,726 in the ECO. The
design holds 82,944 placed instances after routing (``scripts/cell_report.py``
on the final DEF), 4.1% of them SLVT, at 56.8% utilisation. Global route
left one gcell edge one track over its adjusted capacity at the Rsp channel
mouth; detailed routing was started past that gate by hand.

3 Sign-off
==========

The sign-off's verdict was FAIL. The lines below are from its report.

::

  PASS  equiv, rtl, lvs, parasitics, corners, power, exceptions, constrained,
        clocks, sdc, drc, placement, size, design, grid
  FAIL  slack  hold/shift/SS: -0.13886 ns, u_cdc.snap_req -> u_cdc.u_sync_req.meta[1];
               222 of 28725 endpoints miss
               output_hold/shift/FF: -0.065268 ns, u_cdc.snap_data[26] -> scan_out[15]
  FAIL  electrical  port_buffers: 18 ports meet logic with no buffer or pad
               between: hclk, lclk, scan_out[0], scan_out[10], ...
  FAIL  routing  rules/Metal_Spacing/M4: 4 markers at the pin edges of the
               upper SRAM of each stacked pair (y = 112.416 um)
  FAIL  ir     drop/VDD: 3.2663 % (at most 2), 22.9 mV at u_dat.u_next.u_mem
               drop/VSS: 4.2457 % (at most 2), 29.7 mV at u_dat.u_next.u_mem
  FAIL  structure  unread_input: htrans[0]
  FAIL  crossings  9796 crossings with no [[crossing]] entry
  FAIL  bench, gatesim, coverage, mutants: run test=contention fails
  ERROR goals  no figure bench_pair_latency_cycles (the run printed another name)
  ERROR record runs/signoff.csv has no row

The figures below are from the same report.

==========================  =================
Figure                      r05 sign-off
==========================  =================
Setup slack, func, SS       +45.2 ps
Setup slack, func, FF       +274.1 ps
Hold slack, func, FF        +14.2 ps
Hold slack, func, SS        +44.0 ps
Hold slack, shift, SS       -138.9 ps
Setup slack, shift, SS      +7,189 ps
lclk arrival (mean), SS     246.5 ps
Port skew                   189.6 ps
Power (workload)            101.5 mW (SRAMs 79.5 mW)
IR drop                     4.25% (VSS), 3.27% (VDD)
Router markers              4
DRC (judged rules)          0
==========================  =================

4 Diagnosis and next steps
==========================

Functional timing is met at every corner. The misses fall in five groups.
Shift-mode hold fails because the flow repairs hold only with the func
constraints, so paths that become same-clock paths on sclk (crossings and
the scan outputs) were never repaired. The clock and scan ports reach logic
without a port buffer. The four router markers sit where the stacked SRAM
pairs meet. The IR drop peaks at the Dat next-pointer SRAM on the east end,
eight micrometres from a VDD bump, so the local grid over the SRAM row, not
the bump pattern, limits it. The other failures are of the configuration
and the bench: the crossings and the unread ``htrans[0]`` are now listed,
and the contention run prints its figures under the goals' names and leaves
its limits to those goals, so that the functional checks and the coverage
and mutant checks run again.
