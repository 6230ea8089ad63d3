===================================================
r12: hold buffers cut at their causes (release 1.1)
===================================================

1 What was run
==============

Release 1.0 (r11) carried 3,673 hold buffers in 86,317 placed instances.
r10 had sorted them by the end they serve (``r10_hold_buffers.rst``), and
three causes were left: lclk to hclk paths that only shift timed for hold,
inputs with a minimum delay of 0, and about 730 buffers on ends that met
hold without them. Each r12 run took r11's synthesised netlist through the
flow at 8 threads, with each change kept in the runs after it. The hold
buffers of each final layout were sorted by ``make hold-buffers``, and the
sign-off's slack check ran alone on each (``signoff run ... --only slack``),
with its size, placement and power checks on r12f and r12g.

=====  ==============================================================  =================
Run    Change                                                          Rerun from
=====  ==============================================================  =================
r12a   Shift makes the D pins of the chain flops false paths           tree
r12b   The tree stage of r11 replayed, hold repair keeping nothing in  tree, stage only
       hand at ends that meet the margin
r12c   Both, and the input capture registers clocked early, every      floorplan
       register within four cells of an input
r12d   The same, only registers whose hold misses and whose setup      floorplan
       keeps twice the early edge, 40 ps early
r12e   The same, 35 ps early, a cap on how far a group may overshoot,  floorplan
       groups that gain under 5 ps taken back
r12f   The same, setup must keep the early edge and 200 ps             tree
r12g   The same, a group may overshoot the aim by 5 ps, not 10         tree
=====  ==============================================================  =================

2 Shift timed D
===============

The scan flop's Liberty gives D a setup and a hold check with no ``when``
besides the two conditioned on SE. With scan_en at 1 by case analysis the
timer disables the conditioned arcs only. The report on r11's final layout
in shift at FF for the lclk register ``u_cdc.cfg_credits[0]``, loaded from
the hclk register ``u_cdc.load_credits[0]``, showed it::

  CLK -> D hold
    ^ -> ^ -4.13:-4.13
    ^ -> v 7.28:7.28
  CLK -> D hold
    Disabled by constant
    Condition: !SE*!SI
  ...
  hold14029/Y .. hold14034/Y  (six BUFx2 in the path)
       7.3  272.1   library hold time
      87.2   slack (MET)

Both regions run on sclk in shift, so every lclk to hclk path became a
same-clock hold path, and the repair padded them with 1,180 buffers in r11.
The shift constraints now select the chain flops by cell (``SDFH*``) and
make their D pins false paths, and the flow prints the count (``shift:
15555 D pins of 15555 chain flops are false paths``). The proof that this
exception is true is ``make shift-proof`` (plan, section 11). On r11's
routed netlist it proved 15,555 of 15,555 chain flops in 34 s, and the bad
copy with one SE tied low failed on that flop.

3 Padding by the repair
=======================

r11's tree stage was replayed (its database was identical to r11's, same
checksum) with a probe just before the hold repair. In the repair's own
session no SRAM input was under the margin in any scene, and only 22 scan
links at func FF, yet the repair then added 338 buffers on SRAM inputs.
One such input, ``u_snp.g_bank[1].g_wide.u_payload.u_mem/wd_in[125]``,
met hold with 12.8 ps at FF against the flow's margin and got a buffer all
the same. The router's hold repair keeps slack in hand at ends that meet
the margin narrowly unless it is told to keep none there
(``tools/README.rst``). With that setting the same stage put in 2,870 hold
buffers instead of 3,636, and no SRAM buffer was left.

4 Inputs
========

Input budgets count from the register nearest the mean arrival, at its
early arrival, while the capture register is checked at its late arrival.
Measured on r11 at FF, the input capture registers sat at the mean (median
offset +1.2 ps on lclk, -0.1 ps on hclk), so the hold they lacked came from
the early and late derates over the whole insertion, with no common path to
credit, not from a late tree. The derivation is in the plan, section 6.4.
The fix hangs such registers on buffers of their own from a higher net of
their branch (``flow/capture_clock.tcl``).

5 Results
=========

The first table gives the hold buffers of each final layout by the end
they serve, from ``make hold-buffers``.

