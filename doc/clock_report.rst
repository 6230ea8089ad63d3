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

The figures below come from ``make clock-report`` in run r18, the release
run of release 2.0 (commit ``bfb88f6``), on its routed database with its
``6_final.spef``. r17 gave the same figures on the same layout. Every check
passed at both corners. The 82 spare flip-flops have their clock pins tied
and are no sinks of any tree, so the report counts them apart.

3.1 Regions
-----------

The table gives the clock pins and the late insertion of each region, in ps.

=======================  ======  =====  ===============  ========  ===============  ========
Region                   Flops   SRAMs  SS                SS skew  FF                FF skew
=======================  ======  =====  ===============  ========  ===============  ========
lclk ungated             863     0      280.0 to 332.9   52.8      179.2 to 215.5   36.3
ingress                  799     0      298.5 to 316.0   17.6      187.8 to 199.6   11.8
Req                      3,034   4      280.6 to 326.5   46.0      177.6 to 207.2   29.6
Snp                      3,187   4      278.1 to 316.1   38.0      178.7 to 201.9   23.3
Rsp                      2,873   4      255.5 to 323.8   68.2      162.3 to 203.5   41.1
Dat                      1,769   5      280.4 to 331.2   50.8      175.6 to 211.9   36.3
egress                   2,624   0      293.5 to 311.4   17.9      184.2 to 196.7   12.5
lclk, all pins           15,149  17     255.5 to 332.9   77.3      162.3 to 215.5   53.2
hclk                     510     0      148.7 to 207.5   58.8      87.5 to 129.1    41.6
sclk, all pins (shift)   15,659  17     343.2 to 492.1   148.9     229.7 to 282.9   53.2
=======================  ======  =====  ===============  ========  ===============  ========

14,286 of the 15,149 lclk flops (94.3%) are behind the six gates. The
earliest lclk pin is the clock pin of the Rsp class's bank 1 payload SRAM,
which is clocked early on purpose and, at 77.3 ps, leaves 2.7 ps of the
skew limit (``runs/r17_base_layout.rst``). The ungated part's late end is
the configuration registers of rxl_cdc and the input capture registers on
the west side of the band.

3.2 Gates
---------

The table gives the late arrival at each gate's clock pin and the setup
slack of its enable, in ps.

==========  =============  ===============  =============  ===============
Gate        SS CLK         SS ENA slack     FF CLK         FF ENA slack
==========  =============  ===============  =============  ===============
u_gate_ing  179.6          719.0            117.7          888.5
u_gate_req  157.2          606.0            104.3          834.5
u_gate_snp  149.8          668.2            97.1           858.1
u_gate_rsp  122.5          624.8            79.6           833.6
u_gate_dat  121.8          597.5            78.9           820.7
u_gate_eg   123.7          578.7            81.0           809.0
Spread      57.8                            38.8
==========  =============  ===============  =============  ===============

3.3 Cells
---------

The final DEF holds 84,038 placed instances (84,021 standard cells and 17
SRAMs), and 1,148 spare cells that the count leaves out. 3,524 standard
cells are SLVT (4.2%), 5,176 LVT and 75,321 RVT. The cells, taps and SRAMs
cover 56.4% of the core.

Earlier runs of the report gave lclk 263.0 to 325.9 ps with 62.8 ps of skew
at SS on the frozen RTL (r09, commit ``acedd61``), and 272.8 to 331.5 ps
with 58.8 ps in release 1.1 (r13).

4 Open points
=============

The gate clock pins spread over 57.8 ps at SS and 38.8 ps at FF, against the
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
