======================================
r01 and r02: first synthesis and size
======================================

1 What was run
==============

The first synthesis of the whole RTL at the plan's QUEUES = 16 (r01), then
a hierarchical synthesis at QUEUES = 8 (r02), both at the slow corner with
the func constraints.

2 Result
========

r01 gave 108,015 cells and 19,497 registers, above the specification's
synthesis ceiling of 100,000 cells and twice the planned size, and missed
lclk by about 245 ps on paths from ``eg_*_ready`` (560 ps input delay)
through the acceptance logic into every done count.

r02 gave 73,903 cells and 14,313 registers. From the two runs, each queue
costs about 4,260 cells across the four classes, against the plan's 1,300.
Most of the excess is per-bit logic that ASAP7 needs for a register with a
synchronous reset and a load enable, one AO cell per bit.

3 Diagnosis and fix
===================

QUEUES was set to 8, the smallest value the requirements accept, since the
placed count adds scan, tree and hold buffers to the synthesised one. Data
registers qualified by a valid bit lost their reset and, where the stage
always advances, their enable. The egress acceptance is registered once
before it reaches the done counts and counters, so ``eg_*_ready`` drives
only the egress read pointer, and the I0 capture registers take the pins on
every edge instead of under ``lrx_valid``. The next synthesis (r03) gave
67,381 cells.

Even at QUEUES = 8 the block lands near 75,000 placed instances, so the
specification's planned size is corrected rather than the design padded or
cut.