==================  ======  ======  ======  ======  ======  ======  ======
Class               r11     r12a    r12c    r12d    r12e    r12f    r12g
==================  ======  ======  ======  ======  ======  ======  ======
SRAM inputs         338     377     5       0       0       0       0
Scan inputs         337     332     190     149     103     99      82
Synchroniser        65      61      53      44      50      50      56
Data                2,820   905     561     650     580     571     592
Output ports        97      104     156     125     127     126     126
Too wide            16      0       0       0       0       0       0
Total               3,673   1,779   965     968     860     846     856
Not needed          730     740     143     77      57      48      67
==================  ======  ======  ======  ======  ======  ======  ======

The second gives the sign-off's slack and the project's instance count.

==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          r11         r12a        r12c        r12d        r12e        r12f        r12g
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func, SS                 +37.3 ps    +55.0 ps    +39.5 ps    -           +27.2 ps    +52.1 ps    +36.8 ps
Hold, both modes, FF            +10.7 ps    +12.6 ps    +6.1 ps     -           +5.7 ps     +7.0 ps     +7.9 ps
Power                           102.9 mW    -           -           -           -           102.8 mW    102.8 mW
Cell area (um2)                 12,412      -           -           -           -           12,174      12,174
Placed instances                86,317      84,476      83,716      83,654      83,264      83,226      83,402
Capture groups moved            -           -           57          26          28          26          25
Earliest capture register, SS   -           -           -           -           -           -52.2 ps    -38.4 ps
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

r12d's slack check was stopped to make room for r12e. Its flow report read
setup at SS 41.3 ps before the ECO and 23.8 ps after it.

6 Worst paths
=============

The five worst setup paths at SS and hold paths at FF of r12a and r12c, from
``scripts/worst_paths.py`` on the slack check's reports.

r12a::

  setup func SS
       55.0  register u_req     lclk  27  u_req.tight -> u_req.credit_ok/D
       67.7  register u_req     lclk  28  u_req.rd_v -> u_req.tight/D
       68.8  port budget        lclk  13  lrx_data[130] -> u_ingress.cap_wait[3]/D
       73.8  register u_rsp     lclk  24  u_rsp.rd_entry[1] -> u_rsp.tight/D
       73.9  port budget        lclk  14  lrx_data[1] -> u_ingress.cap_wait[0]/D
  hold func FF
       12.6  scan               lclk   2  u_rsp.done[154] -> u_rsp.done[155]/SI
       13.6  crossing           hclk   3  u_cdc.u_sync_err.meta[9] -> u_cdc.u_sync_err.q[9]/D
       13.6  port budget        lclk   3  lrx_data[138] -> u_ingress.cap_data[138]/D
       13.9  port budget        hclk   3  hwdata[7] -> u_regs.reg_credits[17]/D
       14.0  port budget        hclk   4  hwdata[21] -> u_regs.reg_mask_snp[21]/D

r12c::

  setup func SS
       39.5  register u_snp     lclk  26  u_snp.rfv[0] -> u_snp.lq_word_live[13]/D
       43.7  register u_snp     lclk  24  u_snp.rfv[0] -> u_snp.lq_word_live[5]/D
       43.7  port budget        lclk  11  eg_req_ready -> u_req.room_ok/D
       43.8  register u_snp     lclk  26  u_snp.rd_entry[7] -> u_snp.credit_ok/D
       45.0  port budget        lclk  11  eg_snp_ready -> u_snp.room_ok/D
  hold func FF
        6.1  port budget        lclk   2  lrx_class[0] -> u_ingress.cap_class[0]/D
        7.0  register u_ingress lclk   3  u_ingress.cap_data[72] -> u_ingress.in_data[72]/D
        7.1  scan               lclk   2  u_req.rf_cam[1] -> u_req.lq_word[234]/SI
        7.4  scan               lclk   2  u_ingress.cap_data[7] -> u_cdc.cfg_qmap[93]/SI
        7.6  register u_ingress lclk   3  u_ingress.cap_data[150] -> u_ingress.in_data[150]/D

