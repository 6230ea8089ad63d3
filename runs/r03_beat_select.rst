=====================================
r03 and r04: first trial placement
=====================================

1 What was run
==============

Synthesis, floorplan, SRAM row, pins, power grid, scan swap, global
placement with 16 chains stitched, resizing and detailed placement at
QUEUES = 8 (r03), then again after one RTL change (r04).

2 Result of r03
===============

r03 placed 75,331 instances at 55.6% utilisation and missed setup by
109.6 ps on 35 endpoints, all of the same path::

    u_dat.r1_beat$_SDFF_PP0_/QN            99.3   99.3
    rebuffer7309/Y   (INVx4)               36.9  136.2
    ...  16 load_slew buffers in series   ...
    _074968_/Y       (AO32x1)             139.0  991.3
    u_egress.g_fifo[3].entry[1051]/D             1153.7   slack -109.6

3 Diagnosis and fix
===================

One flop selects which pair of data banks forms a Dat beat, and its net
drives the select of 256 multiplexers whose outputs fan out again to the
five entries of the Dat egress FIFO. Repair built it as a chain of slew
buffers. The select is now copied once per 16 bits of the read data, so
that each copy drives 16 multiplexers.

4 Result of r04
===============

======================  ============  ============
Figure                  r03           r04
======================  ============  ============
Cells (synthesis)       67,381        67,207
Placed instances        75,331        75,175
WNS (ps)                -109.6        -48.4
TNS (ps)                -2,198.3      -93.6
Failing endpoints       36            3
Utilisation             55.6%         55.4%
SLVT share of cells     3.6%          3.2%
======================  ============  ============

The three remaining endpoints in r04 are ``scan_out[12]`` (-48.4 ps, the
chain's last flop far from its west-edge pin), ``u_rsp.owe[9]`` (-35.3 ps,
the credit-owed counter) and ``eg_req_data[7]`` (-9.9 ps). Placed WNS is
within the trial's bound of -55 ps. The clock tree, hold repair and routing
were not run in r03 or r04.
