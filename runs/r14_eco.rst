=======================================================
r14: release 1.2, functional ECO of the command channel
=======================================================

1 Fault
=======

A LOAD write whose data phase meets the address phase of a non-zero ERROR
write is lost, and both writes end OKAY (design review, case 6). In the
LOAD's data phase cmd_arm, cmd_req and the synchronized acknowledge are
still low, so cmd_idle is 1 and load_busy is 0, and the ERROR write is
accepted into the clear path. Its data phase then starts a clear, which
rewrites the load data while the command is armed, and lclk applies a
clear. No cfg register is written.

2 Reproduction on the release 1.1 RTL
=====================================

The ECO's testbench patch was applied to a copy of the frozen RTL and run
through the sign-off's bench (Verilator) with the new tests and the two
runs that hold them. Five of six runs failed, each at its first failing
pair; ``reset_width`` passed, since the fix does not touch the resets::

  BENCH FAIL load_clear: LOAD then ERROR clear, enable set by the load; access 2 of the pair ends OKAY;
    ERROR reads 00000000, expected 0480; partner holds 0 0 0 0 link credits, expected 40 32 24 16
  BENCH FAIL cmd_pairs: LOAD then LOAD, enable set by the load; access 2 of the pair ends OKAY
  BENCH FAIL cmd_pairs_lreset: LOAD then ERROR clear, traffic before it, lrst_n 10 hclk edges in;
    access 2 of the pair ends OKAY
  BENCH FAIL regs: (as load_clear)
  BENCH FAIL lreset: (as cmd_pairs_lreset)

On the patched RTL all twelve runs of the bench passed (17 of 17 items),
and the four new tests run alone passed (9 of 9).

The test of the minimum lrst_n width was swept before it was fixed at three
hclk periods. Over 1,208 runs with the pulse at every hclk phase, pulses up
to 9.95 ns failed (a pending LOAD applied after the reset instead of the
automatic load) and none from 9.98 ns. The final test fails at 9.995 ns and
passes at 10.002 ns. A counter read alone needs the pulse to reach hclk at
all: at 2.0 ns it ended OKAY with a count of 0 where 11 messages had been
stored, and at 2.3 ns it ended correctly. These sweeps ran on a copy of the
bench that looked inside the design and is not kept.

3 Patch
=======

``eco/rtl.patch`` adds load_start to load_busy in ``rxl_cdc.sv``. The
patched RTL was synthesised with release 1.1's script. ``make eco-patch``
then found, by exhaustive simulation over the 18 register and port bits of
``eco/points.txt`` (262,144 patterns)::

  point busy_or_reset: routed nets of the old function ['_045435_'], of its complement []
  point busy_or_reset: new nets of the new function [], of its complement ['_046013_']
  new cells 4
    eco12_3 INVx1_ASAP7_75t_R -> eco12_3_y from _017983_
    eco12_2 OR3x1_ASAP7_75t_SL -> eco12_2_y from _017785_ eco12_3_y _037888_
    eco12_1 NOR2x1_ASAP7_75t_R -> eco12_1_y from _011640_ eco12_2_y
    eco12_4 INVx1_ASAP7_75t_R -> eco12_4_y from eco12_1_y
  random words: 15597 registers and the outputs compared, 0 differ
  patterns of the sources: 15597 registers and the outputs compared, 0 differ
  PATCH PASS

The resynthesised netlist holds the new condition only as its complement,
so the fourth gate inverts it. _037888_ is release 1.1's load_start, and
_017983_ its cmd_idle. The two loads of _045435_ moved to eco12_4_y, and
its driver, the NAND gate _104377_, was left without loads and removed.

4 Layout
========

``flow/functional_eco.tcl`` placed each gate on the fill sites nearest the
middle of the cells it connects to, 0.1 to 0.4 um away, and removed the
four fill and decap cells under them. The leftover sites took new fill.
Eight nets lost their wires and were routed again, and the detailed route
ended with 0 violations. No start cell moved.

The sign-off's frozen check of the ECO against release 1.1's routed DEF
gave::

  figures: cells_added=4 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=11

Ports, placement (with _104377_ excepted), clock tree, pins, pin order and
outline are unchanged. A first run with every layer frozen showed changes
on M1 to M5 and V1 to V4: the eight nets and three neighbours the router
moved, and one V4 via of eco12_2_y on M5. V5 and M6 to M9 are unchanged, so
those layers are frozen.

Timing through the new gates, in the ECO stage's own session on its own
extraction (slow and fast libraries together)::

  setup  hwdata[0] -> u_regs.hresp          +1236.9 ps (through eco12_2, eco12_1, eco12_4)
  setup  u_cdc.cmd_arm -> u_regs.hresp      +2653.0 ps (through all four)
  hold   hwdata[0] -> u_regs.state[1]       +86.8 ps
  hold   u_cdc.u_sync_ack.q[0] -> state[1]  +121.4 ps

The stage's worst slacks equal release 1.1's, so nothing was repaired::

  5_4_eco (1.1)          slow setup +21.9  slow hold +23.1  fast hold +7.3  shift hold +7.3 ps
  5_5_functional_eco     slow setup +21.9  slow hold +23.1  fast hold +7.3  shift hold +7.3 ps
