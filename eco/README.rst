==========================
Functional ECO
==========================

A functional ECO changes a frozen base's routed database without a new
synthesis of the layout. ``rtl/`` and ``tb/`` then stay as the base built
them, so that ``make route`` still rebuilds the base, and the change is held
in this folder as patches that ``make eco-src`` applies to a copy in
``build/eco/src``. Release 2.0 carries no ECO: every fix up to it is in
``rtl/``, and this folder holds only this description. The steps and scripts
below are the block's ECO tools for the next change.

1 Files of an ECO
=================

An ECO adds the files below to this folder, and its own sign-off
configuration ``signoff/rxl_top_eco.toml``, which includes the same locked
limits, takes the patched RTL and the resynthesised netlist, and holds a
``[frozen]`` table against the base's routed DEF.

==================  ===========================================================
File                Content
==================  ===========================================================
``rtl.patch``       The RTL change.
``tb.patch``        The new tests, applied with the RTL change.
``design.json``     The design file of the patched copy, for the sign-off and
                    the project's checks.
``points.txt``      The rectification points: the base's routed net that
                    computes the old condition, and the new one.
==================  ===========================================================

2 Steps
=======

``make eco`` builds the base's layout and then runs the steps below. The ECO
stage moves no start cell and keeps the base's clock tree, pins and outline.

#. ``eco-src`` applies the patches to a copy, and fails if one does not
   apply.
#. ``eco-synth`` synthesises the patched RTL with the release's own
   synthesis script. The result is the netlist against which the ECO is
   proved.
#. ``eco-patch`` (``scripts/eco_patch.py``) finds, by exhaustive simulation
   over the registers and ports of ``points.txt``, the routed net that
   computes the old condition and the resynthesised netlist's net of the new
   one. It copies that net's fan-in cone down to nets that the routed netlist
   already has, and checks the patched routed netlist against the
   resynthesised one by simulation, register by register. ``eco-patch-bad``
   must see that check fail on a changed gate.
#. ``eco-layout`` (``flow/functional_eco.tcl``) adds the gates, moves the
   loads of the old net to the new one, removes the gates left without
   loads, places each new gate on fill sites next to the cells it connects
   to, and routes the changed nets.
#. ``eco-final`` runs the flow's final report and GDS merge on the ECO's
   variant and copies the views for the sign-off into ``build/rxl_top_eco``.

Release 2.0 has spare cells (``spare_*``, Lumpsucker-RXL specification,
section 12.7). A change that the spare gates can make is then made in the
metal layers alone: the ECO stage reconnects spare inputs in place of
adding gates, and the frozen check's base layers can include every cell
layer.

3 Earlier releases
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
=======  ========  ===========================================================

Release 1.2's ECO (the command channel fix of design review case 6) is
recorded in ``runs/r14_eco.rst``. Its fix and tests are now in ``rtl/`` and
``tb/``.