r12e::

  setup func SS
       27.2  port budget        lclk  13  lrx_data[1] -> u_ingress.cap_wait[1]/D
       28.8  port budget        lclk  13  lrx_data[130] -> u_ingress.cap_wait[2]/D
       32.5  port budget        lclk  14  lrx_data[1] -> u_ingress.cap_wait[0]/D
       52.2  port budget        lclk  12  lrx_data[130] -> u_ingress.cap_wait[3]/D
       62.6  register u_req     lclk  25  u_req.i2_q[2] -> u_req.q_elig[4]/D
  hold func FF
        5.7  scan               lclk   2  u_ingress.cap_data[191] -> u_ingress.cap_data[201]/SI
        7.0  scan               lclk   2  u_ingress.cap_data[7] -> u_cdc.cfg_qmap[93]/SI
        7.2  register u_ingress lclk   3  u_ingress.cap_data[155] -> u_ingress.in_data[155]/D
        7.6  register u_ingress lclk   3  u_ingress.cap_valid[0] -> u_ingress.in_chan[0]/D
        8.1  scan               lclk   2  u_ingress.cap_data[129] -> en_req_q/SI

r12e missed the job's setup target of +30 ps on the wait lookup of the
ingress (cap_wait), which is 13 stages behind lrx_data and which the
selection had moved early. Its setup estimate after the tree had kept more
than twice the early edge, but the routing and the ECO's port buffers took
the rest (the flow read 42.3 ps at SS before the ECO and 18.1 ps after
it). r12f asks for the early edge and 200 ps, which keeps the wait lookup
on the tree and moves 306 registers instead of 310.

r12g::

  setup func SS
       36.8  port budget        lclk  11  eg_req_ready -> u_req.room_ok/D
       45.6  port budget        lclk  13  lrx_data[130] -> u_ingress.cap_wait[2]/D
       54.3  register u_req     lclk  24  u_req.rd_entry[1] -> u_req.credit_ok/D
       55.8  port budget        lclk  13  lrx_data[0] -> u_ingress.cap_wait[0]/D
       59.2  port budget        lclk  12  lrx_data[130] -> u_ingress.cap_wait[3]/D
  hold func FF
        7.9  scan               lclk   2  u_req.rd_entry[6] -> u_req.lq_word[367]/SI
        8.2  scan               lclk   2  u_rsp.q_sv[0] -> u_rsp.q_hv[3]/SI
        8.2  scan               lclk   2  u_snp.cand[3] -> u_snp.free_map[223]/SI
        8.4  scan               lclk   2  u_req.i2_q[5] -> u_req.q_head[5]/SI
        8.5  scan               lclk   2  u_req.rd_v -> u_req.wb_cnt[2]/SI

r12f left the earliest capture registers 52.2 ps ahead of the lclk mean at
SS on the flow's own parasitics (project's reading, midway between early
and late arrivals as the sign-off measures), 3.3 ps inside the sign-off's
window of 55.5 ps. Routing had moved them up to 7 ps beyond the placed
estimate. r12g lets a group overshoot the aim by 5 ps instead of 10 and
reads 38.4 ps at worst, for 10 more hold buffers. Its setup at SS fell from
+52.1 to +36.8 ps on the egress ready path into room_ok, which no capture
register lies on; the two runs differ in the tree and repair from that
stage on. The power breakdown of r12g's sign-off (``make
power-breakdown`` on its files) against r11's:

===============  ==========  ==========
Class            r11 (mW)    r12g (mW)
===============  ==========  ==========
Clock network    6.017       6.158
Registers        12.653      12.644
Logic            4.794       4.635
of it hold       0.335       0.131
SRAMs            79.418      79.410
Total            102.882     102.847
===============  ==========  ==========

Register names drop their ``$_...`` suffixes here. In r12c the early capture
registers move hold onto the paths they launch (into ``in_data`` and onto
their scan links), and the repair that keeps nothing in hand leaves hold
nearer the flow's margin than before.

7 Not checked
=============

Only parts of the sign-off ran on the r12 runs: the slack check, with the
size, placement and power checks on r12f and r12g. Routing, DRC, LVS,
equivalence, IR drop, the clocks check and the bench ran first on the
release run r13 (``r13_release.rst``). The port register window was read by
the project's own script on the flow's parasitics, not by the sign-off's
clocks check, whose run on r12e was stopped unfinished. The hold classes come
from placement estimates with the buffers out. The shift proof ran on r11's
routed netlist, not on these runs. r12b replayed the tree stage alone and
was not taken further. r12d's slack check was stopped.
