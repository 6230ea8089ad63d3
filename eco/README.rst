==========================
Metal-only ECO
==========================

Release 2.1 is a metal-only ECO of release 2.0's routed database. It fixed
the register port at hresetn (design review, section 5) on the spare cells
that release 2.0 carries, and kept every cell, fill included, in its place.
The change was held in this folder as patches that ``make eco-src`` applied
to a copy in ``build/eco/src``. Release 3.0 has them in ``rtl/``, ``tb/``
and ``constraints/`` and is a new layout, so the build and CI no longer run
the ECO. Its patches, scripts (``scripts/eco_patch.py``,
``scripts/def_splice.py``, ``flow/metal_eco*.tcl``, ``flow/eco_picture.tcl``,
``tools/eco.mk`` and ``tools/eco_hooks.tcl``) and sign-off configuration
(``signoff/rxl_top_eco.toml``) stay in the tree and run at commit
``dd3c185``, where ``make eco`` and ``make signoff`` build and sign off
release 2.1 (run r19).

1 Files
=======

The ECO's files are listed in the following table. Its sign-off
configuration is ``signoff/rxl_top_eco.toml``, which includes the same
locked limits, takes the patched RTL, the resynthesised netlist and the
corrected constraints, and holds a ``[frozen]`` table against release 2.0's
routed DEF.

=====================  ========================================================
File                   Content
=====================  ========================================================
``rtl.patch``          hresp held low while hresetn is low (case 22).
``tb.patch``           A bus kept through hresetn, the AHB-Lite response
                       monitor and accesses cut by hresetn, in the hreset run.
``constraints.patch``  hresetn timed as a register port input, with the bound
                       and hold exception only into its synchronizer (case 21).
``design.json``        The design file of the patched copy, for the sign-off
                       and the project's checks.
``points.txt``         The rectification points and the timing restructure of
                       hreadyout.
=====================  ========================================================

2 Steps
=======

At commit ``dd3c185``, ``make eco`` builds release 2.0's layout and then
runs the steps below.

#. ``eco-src`` applies the patches to a copy, and fails if one does not
   apply.
#. ``eco-synth`` synthesises the patched RTL with the release's own
   synthesis script and the corrected constraints. The result is the
   netlist against which the ECO is proved.
#. ``eco-patch`` (``scripts/eco_patch.py``) finds each point of
   ``points.txt`` in release 2.0's routed netlist by exhaustive simulation
   over the point's sources. Each point of this ECO lies on the buffers of
   an output port, found by query, and keeps the net it lies on as
   ``held``. Its expression is mapped onto spare masters and their tie
   levels by truth table, over held, nets of the old cone and hresetn's
   buffered net, with the fewest inputs taken off their ties. A point given
   by its old and new functions alone copies the new function's cone from
   the resynthesised netlist instead. It then simulates the patched routed
   netlist against the resynthesised one, register by register and output
   by output. ``eco-patch-bad`` must see that check fail on a changed gate.
#. ``eco-layout`` runs three steps on release 2.0's routed database.
   ``flow/metal_eco.tcl`` takes for each gate the free spare of its master
   with the least Manhattan wire to the cells and ports it joins, moves its
   inputs off the tie nets, connects it, moves the loads, and checks that no
   cell was added, removed, moved or resized. ``flow/metal_eco_route.tcl``
   reads the patched DEF in a session of its own, turns every other net
   into a special net with its shapes as special wires, and routes the
   changed nets on M2 to M4. ``scripts/def_splice.py`` puts their wires into
   the patched DEF, and ``flow/metal_eco_load.tcl`` reads it back and checks
   the wiring.
#. ``eco-final`` runs the flow's final report and GDS merge on the ECO's
   variant and copies the views and the list of used spares into
   ``build/rxl_top_eco``.

There, ``make signoff`` signs off release 2.0 and then the ECO, each with
the sign-off command and the project's checks. The ECO's hand-off views
come from its own database and constraints.

3 Release 2.1
=============

The ECO uses three spares of the band below the SRAM row, chosen by the
layout step as the nearest free spare of each master.

======================  ===========  =========================================
Spare                   Function     Connections
======================  ===========  =========================================
spare_band_34_ao32_1    AND2         hresetn after its input buffer and the
                                     registered response after five of its
                                     hold buffers, driving the last one. A3
                                     and B2 stay high, B1 moves to low.
spare_band_23_ao32_1    OR2          early_phase and the complement of
                                     slave_ready, driving the output buffer
                                     of hreadyout in place of its OAI gate
spare_band_34_nand2_1   NAND2        hresetn after its input buffer and the
                                     fifth hold buffer of hreadyout, driving
                                     the last one
======================  ===========  =========================================

Each port keeps its buffer, and hresetn reaches each of them through one
spare. The OAI gate of hreadyout keeps its place with no load. The changed
nets are routed on M2 to M4 with pin access on M1, and the branch of the
buffered hresetn net joins its own M5 wire, so M1 to M5 and V1 to V4 change
and the layers from V5 up are unchanged (``runs/r19_eco.rst``).

4 Earlier releases
==================

Releases are named by commit. Each rebuilds from a clean clone of its
commit, placed beside the locked limits, with ``make signoff``.

=======  ========  ===========================================================
Release  Commit    What ``make signoff`` builds there
=======  ========  ===========================================================
1.0      0cbe1f4   release 1.0's layout and its sign-off (run r11)
1.1      5bb9b44   release 1.1's layout and its sign-off (run r13)
1.2      32b3ead   release 1.1's layout, then the release 1.2 ECO on it from
                   that commit's ``eco/`` patches, and both sign-offs (run r14)
2.0      bfb88f6   release 2.0's layout with spare cells and its sign-off
                   (run r18)
2.1      dd3c185   release 2.0's layout, then the release 2.1 ECO on it from
                   that commit's ``eco/`` patches, and both sign-offs (run r19)
=======  ========  ===========================================================

Release 1.2's ECO added gates and was recorded in ``runs/r14_eco.rst``. Its
fix and tests went into ``rtl/`` and ``tb/`` with release 2.0. Release
2.1's went into ``rtl/``, ``tb/`` and ``constraints/`` with release 3.0.
