=================================================================
r19: release 2.1, metal-only ECO of the register port at hresetn
=================================================================

1 Faults
========

Design review section 5 gives both cases. In case 21, hreadyout follows
the hresetn pin through gates, and release 2.0's constraints bounded every
path from hresetn at one hclk period, so the path to the bus was never
timed with the register port's budgets. In case 22, hresetn falling in the
first cycle of an ERROR response let the bus sample HREADY 1 with the
registered hresp still 1, a one-cycle ERROR.

Release 2.0 (``bfb88f6``, run r18) is the frozen base. Its ``rtl/``,
``tb/``, ``constraints/`` and layout scripts are unchanged, and the fixes
are ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/constraints.patch``.

2 Reproduction
==============

2.1 Case 22 on release 2.0's RTL
--------------------------------

``eco/tb.patch`` extends the hreset run with a bus kept through hresetn, a
response monitor at every hclk edge and 30 accesses cut by hresetn falling
at 0.3, 1.0, 1.7, 2.4 and 3.0 ns after an edge (both ERROR cycles, a held
write, counter reads and ERROR clears), each released 0.2 to 1.4 ns after
an edge. Applied to a copy of release 2.0's ``rtl/`` and run as the
sign-off runs the bench (Verilator, seed 1)::

  BENCH FAIL hreset: one-cycle ERROR response at 004

With ``+keep_going`` the run gave 26 distinct failures, all in the ten
ERROR cuts, among them::

  HREADY 1 and hresp 1 at 71538.386 ns with hresetn low, expected 1 and 0
  one-cycle ERROR: HRESP 1 with HREADY 1 at 71538.386 ns, no earlier edge of HRESP 1 and HREADY 0
  halfword write to CTRL cut in its first ERROR cycle, hresetn falling 0.3 ns after an edge and
    rising 0.2 ns after one ends with ERROR at the first edge after hresetn falls, expected OKAY

The held-write, counter-read and clear cuts pass on release 2.0, since
hresp is already 0 in their wait states. The other eleven runs with the
patch pass on release 2.0. With ``eco/rtl.patch`` all twelve runs pass.

2.2 Case 21 on release 2.0's layout
-----------------------------------

Release 2.0's routed layout was timed with the corrected constraints by the
sign-off's slack check (``make eco-base-slack``, run r19a, 7 minutes). It
failed one item::

  fail output_setup/func/SS: -0.056632 ns (at least 0), hresetn to hreadyout;
    1 of 641 endpoints miss, by 0.05663 ns in all

The path took 289.6 ps inside the block against 233 ps: the input buffer
(44.6 ps), the OAI gate of hreadyout placed 28 um away (35.5 ps), its
output buffer (46.1 ps) and five hold buffers (157 ps). A timing script of
OpenROAD's, run one corner a session outside the repository on the same
views, gave the same -56.6 ps and cell delays. hresp had no path from
hresetn before the change. The slacks of every path from hresetn, from the
sign-off's own tables of r19a and of the ECO's sign-off (r19e; r19 gave
the same), are given in the following table, in ps.

=============  =====  ======  ============  ============  ============  ============
Path           Mode   Corner  2.0 setup     2.0 hold      2.1 setup     2.1 hold
=============  =====  ======  ============  ============  ============  ============
to hreadyout   func   SS      -56.6         +214.6        +82.6         +112.5
to hreadyout   func   TT      +43.5         +141.7        +132.1        +71.8
to hreadyout   func   FF      +98.7         +100.1        +160.1        +49.0
to hresp       func   SS      no path       no path       +52.1         +144.4
to hresp       func   TT      no path       no path       +111.2        +93.1
to hresp       func   FF      no path       no path       +144.6        +64.1
to hreadyout   shift  SS      +5610.4       +214.6        +5749.6       +112.5
to hreadyout   shift  FF      +5765.7       +100.1        +5827.1       +49.0
to hresp       shift  SS      no path       no path       +5719.1       +144.4
to hresp       shift  FF      no path       no path       +5811.6       +64.1
to u_hrst_sync func   SS      +1622.2       excepted      +1603.2       excepted
to u_hrst_sync shift  SS      +7577.4       excepted      +7558.3       excepted
=============  =====  ======  ============  ============  ============  ============

The paths into u_hrst_sync are recovery checks under the bound of one
period, whose arrival includes the 1.5 ns input budget. The query for the
synchronizer's clear pins found u_hrst_sync.meta and u_hrst_sync.held
(RESETN) in both modes. With a misspelled instance name it stopped the SDC:
``hresetn reaches no pin of u_hrst_sync, so its reset exceptions would match
nothing``. lrst_n reaches only its own synchronizer's two clear pins.

