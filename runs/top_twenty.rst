=============================================================================
Run top-20: clock nets routed again after each global route
=============================================================================

1. Where the late leaves lose their time
========================================

At top-18's first global route the spine's core clock leaves spread from
427.1 to 602.3 ps at SS, and the latest ones, eleven main-tree leaves
over the east of the register file, set the stage's setup and hold
misses. A probe read the tree path of a late leaf (clkbuf_leaf_90, 229.4
and 108.5 um) and of a northern one (clkbuf_leaf_60, 211.3 and 213.0 um)
on that route, stage by stage. Both share the trunk and the tree's first
level to 302.7 ps. Below it:

===================================  ===============  ===============
Stage                                Leaf 90 (ps)     Leaf 60 (ps)
===================================  ===============  ===============
Level-2 buffer output to level 3     37.5             2.2
Level-3 buffer                       41.0             24.7
Level-4 buffer                       32.4             33.8
Level-4 net to the leaf buffer       104.0            7.7
Leaf buffer                          59.5             36.9
===================================  ===============  ===============

The two nets that take the time have far longer routes than their pins'
span. The level-2 net, with pins 55.0 um apart, has 299.2 um of route
guides, and its route leaves the register file's box on every side
before it comes back to its loads. The level-4 net spans 90.3 um and has
299.8 um. In the box (x 190.6 to 261.3 um, y 59.8 to 104.9 um) the
route guides fill about two thirds of the raw tracks of M5 to M7, where
the region's lower capacity on M2 to M4 sends the file's longer signal
wires, so the router led the clock nets round it. Routed again on their
own, in an earlier probe (top-19b), the same leaves came to 537 to
549 ps.

2. Clock nets routed again
==========================

The global-route stage now routes every net that a tree buffer or clock
gate drives again after each of its three full routes, in an incremental
route against the signals' finished routes (commit e38cebc,
flow/top/clock_balance.tcl). The incremental router takes only nets whose
pins have moved, and taking a pin off a net and putting it back did not
count as a move (top-19c), so each net is made anew under its own name.
The first version also remade the nets from the PLL and the clock mux,
and the timer then lost the core clock::

    Error: route.tcl, 293 key "core_clk" not known in dictionary

Those two nets now keep their routes. A probe from top-18's tree
database (var_rr1) routed again only the 723 clock nets whose guides ran
more than twice their span plus 20 um. The stage as committed takes all
1,190 tree nets:

===========================  ==============  ==============  ==============
Figure at global route       First route     723 nets again  1,190 nets
                                             (probe)         again (make)
===========================  ==============  ==============  ==============
Core leaves at SS            427.1 to        427.1 to        432.0 to
                             602.3 ps        564.9 ps        506.2 ps
Leaves after 560 ps          10              3               0
Setup WNS                    -291.7 ps       -257.3 ps       -242.7 ps
Hold WNS                     -126.7 ps       -89.2 ps        -19.6 ps
Overflow                     0               not read        0
===========================  ==============  ==============  ==============

With every leaf within 80 ps of the latest, the balance that follows
placed no delay pad.

3. Global-route stage
=====================

make ran the stage from the tree database (``make top-groute``, eight
threads, 30 minutes). The tree stage ran again first, since backend.mk had
changed, and gave top-18's figures exactly (core clock 432.7 to 490.1 ps
at SS). The stage's figures against top-18's:

=================================  ==================  ==================
Figure                             top-18              top-20
=================================  ==================  ==================
First route, setup / hold          -291.7 / -126.7 ps  -291.7 / -126.7 ps
Clock nets again, setup / hold     not run             -242.7 / -19.6 ps
After setup repair, setup / hold   not read            -29.3 / -23.3 ps
After hold repair, setup / TNS     -39.1 / -551.4 ps   -29.6 / -120.4 ps
After hold repair, hold            -53.3 ps            -25.4 ps
Overflow after repair              20                  0
Hold buffers at global route       not read            870 (983 endpoints)
Cells                              88,051              87,340
=================================  ==================  ==================

The detailed route started from this database with no overflow.

4. Detailed route
=================

Not finished when this record was written.
