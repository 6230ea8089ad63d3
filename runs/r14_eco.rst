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

5 Method
========

The ECO copies logic of the resynthesised netlist, as the release's flow
has no tool that computes a functional patch. The six registers whose next
state the fix changes (u_regs.state[2:0], phase_okay, hreadyout and hresp)
have fan-in cones of 82 gates over 58 register and port bits in the
resynthesised netlist. Copied whole, they would have added up to 82 cells
against the goal of 10, and nothing in them can be matched to the routed
netlist with certainty by random simulation: the changed outputs differ only
when about 40 address, control and handshake bits take one value each,
which random words never reach. The point file therefore names the changed
condition instead, with its sources by register name, and the cone that is
copied is that condition's. Exhaustive simulation over its 18 source bits
matches every net in it exactly.

The routed netlist had the old condition as one net (_045435_, 2 loads)
and load_start as another (_037888_), so the patch is 4 cells. The
simulation check of the patched netlist covers every register and output on
random words and on all patterns of the sources with the rest random. The
proof is the sign-off's equiv check against the resynthesised netlist and
the project's equiv-final check against the patched RTL.

Seen failing: ``eco-patch-bad`` turns the last AND2 of the resynthesised
netlist into an OR2, and the check reports u_req.lq_word_live[12] and ends
PATCH FAIL without writing a patch. The ECO stage's own check that no start
cell moved failed on its first run, because the fill step had given new
fill cells the names of removed ones (FILLER_63_154 as a DECAPx1 where a
DECAPx2 stood). New fill now takes the prefix ``ECO_FILL_``.

6 Trial run
===========

r14a ran the ECO's whole sign-off and its project checks in the working
tree, on a layout built with the flow files of commit ``328f5ed`` (``make eco``
after release 1.1's ``make route``)::

  SIGNOFF PASS rxl_top_eco: 31 passed; not applicable: antenna, rebuilt, levels

Its faults check planted ``tests/cases/eco_fix_removed.patch`` and the
bench failed, as it must. Every project check of the ECO passed.
``make record-eco`` ran beside it on the same layout and wrote the ECO's
rows of ``signoff.csv`` two seconds before r14a's record check read them,
so that check compared the ECO with its own new rows and passed 26 of 26.
The rows were committed with ``b85d200``.

8 Not checked
=============

* The ECO's tests ran at one hclk phase (seed 1) and at fixed cut points.
  With CTRL.enable set by the LOAD, no traffic runs before the pair, so the
  counter read there only checks a count of 0. In rounds with traffic
  beforehand, set B's LINK_CREDITS are checked only through the partner
  never holding more than the advertised credits.
* Where lrst_n meets a pair, several responses are accepted, since the
  outcome depends on when the reset reaches hclk, and mainly the final
  state is checked.
* The LOAD then LOAD check assumes that busy starts at the LOAD's data
  phase. On release 1.1's RTL the second LOAD merges with the first, and
  only its response differs.
* The counter-read part of ``reset_width`` does not fail just below 10 ns;
  only its LOAD part does. The bench's own monitor rejects lrst_n pulses
  shorter than one lclk period, so shorter glitches are not tested. The
  test reaches the worst clock phase through the simulator's clock rounding,
  and its pulse is 10.002 ns.
* The hresetn width rests on reading the RTL and the cell library, not on a
  test.
* The width sweeps and the trace of the stale LOAD ran on a copy of the
  bench that looked inside the design, which is not kept.
* The patch check is a simulation. The proofs are the sign-off's equiv
  (ECO netlist against the resynthesised one) and ``equiv-final`` (against
  the patched RTL, with scan held off).
* The same five mutants survive on the patched RTL as on release 1.1's.
  No mutant was drawn on the changed line; the sign-off's fault check
  takes the fix out instead.
* SRAM paths and power remain estimates on typical-only views.

7 Release runs
==============

Both release runs were ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone placed beside the locked limits, with an empty build folder and
a bare environment (``env -i PATH=... HOME=<empty folder> TERM=dumb
TMPDIR=/tmp``), at 8 layout threads and a sign-off at -j 6. Each rebuilt
release 1.1, signed it off with its project checks, built the ECO on it and
signed that off with the ECO's project checks.

r14b, commit ``cae009d``, 86 minutes with a CI run beside it for the first
18. Release 1.1 ended ``SIGNOFF PASS rxl_top: 29 passed`` and the ECO
``SIGNOFF PASS rxl_top_eco: 31 passed``, with frozen, faults and record
applied. Every project check of both levels passed but two at the ECO's
level::

  FAIL  eco-patch (12 s)
  FAIL  eco-patch-bad (13 s)
  point busy_or_reset: routed nets of the old function [], of its complement []
  FAIL  no routed net computes the old function of busy_or_reset

At the ECO's level the flow's variant is the ECO's, and the check read the
ECO's own routed netlist, in which the old condition is gone. Commit
``32b3ead`` gives the check release 1.1's netlist in every variant, and
both checks then passed on the ECO's variant in the working tree.

r14, commit ``32b3ead``, 92 minutes alone on the machine, is release
1.2. Release 1.1 ended ``SIGNOFF PASS rxl_top: 29 passed`` (frozen,
antenna, rebuilt, levels and faults not applicable) and the ECO ``SIGNOFF
PASS rxl_top_eco: 31 passed`` (antenna, rebuilt and levels not
applicable), with lock, frozen, goals, faults and record passed. Every
project check of both levels passed, eco-patch and eco-patch-bad included,
and ``make signoff`` exited 0. Every sign-off figure of both levels equals
r14b's. The ECO's figures of the frozen check::

  cells_added=4 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=11

The fault check planted ``tests/cases/eco_fix_removed.patch``, and the
bench failed on it::

  eco_fix_removed pass caught by bench:run/test=lreset: BENCH FAIL lreset: LOAD then ERROR clear,
    traffic before it, lrst_n 10 hclk edges in; access 2 of the pair ends OKAY

The verdicts and the project checks' summaries are in ``r14_signoff.txt``.
r14's routed DEF of release 1.1 has the MD5 sum of r13's (75ad0fc0...),
and its ECO's DEF that of r14a's (eac9e060...).

Timing and size before and after the ECO, from r14's two sign-offs (SS
setup, FF hold, in ps unless given)::

  figure                        release 1.1    release 1.2 ECO
  setup func SS                 +37.6          +37.6
  setup func FF                 +281.6         +281.6
  hold func FF                  +6.9           +6.9
  hold func SS                  +22.5          +22.5
  setup shift SS                +7084.8        +7085.0
  hold shift FF                 +6.9           +6.9
  port skew                     67.9           67.9
  power_mw                      102.8223       102.8224
  cell_area_um2                 12,209.54      12,209.71
  placed cells                  83,563         83,566
  wire length (um)              758,580.5      758,597.1
  vias                          898,647        898,673

No worst path of either sign-off passes through the new gates; the worst
setup path is still the header buffers' refill logic (u_snp.rfv[0] to
u_snp.lq_word_live[0], +37.6 ps) and the worst hold path a scan link
(u_snp.i2_q[5] to u_snp.i2_q[3]/SI, +6.9 ps). The paths through the change
are those of section 4.
