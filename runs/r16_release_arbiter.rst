=====================================================
r16: the release arbiter's late record at placement
=====================================================

1 What was run
==============

The release arbiter change of review case 7 (Lumpsucker-RXL specification,
sections 2.4 and 2.5) sits on the block's known timing risk, the grant
across the heads of a class in one cycle. Each version was synthesised and
placed (``make place``, 4 layout threads) before its RTL was committed, and
the grant path's endpoints were timed at SS in func mode with placement
parasitics. The base is release 1.2's RTL (``ba44ba9``) placed on the same
day. No clock tree, routing or sign-off ran on these builds.

=====  ==============================================================  ==========
Run    RTL                                                             Commit
=====  ==============================================================  ==========
base   release 1.2, no record                                          ``ba44ba9``
r16a   record handed to the lowest passed queue                        draft
r16b   record handed on in round-robin order, credit hold by cycles    ``1745c22``
r16c   third kind of offer, credit hold by grants and arrivals         ``2a0525e``
=====  ==============================================================  ==========

2 Grant path
============

The table gives the worst setup slack (ps) into each group of the Req
class's endpoints, and the block's worst lclk path. The Snp and Rsp
classes gave figures within 70 ps of these.

======================================  ======  ======  ======  ======
Endpoint group (Req class)              base    r16a    r16b    r16c
======================================  ======  ======  ======  ======
Late record flops                       -       231.0   142.3   119.5
Queue heads (q_head)                    274.3   209.6   142.6   144.3
Eligibility (q_elig)                    120.9   84.9    102.7   90.0
Grant pointer (gnt_above)               358.1   393.9   305.8   259.6
Read register (rd_entry)                337.7   328.6   325.5   297.2
Worst lclk path of the block            10.5    13.6    -0.4    10.5
======================================  ======  ======  ======  ======

The worst lclk path is an ingress capture register (``u_ingress.cap_wait``)
in the base, r16b and r16c, and a link queue flag (``lq_word_live``) in
r16a, which are not on the grant path. Both move by a few ps from one
placement to the next. The record costs the queue heads 130 ps of their
margin, and its own update, a second round-robin search after the pick,
keeps 119.5 ps. The grant path therefore does not become the worst path.

3 Simulation of one class buffer
================================

The versions were also run in a simulation of one Req class buffer, built
outside the repository for this purpose, with a partner that sends only
against the link credits it counts, plentiful fabric credits and ready
high. The figures below are for QUEUES = 8 and 512 credits over 3,200 or
5,000 cycles. "Stream" is the case of review case 7 with the stream kept
running after the older head leaves.

====================================  =====================  =====================
Case                                  r16b                   r16c
====================================  =====================  =====================
Stream, headers sent in 2,000 cycles  1,670                  2,000
Stream, older head's wait             9 cycles               9 cycles
Pair, single, pair, single            347 cycles             38 cycles
Pairs in every flit half              259 cycles             259 cycles
Random slots at 0.9 per cycle         up to 33 cycles, up    up to 27 cycles, no
                                      to 60 slots blocked    slot blocked
Read register waits                   0                      0
====================================  =====================  =====================

4 Not checked
=============

Only QUEUES = 8 was placed and simulated. The simulation of one class
buffer is not kept, and its partner model is simpler than the testbench's.
No traffic built to reach the general bound of section 2.5 was tried.
