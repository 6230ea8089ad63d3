=======================================================
r13: clean-checkout sign-off of release 1.1
=======================================================

1 Record of the figures
=======================

The shift constraints of release 1.1 make the D pins of the chain flops
false paths, which moves the sign-off's endpoint and exception figures far
beyond the record's 2%, and the hold recovery moves the layout's. The first
release trial (r13a, section 2) failed its record check on three of them::

  excepted_endpoints 15803 vs 612, exceptions 20 vs 19, timed_endpoints 50628 vs 65819

``make record`` had renewed only the size, placement, slack and power
figures, so it now runs the routing, constrained and exceptions checks as
well. It ran on a build of commit ``48473f3`` at 8 layout threads (``make
route`` then ``make record``, 25 minutes for the record), which wrote these
figures to ``signoff.csv``, against r12g's:

==========================  ==========  ==========
Figure                      r12g        48473f3
==========================  ==========  ==========
cell_area_um2               12,173.8    12,209.5
excepted_endpoints          612         15,803
exceptions                  19          20
hold_slack_ns               0.0079      0.006881
power_mw                    102.847     102.822
setup_slack_ns              0.036828    0.037581
timed_endpoints             65,819      50,628
wire_length_um              762,170     758,580
==========================  ==========  ==========

The other figures did not move. The bench figures come from r11's whole
run, since the RTL and the bench are unchanged.
