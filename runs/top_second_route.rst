.. ----------------------------------------------------------------------------
.. top_second_route.rst
.. Second route and sign-off of the top, run top-12
.. ----------------------------------------------------------------------------

=======================================
Second route and sign-off of the top
=======================================

1. Build
========

Run top-12 started from an empty build folder on the RTL of 3632c12 and the
flow of commit 2ba3e2b. To overlap the two levels, the top was placed on
an abstract written from the placed slice (slice-11 after detailed
placement, ideal clock) and its clock trees were built on an abstract
written from slice-11's clock tree stage, with placement parasitics. That
abstract gives the slice's tree as 298.3 ps at SS, against the routed
slice's own figure, so the trunk was balanced to it. The final stage, GDS
and sign-off read slice-11's routed views. A rebuild by ``make`` from a
clean checkout reads the routed views at every stage instead.

Three changes of the flow went into this run: ``pll_bypass`` has its port
buffer, each bump feeds its M9 straps at 2 um steps over its 16 um pad,
and the detailed router runs three passes on fourteen threads.

2. Clock tree
=============

This run's tree stage carried a trial step that measured the registers
behind each clock gate of 64 registers or fewer against the spine's
ungated registers, to move a late gate's clock pin up the buffer chain
above it. With placement parasitics no gate was late by 10 ps or more, so
it moved none, and the step was not kept::

    cts: gate lift round 1, reference 343.5 ps, 0 gates moved
    5_cts        wns    -1.1  tns       -1.1  hold    -2.7  (ps)  cells 87843

The core registers spread from 490.2 to 543.1 ps at SS (52.9 ps) and from
292.0 to 352.6 ps at FF before routing. Hold repair added 4,053 buffers at
the tree stage.

3. Global route
===============

The global route left 1,070 overflow, all of it beside the south pins on
M6 and M7, the router-model effect that top-11's record describes. Repair
at global route added 880 hold buffers::

    6_1_groute   wns   -40.4  tns     -683.0  hold   -29.1  (ps)  cells 87843  overflow 1070
    6_1_repaired wns   -14.3  tns      -51.5  hold   -24.8  (ps)  cells 88728  overflow 1071

Hold at global route was -29.1 ps before repair, against -100.2 ps in
top-10, whose figure came from missing routes of new buffers.

4. Detailed route
=================

The detailed router ran three passes on fourteen threads, with a peak of
30.9 GB, in about 2 hours 20 minutes beside the slice's sign-off and CI::

    [INFO DRT-0199]   Number of violations = 46915.
    [INFO DRT-0199]   Number of violations = 14187.
    [INFO DRT-0199]   Number of violations = 12195.

The third pass removed only 14% of what the second left. The router's
report puts 10,356 of the 12,195 violations between x 160 and 260 um and y
60 and 100 um, over the root-weight unit's register file, as in top-11.
End-of-line keep-out on M2 to M4 (4,614), spacing on M3 and M4 (1,847) and
shorts on M2 to M4 (1,788) lead. In the window x 200 to 260 um, y 60 to
100 um the cells take 1,648 um^2 of 2,400 um^2 (69%, against the spine's
62% target), 5,737 of them unnamed logic of the register file's read
multiplexers among 33 flops of each register. The likely cause is local pin
density, which the global router does not see (its overflow there is
zero). The next run spreads that region at placement before routing.

The final stage gave::

    7_final      wns   -36.7  tns     -126.1  hold   -20.9  (ps)  cells 178151

against ``wns -36.9 tns -392.5 hold -71.2`` in top-11.

5. Sign-off
===========

The GDS merges slice-11. The whole sign-off run of top-12 in func, bypass
and shift, on the RTL it was built from, ended::

    SIGNOFF FAIL eri_cluster (not signed off): 18 passed; failed: levels; open: size, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical

The rtl check now passes with the registers that synthesis renumbers,
removes or moves behind a ROM listed, and structure passes with the
unread write-data bits listed. Crossings left only the outbound Gray words
unlisted, 14 in each mode, which led to the RTL change of b3425ac. The
levels check failed because the slice's report named the changed
``eri_noc_out.sv``, whose change reached the checkout during the slice's
run, and the slice was judged again afterwards. The table compares the
main figures with top-11.

====================================== ===================== =====================
Figure                                 top-11                top-12
====================================== ===================== =====================
Router violations                      49,142 (one pass)     12,195 (three passes)
Sign-off shorts                        1,606                 1,776 (routing), 370 (LVS)
Setup at SS, sign-off                  -36.9 ps, 69 ends     -37.9 ps, 10 ends
Hold at FF, sign-off                   -71.2 ps, 267 ends    -20.9 ps, 29 ends
Data pins over slew at SS              139                   79
Clock pin slew at TT                   88.8 ps, 62 pins      158.3 ps, 35 pins
Static drop VDD / VSS                  4.2% / 5.3%           3.48% / 4.00%
Flat insertion at SS (own check)       651.1 ps              593.1 ps
Flat skew at SS (own check)            199.0 ps              148.4 ps
====================================== ===================== =====================

The drop fell mainly with the bump model, since the grid is unchanged. The
own clock check puts the slices' registers at 445 to 519 ps at SS and the
spine's at 501 to 593 ps, latest in the register file. The trunk was
balanced to the abstract's slice tree of 298.3 ps, while the routed slice
has 224 to 261 ps, so the slices came early. The own checks passed the
SLVT share (2.4%), insertion delay, both latency targets, the four-state
reset and the scan shift, and failed skew, flat timing (setup -38.0 ps,
hold -42.1 ps at slow, worst on ``scan_in[16]`` into the core reset root
synchroniser), slice utilisation (55.6%) and the IR split (4.1% and 4.8%).

Not run: any ECO on the routed database, more router passes, and the
cluster's hand-off views' use at a higher level. The next run spreads the
register file at placement, balances the trunk to the routed slice's
views, and repairs slews and hold on the routed database.
