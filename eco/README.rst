==========================
Release 1.2 ECO
==========================

Release 1.2 is release 1.1's routed database with one functional change,
made as an ECO. ``rtl/`` and ``tb/`` stay as release 1.1 built them, so
that ``make route`` still rebuilds release 1.1. This folder holds the
change, which ``make eco-src`` applies to a copy in ``build/eco/src``.

1 Files
=======

The files are listed in the order in which the ECO uses them.

==================  ===========================================================
File                Content
==================  ===========================================================
``rtl.patch``       The command channel counts as busy from the data phase of
                    a LOAD write with bit 0 set (``rxl_cdc.sv``).
``tb.patch``        Pipelined pairs on the command channel and minimum-width
                    lrst_n pulses, run inside the ``regs`` and ``lreset`` runs.
``design.json``     The design file of the patched copy, for the sign-off and
                    the project's checks.
``points.txt``      The rectification point: the net of release 1.1 that
                    computes the old busy-or-reset condition, and the new one.
==================  ===========================================================

2 Steps
=======

``make eco`` builds release 1.1's layout and then runs the steps below. The
ECO stage moves no start cell and keeps release 1.1's clock tree, pins and
outline.

#. ``eco-src`` applies both patches to a copy, and fails if one does not
   apply.
#. ``eco-synth`` synthesises the patched RTL with release 1.1's synthesis
   script. The result is the netlist against which the ECO is proved.
#. ``eco-patch`` (``scripts/eco_patch.py``) finds, by exhaustive simulation
   over the registers and ports of ``points.txt``, the routed net that
   computes the old condition and the resynthesised netlist's net of the
   new one. It copies that net's fan-in cone down to nets that the routed
   netlist already has, and checks the patched routed netlist against the
   resynthesised one by simulation, register by register.
#. ``eco-layout`` (``flow/functional_eco.tcl``) adds the gates, moves the
   loads of the old net to the new one, removes the gates left without
   loads, places each new gate on fill sites next to the cells it connects
   to, and routes the changed nets.
#. ``eco-final`` runs the flow's final report and GDS merge on the ECO's
   variant and copies the views for the sign-off into ``build/rxl_top_eco``.

The ECO is signed off by ``signoff/rxl_top_eco.toml``, whose frozen check
compares it with release 1.1's routed DEF.

3 Tests
=======

The tests of ``tb.patch`` run on the patched RTL with ``+test=regs`` and
``+test=lreset``, or alone as ``load_clear``, ``cmd_pairs``,
``cmd_pairs_lreset`` and ``reset_width``. The sign-off takes at most 12
bench runs, so they are not listed as runs of their own.

==================  ===========================================================
Test                Checks
==================  ===========================================================
load_clear          LOAD, then a clear of all ones in the next address phase.
                    The LOAD applies, the clear ends with ERROR and ERROR is
                    unchanged.
cmd_pairs           LOAD then LOAD, clear then LOAD, clear then clear, LOAD
                    then a counter read, LOAD then a zero write to ERROR.
cmd_pairs_lreset    The first five pairs with lrst_n alone pulled low 1, 2, 4,
                    7 or 10 hclk edges into the pair.
reset_width         lrst_n pulses of the minimum width (three hclk periods)
                    across a counter read and across a LOAD.
==================  ===========================================================

The configuration in lclk is observed at the ports only: four waits tell
the configurations apart, and the partner's link credits show LINK_CREDITS
and CTRL.enable.
