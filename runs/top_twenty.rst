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

6. ECO with the whole top routed again
======================================

make ran the ECO again with that change (commit be98338, ``make
top-final top-gds``). Its repair was the first run's, cell for cell, and
its router then routed all 84,419 signal nets along their guides in
46 min 55 s with a peak of 32.3 GB, in one run without DRT-1231. The
figures are the stage's own, on its extraction::

    [INFO DRT-0199]   Number of violations = 4.
    6_eco after    wns    -3.2  tns       -3.2  hold    -3.9  (ps)  violators setup 1 hold 11 slew 307 cap 0

=====================  ==================  ==================
Figure                 top-19 ECO          top-20 ECO
=====================  ==================  ==================
Before, setup / hold   -39.5 / -72.2 ps    -19.5 / -54.5 ps
Hold buffers           2,342               1,711
After, setup / TNS     -31.5 / -94.7 ps    -3.2 / -3.2 ps
After, hold            -8.8 ps             -3.9 ps
After, violators       9 setup, 11 hold    1 setup, 11 hold
Slew violators after   412                 307
Router violations      1,500               4 (one short on M2)
Router passes          two runs, below     34,398 / 4,855 /
                                           3,881 / 126 / 4
=====================  ==================  ==================

The router passes of top-19's ECO were 9,444 and 1,561 in its first run
and 10,937, 3,018, 2,748, 1,706 and 1,500 in its second.

7. Final stage, own checks and sign-off
=======================================

The final stage and GDS followed in the same make run (setup -3.2 ps,
hold -3.9 ps on the final extraction). The flat clock check on the final
netlists with slice-12's (``make check-clock-tree``):

=================================  ==================  ==================
Figure                             top-19              top-20
=================================  ==================  ==================
Insertion, registers, SS           612.7 ps            565.6 ps
Insertion, registers, TT / FF      496.6 / 431.9 ps    450.8 / 387.4 ps
Skew, SS / TT / FF                 190.2 / 185.3 /     127.4 / 130.2 /
                                   183.0 ps            132.6 ps
Spine at SS                        not read            438.2 to 565.6 ps
Slices at SS                       not read            443.1 to 507.1 ps
=================================  ==================  ==================

The insertion delay now meets its limit of 595 ps at every corner. The
skew is still over 100 ps: the earliest registers are the table read
registers beside the PLL (438.2 ps at SS), the latest the dispatcher's
return data (565.6 ps), so the spread is now between the north and the
south of the spine rather than over the register file.

The sign-off command ran on the final files (``signoff run
signoff/eri_cluster.toml -j 12``):

=============  ===========================  ===========================
Group          top-19                       top-20
=============  ===========================  ===========================
slack          setup -31.5 ps SS (9),       setup -6.5 ps SS (2, scan
               hold -8.8 ps FF (11)         inputs in func), hold
                                            -3.9 ps FF (12)
clocks         pin slew 134.0 ps TT on      pin slew 109.4 ps TT on 13
               113 pins                     pins (table read registers)
electrical     342 pins over 320 ps at SS,  173 pins at SS, worst
               worst 560 ps                 413 ps (scan enable of the
                                            record buffers)
routing        35 violations, 5 shorts      4 violations, 1 short on M2
drc            9 markers in 3 rules         none beyond a stock block's
lvs            4 shorts                     1 short
=============  ===========================  ===========================

The run ended::

    SIGNOFF FAIL eri_cluster (not signed off): 23 passed; failed: drc; open:
    routing, lvs, slack, clocks, electrical, record

The drc group fails only because nothing fails under its pending row any
more, so the row is removed. The static IR drop is 1.56% on VDD, 1.53% on
VSS and 0.04% on VDDPLL at the top, 2.13% and 2.36% with the slice, and
the power 345.4 mW at TT on the workload. The record group differs only
in excepted_endpoints (990 against the 948 recorded).

Flat timing (``make flat-timing``) on the final files with slice-12's:

==========================  ==================  ==================
Figure                      top-19              top-20
==========================  ==================  ==================
Setup, func, SS             -38.0 ps            -136.7 ps
Setup, func, top alone, SS  -31.5 ps            -3.2 ps
Hold, SS / TT / FF          -16.6 / -18.7 /     -19.7 / -24.7 /
                            -33.6 ps            -28.7 ps
==========================  ==================  ==================

Both flat setup misses are scan inputs timed in func, from the north
pins into the first scan flop of a south slice's chain (top-20: scan_in[7]
to u_slice_sw's u_qin.g_root[3].c00[79] SI, whose path inside the top
is longer than in top-19). The hold misses run from slice outputs to the
collector (u_slice_se res_data[6] to value_data[3][134] at FF). Neither
was traced further in this run.

8. Next
=======

* The scan inputs' func timing into the slices and the slice outputs'
  hold at the collector: port budgets of the slice from this flat timing,
  and the scan inputs' routes from the north pins.
* Skew: the table read registers beside the PLL (438 ps at SS) against
  the south end of the spine (566 ps).
* Slew: the scan enable of the record buffers, and the ECO's slew repair,
  which judges its own estimate rather than the extraction.
* The ECO's one short, and the hold buffers' count (1,711).
