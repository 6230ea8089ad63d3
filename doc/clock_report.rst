=========================
rxl_top clock tree report
=========================

1 Clock tree
============

lclk enters at the south-centre pin and passes its port buffer and the lclk
clock mux into a trunk that feeds six regional gates: u_gate_ing (ingress),
u_gate_req (Req), u_gate_snp (Snp), u_gate_rsp (Rsp), u_gate_dat (Dat) and
u_gate_eg (egress). Each is an rxl_clk_gate holding one ICGx1 cell. The
enable flops, capture registers, fabric credit flops, synchronizers and the
lclk side of rxl_cdc hang on the ungated part of the trunk. hclk drives one
ungated tree. In shift mode both clock muxes pass sclk and the regional gates
are held open by scan_en.

Every SRAM clock pin hangs on its class gate's tree through a buffer of its
own. The tree step aims each pin ahead of the earliest register of its
region (plan, section 6.3). On extracted wires a pin can come out further ahead, where it sets
the lclk skew, so the timing ECO on the routed database takes the latest
lclk flop or SRAM clock pin as its reference. An SRAM clock pin more than
70 ps ahead of that pin, 10 ps inside the skew limit, takes the strongest of
the weaker buffers (BUFx12f, BUFx8, BUFx4) that brings it within 70 ps, or
the weakest of them if none does. A buffer that would make the pin later
than the reference is not used. The hold repair that follows sees the later
edge at the SRAM inputs.

2 Measurement
=============

``make clock-report`` runs ``flow/clock_report.tcl`` on the routed database
twice, once at SS and once at FF. Each run is a session of its own with only
that corner's libraries, because a session with both corners takes the
latest arrival over them at every pin. The parasitics are those extracted by
the final stage (``6_final.spef``). Where no SPEF lies beside the database,
the script extracts one with the kit's extraction rules and names it in the
report. Func mode is timed first with ``rxl_top_func.sdc``, and shift mode
after it with ``rxl_top_shift.sdc``. The target writes
``build/reports/clock_SS.txt``, ``clock_FF.txt`` and ``cells_final.txt``.

The pins of a region are found by walking the netlist from the clock port
through buffers and the clock mux, and from each gate's GCLK output.
Insertion is the late rise arrival at a flop or SRAM clock pin with the
SDC's derates, and skew is the latest less the earliest of these over the
region. The earliest early arrival is listed too, but is not judged.

The limits below are checked at both corners. The target also fails on a
missing gate, an unconnected enable, a region without flops, a flop or SRAM
that no clock walk reaches, a clock pin that is not a clock input, and a
clock net without parasitics.

================================================  ============  ===============================================
Limit                                             Value         Source
================================================  ============  ===============================================
lclk insertion at every flop and SRAM clock pin   350 ps max    Lumpsucker-RXL requirements
lclk skew over the same pins                      80 ps max     Lumpsucker-RXL requirements
lclk flops behind the six gates                   85% min       Lumpsucker-RXL requirements
Setup slack at each gate's ENA pin                0 ps min      Lumpsucker-RXL requirements
SLVT share of the standard cells                  25% max       Lumpsucker-RXL requirements
================================================  ============  ===============================================

The spread of the six gate clock pins is reported for information on an
INFO line. The plan sets no bound on it (plan, section 6.3), so it does not
fail the target. hclk and sclk have no limits of their own and are reported
only. Each limit can be tightened for a trial through ``CLOCK_MAX_INSERTION``, ``CLOCK_MAX_SKEW``,
``CLOCK_MIN_GATED_PCT``, ``CLOCK_MIN_ENABLE_SLACK`` and ``MAX_SLVT_PCT``.

``make clock-report-fault`` writes a copy of the routed database with the Req
gate's ENA pin left open (``tests/cases/clock_enable_open.tcl``) and passes
only when the report at SS fails on that pin.

3 Results
=========

The figures below come from ``make clock-report`` in run r20, the release
run of release 3.0 (commit ``6a75b9d``), on its routed database with its
``6_final.spef``. All 15 checks passed at both corners. The 82 spare
flip-flops have their clock pins tied and are no sinks of any tree, so the
report counts them apart.

3.1 Regions
-----------

The table gives the clock pins and the late insertion of each region in r20,
in ps.

=======================  ======  =====  ===============  ========  ===============  ========
Region                   Flops   SRAMs  SS               SS skew   FF               FF skew
=======================  ======  =====  ===============  ========  ===============  ========
lclk ungated             863     0      261.2 to 320.1   58.9      167.5 to 204.7   37.2
ingress                  799     0      293.4 to 301.5    8.1      181.5 to 187.7    6.3
Req                      3,034   4      267.0 to 327.7   60.7      167.9 to 210.2   42.3
Snp                      3,155   4      278.6 to 317.3   38.7      174.9 to 197.6   22.7
Rsp                      2,809   4      260.0 to 314.3   54.3      164.1 to 196.0   31.9
Dat                      1,721   5      269.6 to 318.9   49.2      170.5 to 201.9   31.4
egress                   2,624   0      281.6 to 300.2   18.6      176.8 to 188.3   11.5
lclk, all pins           15,005  17     260.0 to 327.7   67.7      164.1 to 210.2   46.1
hclk                     510     0      126.2 to 177.3   51.1       75.3 to 109.5   34.2
sclk, all pins (shift)   15,515  17     338.2 to 463.7   125.5     223.5 to 269.6   46.1
=======================  ======  =====  ===============  ========  ===============  ========

