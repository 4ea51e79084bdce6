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

make routed the stage's database in detail (``make top-route``, fourteen
threads, five passes as before). It took 48 minutes with a peak of
29.4 GB, where top-19 took 2 h 12 min and 35.8 GB::

    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0267] cpu time = 09:18:10, elapsed time = 00:48:04, memory = 23610.91 (MB), peak = 29369.71 (MB)

=============  ==================  ==================
Pass           top-19              top-20
=============  ==================  ==================
0              40,773              34,176
1              6,661               5,241
2              5,129               3,774
3              252                 160
4              19                  18
=============  ==================  ==================

The eighteen are end-of-line and spacing faults on M2 to M4 with no short,
nine of them in one window south of the register file (x 180 to 200 um,
y 40 to 60 um) and five at its west end (x 140 to 160 um, y 80 to
100 um). None lies over a slice.

5. ECO
======

The ECO stage then ran on the routed database (``make top-final``,
fourteen threads). On its own extraction it read -19.5 ps setup and
-54.5 ps hold, with 12 setup, 449 hold and 303 slew violators (top-19:
-39.5 and -72.2 ps, 21, 767 and 553). The hold repair found 1,261
endpoints and inserted 1,711 hold buffers (top-19: 1,576 and 2,342)::

    6_eco before   wns   -19.5  tns      -88.1  hold   -54.5  (ps)  violators setup 12 hold 449 slew 303 cap 0
    [INFO RSZ-0046] Found 1261 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1711 hold buffers.

Its incremental detailed route then stopped three times with DRT-1231,
each time on a flop pin of a net that the repair had not touched and
after the stage had removed the previous one's wire, the last in the
router's third pass, 35 minutes into the run::

    [ERROR DRT-1231] Pin u_dispatch.u_engine.register\[52\].value\[10\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_dispatch.record\[1\].u_record.lanes\[193\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_dispatch.u_engine.side_value\[145\]$_DFF_P_/D does not have access point

The stage gave up after its three attempts and wrote no database. Since
every net of the routed top keeps its route guides (82,692 of 82,692
nets with two pins or more in the routed database), the ECO now removes
every signal wire after its repair and routes the whole top again along
the guides, as the route stage did in 48 minutes.

The repair's slew figures also differ from the extraction's: repair_design
found 26 slew violations where the extracted timing lists 303, and warned
that it had no estimated parasitics::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It judges the nets by its own estimate, not by the extracted SPEF, so
most of the slew misses over the register file are left to the router.
This is not yet changed.