The worst path from hresetn in release 2.1, func SS (r19e)::

  1.5000  1.6926 v input external delay
  0.0015  1.6941 v hresetn (in)
  0.0569  1.7509 v input472/Y (BUFx2_ASAP7_75t_R)
  0.0739  1.8249 v spare_band_34_ao32_1/Y (AO32x1_ASAP7_75t_R)
  0.0480  1.8729 v hold13865/Y (BUFx2_ASAP7_75t_R)
  0.0006  1.8735 v hresp (out)
          1.9256   data required time
          0.0521   slack (MET)

3 Patch
=======

The patched RTL was synthesised with the release's script and the
corrected constraints. ``make eco-patch`` found the three points of
``eco/points.txt`` on the port buffers, by query, and mapped their
expressions onto spares::

  point response: 6 buffers before hresp, the point at hold13865/A
  point response: load hold13865/A on net12927, literals held=net12927 reset=net472
  point ready_core: 6 buffers before hreadyout, the point at output1407/A
  point ready_core: load output1407/A on net1407, literals early=_020239_ ~early=_015645_ ~ready=_015657_
  point ready: 6 buffers before hreadyout, the point at hold13860/A
  point ready: load hold13860/A on net12922, literals held=net12922 reset=net472
    eco21_1 on a spare AO32x1_ASAP7_75t_R for point response: A1=net12927 A2=net472 A3=high B1=low B2=high
    eco21_2 on a spare AO32x1_ASAP7_75t_R for point ready_core: A1=_020239_ A2=high A3=high B1=_015657_ B2=high
    eco21_3 on a spare NAND2x1_ASAP7_75t_R for point ready: A=net12922 B=net472
  random words: 15659 registers and the outputs compared, 0 differ
  patterns of the sources: 15659 registers and the outputs compared, 0 differ
  PATCH PASS

net472 is hresetn after its input buffer, so each port still meets a
buffer. The AO32 tied high becomes an AND2 with B1 moved to the low tie,
and an OR2 of early_phase and the complement of slave_ready with its A
inputs held high. The OAI gate of hreadyout keeps its place with no load.
``eco-patch-bad`` turns the first AND2 of the resynthesised netlist into an
OR2, and the check ends PATCH FAIL without writing a patch.

4 Layout
========

``flow/metal_eco.tcl`` took for each gate the free spare of its master with
the least Manhattan wire to the cells it joins::

  eco21_1 candidate spare_band_34_ao32_1 ...
  eco21_2 candidate spare_band_23_ao32_1, 27.4 um of wire to 3 points
  eco21_3 candidate spare_band_34_nand2_1 ...

Group spare_band_34 lies at the west edge 2 um above the register port's
output buffers, and group spare_band_23 4 um from the OAI gate and the
slave_ready and early_phase flops. Eleven nets changed: the three moved
loads' old and new nets, hresetn's buffered net, two nets of the flops and
the tie nets of the two groups, and the OAI gate's output lost its wire and
is open. The frozen check counts these 12 nets as rerouted. In the
routing session every other net was a special net, and the router ended
with 0 violations on the first iteration that met them. The read-back found
no wiring fault.

.. image:: ../doc/eco_change.png
   :width: 400

*The change, 0 to 24 um east and 18 to 48 um north of the origin: the
eleven nets highlighted over the placed cells, the used spares boxed. The
west edge with the register port's pins is on the left.*

5 Frozen check and layers
=========================

A run of the frozen check with every layer listed (r19d) showed changes on
M1 to M5 and V1 to V4 only::

  layer/V3: 5 changes: eco21_ready_core (VIA34 new at 2.997 34.236), eco21_response
    (VIA34 new at 1.809 41.484), net12927 (VIA34 new at 2.601 43.788), net1407 (VIA34 gone
    from 2.997 34.14), net472 (VIA34 new at 1.917 43.932)
  layer/V4: 1 changes: net472 (VIA45 new at 3.9 37.596)

V4 and M5 change because the branch of net472 joins its own M5 wire. V5 and
M6 to M9 are frozen in the ECO's configuration, with ports, base layers,
clock tree, pins, pin order and outline.

6 Trials
========

r19b timed a first ECO whose spares drove hresp and hreadyout and joined
hresetn after the hold buffers of hreadyout with an inverter and a NAND2.
An ad hoc timing in a flow session with the corrected constraints read
-114.1 ps from hresetn to hreadyout at SS, because the release edge still
ran through the OAI gate and the hold buffers. With the OAI gate's load
moved to a spare AO32 that leaves hresetn out, the same timing read +164.2
ps.

