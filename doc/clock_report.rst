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
lclk side of rxl_cdc hang on the ungated part of the trunk. Every SRAM clock
pin hangs on its class gate's tree through a buffer of its own and is
clocked about 20 ps ahead of the region's first register. hclk drives one
ungated tree. In shift mode both clock muxes pass sclk and the regional gates
are held open by scan_en.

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
INFO line. The plan dropped its earlier 20 ps target (plan, section 6.3), so
the spread has no bound and does not fail the target. hclk and sclk have no
limits of their own and are reported only. Each limit can be
tightened for a trial through ``CLOCK_MAX_INSERTION``, ``CLOCK_MAX_SKEW``,
``CLOCK_MIN_GATED_PCT``, ``CLOCK_MIN_ENABLE_SLACK`` and ``MAX_SLVT_PCT``.

``make clock-report-fault`` writes a copy of the routed database with the Req
gate's ENA pin left open (``tests/cases/clock_enable_open.tcl``) and passes
only when the report at SS fails on that pin.

3 Results
=========

The figures below come from ``make clock-report`` on the routed database of
r09 (frozen RTL, commit ``acedd61``) with its ``6_final.spef``. Every check
passed at both corners.

3.1 Regions
-----------

The table gives the clock pins and the late insertion of each region, in ps.

=======================  ======  =====  ===============  ========  ===============  ========
Region                   Flops   SRAMs  SS                SS skew  FF                FF skew
=======================  ======  =====  ===============  ========  ===============  ========
lclk ungated             863     0      297.2 to 311.9   14.7      193.1 to 201.5   8.4
ingress                  799     0      300.0 to 315.1   15.1      185.8 to 197.1   11.3
Req                      3,014   4      263.0 to 322.8   59.8      165.1 to 206.7   41.5
Snp                      3,167   4      273.5 to 315.0   41.5      173.3 to 198.4   25.1
Rsp                      2,853   4      277.3 to 325.9   48.5      175.3 to 203.9   28.5
Dat                      1,769   5      270.7 to 319.9   49.2      167.0 to 198.9   31.9
egress                   2,624   0      298.5 to 311.9   13.4      185.3 to 196.2   10.8
lclk, all pins           15,089  17     263.0 to 325.9   62.8      165.1 to 206.7   41.5
hclk                     508     0      144.3 to 149.4   5.1       89.2 to 94.0     4.9
sclk, all pins (shift)   15,597  17     344.5 to 462.3   117.8     226.7 to 268.3   41.5
=======================  ======  =====  ===============  ========  ===============  ========

14,226 of the 15,089 lclk flops (94.3%) are behind the six gates. The
earliest pin of each region with SRAMs is an SRAM clock pin, which is
clocked early on purpose.

3.2 Gates
---------

The table gives the late arrival at each gate's clock pin and the setup
slack of its enable, in ps.

==========  =============  ===============  =============  ===============
Gate        SS CLK         SS ENA slack     FF CLK         FF ENA slack
==========  =============  ===============  =============  ===============
u_gate_ing  173.4          599.3            109.8          831.2
u_gate_req  156.3          395.2            103.0          744.6
u_gate_snp  148.7          645.4            96.5           849.0
u_gate_rsp  152.2          680.8            96.7           866.3
u_gate_dat  124.2          636.0            79.2           838.3
u_gate_eg   143.8          661.4            91.6           855.8
Spread      49.2                            30.6
==========  =============  ===============  =============  ===============

3.3 Cells
---------

The final DEF holds 92,173 placed instances (92,156 standard cells and 17
SRAMs). 2,257 standard cells are SLVT (2.4%), 5,200 LVT and 84,699 RVT. The
cells, taps and SRAMs cover 57.3% of the core.

An earlier run of the report, on the routed database of the RTL before the
header write buffers (commit ``5bd891b``), gave lclk 260.6 to 311.1 ps with
50.6 ps of skew at SS, 93.5% of lclk flops gated, a gate spread of 32.8 ps
and enable slacks of 497.9 ps or more.

4 Open points
=============

The gate clock pins spread over 49.2 ps at SS and 30.6 ps at FF, against the
earlier plan's 20 ps, which was dropped (``doc/plan.rst``, section 6.3).

The judged skew compares late arrivals only. With early derates on the
earliest pin, lclk spans 222.2 to 325.9 ps at SS in r09 (103.7 ps), which is what
the timer's own clock latency report prints. Setup and hold checks carry
both derates with reconvergence credit, so they are not counted a second
time here.

In shift at SS the hclk tree arrives 49.8 ps after the latest lclk tree pin
in r09.
The delay chain ahead of the hclk mux sets this for hold across the two
trees, and no limit applies to it.

The flow's own tree reports take the latest arrival over every loaded corner
and mode. The clock tree stage times both modes, so the lclk figures of its
report (426.6 to 478.3 ps) are sclk arrivals in shift. The final stage's
report loads both corners in func mode and matches the SS column above.

A sign-off run of the clocks group alone on the earlier layout passed. Its
clock_latency_ns of 0.364 ns is the mean sclk arrival in shift at SS rather
than an lclk figure, and its mean lclk arrival at SS is 274.3 ps, inside the
range above. That check judges port registers and clock slew and gives no
figure for a region, an SRAM or a gate.