14,142 of the 15,005 lclk flops (94.2%) are behind the six gates. At SS the
earliest lclk pin is the clock pin of the Rsp class's bank 0 next-pointer
SRAM (section 3.2) and the latest is in the Req region, so the skew of
67.7 ps leaves 12.3 ps of the limit and lies within the ECO's 70 ps.

3.2 SRAM clock pins
-------------------

The final stage's own tree report of r20 lists each SRAM clock pin against
the first register of its region, at SS in func mode. The table gives the late arrival at each
pin and how far it leads the region's first register, in ps. A negative lead
is a pin clocked after that register.

==========================================  ======  =========  ======
SRAM                                        Region    Arrival    Lead
==========================================  ======  =========  ======
u_dat.g_bank[0].u_data.u_mem                Dat         274.6    14.3
u_dat.g_bank[1].u_data.u_mem                Dat         276.4    12.5
u_dat.g_bank[2].u_data.u_mem                Dat         272.7    16.3
u_dat.g_bank[3].u_data.u_mem                Dat         269.6    19.3
u_dat.u_next.u_mem                          Dat         277.9    11.0
u_req.g_bank[0].g_wide.u_payload.u_mem      Req         279.4   -12.4
u_req.g_bank[0].u_next.u_mem                Req         275.9    -8.9
u_req.g_bank[1].g_wide.u_payload.u_mem      Req         275.6    -8.7
u_req.g_bank[1].u_next.u_mem                Req         272.6    -5.6
u_rsp.g_bank[0].g_narrow.u_payload.u_mem    Rsp         282.3     7.9
u_rsp.g_bank[0].u_next.u_mem                Rsp         260.0    30.3
u_rsp.g_bank[1].g_narrow.u_payload.u_mem    Rsp         271.5    18.7
u_rsp.g_bank[1].u_next.u_mem                Rsp         272.3    18.0
u_snp.g_bank[0].g_wide.u_payload.u_mem      Snp         280.9    17.4
u_snp.g_bank[0].u_next.u_mem                Snp         285.7    12.6
u_snp.g_bank[1].g_wide.u_payload.u_mem      Snp         281.0    17.3
u_snp.g_bank[1].u_next.u_mem                Snp         278.6    19.7
==========================================  ======  =========  ======

In r20 the timing ECO gave weaker buffers to two Rsp SRAM clock pins, BUFx8
to bank 0's next-pointer SRAM and BUFx4 to bank 1's payload SRAM.

3.3 Gates
---------

The table gives the late arrival at each gate's clock pin and the setup
slack of its enable in r20, in ps.

==========  =============  ===============  =============  ===============
Gate        SS CLK         SS ENA slack     FF CLK         FF ENA slack
==========  =============  ===============  =============  ===============
u_gate_ing  152.1          606.6             97.9          831.5
u_gate_req  153.5          693.2            100.8          877.3
u_gate_snp  151.7          697.3             97.5          876.9
u_gate_rsp  118.9          668.2             74.9          853.0
u_gate_dat  122.0          612.8             78.0          832.1
u_gate_eg   122.5          604.5             78.5          827.2
Spread       34.5                            25.9
==========  =============  ===============  =============  ===============

3.4 Cells
---------

The final DEF of r20 holds 83,088 placed instances (83,071 standard cells
and 17 SRAMs), and 1,148 spare cells that the count leaves out. 2,195
standard cells are SLVT (2.6%), 5,699 LVT and 75,177 RVT. The cells, taps
and SRAMs cover 56.3% of the core.

4 Open points
=============

The gate clock pins spread over 34.5 ps at SS and 25.9 ps at FF in r20. The
plan sets no bound on the spread (plan, section 6.3).

The judged skew compares late arrivals only. With the early arrival at the
earliest pin, lclk spans 220.5 to 327.7 ps at SS (107.2 ps) and 140.4 to
210.2 ps at FF (69.8 ps) in r20. Setup and hold checks carry both derates
with reconvergence credit, so they are not counted a second time here.

In shift at SS the hclk tree's pins arrive from 412.6 to 463.7 ps in r20,
from 6.7 ps after the latest lclk tree pin (405.9 ps). The delay chain ahead
of the hclk mux sets this for hold across the two trees, and no limit
applies to it.

The flow's own tree reports take the latest arrival over every loaded corner
and mode. The clock tree stage and the timing ECO time both modes, so the
lclk figures of their reports in r20 (434.9 to 500.4 ps after the tree
step, 338.2 to 405.9 ps after the ECO) are sclk arrivals in shift. The
ECO's figures equal the shift row of the lclk tree at SS. The final stage's
report loads both corners in func mode and matches the SS column of
section 3.1, except that its rows for the gated regions leave the SRAM clock
pins out.

The sign-off of r20 passed its clocks group (13 of 13 items). Its
clock_latency_ns of 0.357 ns equals its mean sclk arrival in shift at SS
rather than an lclk figure. Its mean lclk arrival at SS is 281.3 ps, the
mean from which its port register check counts, inside the range above.
That check judges port registers and clock slew and gives no figure for a
region, an SRAM or a gate.