r19c was that layout's sign-off level, stopped after 30 minutes. It failed
three items: the electrical check's port buffers (hreadyout, hresetn and
hresp met logic with no buffer), the views' model check, where the
corrected SDC's query found no synchronizer in the block's timing model,
and the clock report's cell report, which did not know the used spares.
The points now lie on the port buffers, the model check tells the SDC that
it reads a model, and the clock report takes the used-spare list.

r19d ran the frozen check with every layer, the electrical check and the
slack check on the final structure: electrical passed, and the block's
worst setup and hold stayed at release 2.0's +39.5 ps and +6.1 ps.

r19e was the ECO's whole sign-off level in the working tree (``make
signoff-eco`` after ``make eco`` at commit ``70b71eb``)::

  SIGNOFF PASS rxl_top_eco: 31 passed; not applicable: antenna, rebuilt, levels

with frozen, goals (cells added, removed, moved and resized 0, nets
rerouted 12), faults and record applied, and every project check of the
ECO's level passed. ``make record-eco`` then wrote the ECO's rows of
``signoff.csv`` from the same layout.

6.1 Release run
---------------

r19 was ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit ``dd3c185`` placed beside the locked limits, with an empty build
folder and a bare environment (``env -i PATH=... HOME= TERM=dumb
TMPDIR=/tmp``), at 8 layout threads and a sign-off at -j 6. It took 77
minutes, with a CI run beside it for the first 13. It rebuilt release 2.0,
whose final DEF has the same MD5 as r18's (``5dad5acd...``), built the ECO,
whose final DEF has the same MD5 as r19e's (``aae4970a...``), and signed
off both::

  PASS  signoff: SIGNOFF PASS rxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff: SIGNOFF PASS rxl_top_eco: 31 passed; not applicable: antenna, rebuilt, levels

All 25 lines of release 2.0's summary and all 26 of the ECO's passed.
The ECO's fault check planted ``tests/cases/eco_fix_removed.patch``::

  faults eco_fix_removed caught by bench:run/test=hreset: BENCH FAIL hreset: one-cycle ERROR response at 004

Its frozen figures were cells added, removed, resized and moved 0 and nets
rerouted 12, with V5 and M6 to M9 unchanged. The ECO's figures equal
release 2.0's: setup +39.5 ps at SS, hold +6.1 ps at FF, 103.247 mW,
12,388.5 um2, IR drop 1.54%, DRC 0, lines 99.85% and branches 98.52%.
Its mutant check drew from the patched copy and caught 30 of 30 over all
modules and 16 of 20 in control logic. ``runs/r19_signoff.txt`` holds the
summaries, the verdicts and the paths from hresetn.

7 Checks seen failing
=====================

Each check that the ECO adds was run once on a bad input, outside the
build, and failed as it must:

* ``scripts/def_splice.py`` with a net that is in neither DEF (``FAIL  net
  nosuchnet is not in both files``) and with a routed DEF whose net has no
  wires (``FAIL  net net12927 has no wires in ...``), exit 1 each.
* The read-back step on a spliced DEF with one M3 segment of
  eco21_ready_core removed: ``the spliced wiring has 14 faults``.
* The cell report with a used spare that the layout lacks: ``MISS  spare:
  used spare spare_band_99_ao32_1 is not in the layout``, and without the
  used-spare list the taken spares' inputs show as off their ties.
* The corrected SDC's query with a misspelled synchronizer name, in both
  modes (section 2.2), and ``eco-patch-bad`` (section 3).
* The ECO's planted fault: with the fix taken out of ``eco/rtl.patch`` the
  sign-off's faults check saw the bench fail (r19e and r19).

8 Not checked
=============

* The new tests cut single transfers at one phase of hclk against lclk and
  no closer than about 330 ps before an edge. No LOAD or plain write is cut
  on the kept bus, and no back-to-back transfer. A cut in the second ERROR
  cycle looks like a legal ERROR at the bus, and only the check of the edges
  with hresetn low catches it there. The return-to-service checks of IN0,
  of the next halfword write and of the clear were not seen to fail.
* Several older tests of ``tb/`` release hresetn up to 3.2 ns after an
  edge, beyond the new budget. They pass in zero-delay simulation and stay
  as the locked testbench has them.
* A release of hresetn late in the cycle is now outside the specification,
  and no timing covers it; the interface specification says so.
* The views' model check leaves hresetn out, so the timing model's arcs from
  hresetn to hreadyout and hresp are not compared with the block.
* The equivalence of the ECO's netlist to the patched RTL rests on the
  sign-off's equiv and rtl checks and the project's ``equiv-final``; the
  patch check is a simulation over 16 source patterns and random words.
* The SRAM paths and the power remain estimates on typical-only views.
