==================================================================
Run top-15: register file read sets, wider top mesh, shift timing
==================================================================

1. Array placement through detailed route
=========================================

The array trial of top-14 (section 5 of its record) was taken on into
detailed route from its global route on fourteen threads, as the third
placement of the register file after top-12 (left to the placer) and
top-14 (partial blockage). Its first pass ended well above both others,
and the second pass was stopped at 70%, where it stood a third above
top-14's count at the same point.

==========================  ==========  ==========  ===========
Violations                  top-12      top-14      array trial
==========================  ==========  ==========  ===========
Pass 0                      46,915      50,406      62,060
Pass 1 at 70%               not logged  29,443      39,971
Pass 1                      14,187      16,735      stopped
==========================  ==========  ==========  ===========

With the flops held in rows the selects gathered round them as densely as
before, and the rows left less freedom to the router. The array came out
of the flow again (commit afc074b), so no placement of the file is left to
try that does not change its read path.

2. Register file read sets
==========================

The file's three read ports were 63-way one-hot AND-OR selects, 189 select
terms over 32 bits. The program reads only 56 registers on port a, 52 on
port b and 21 on port c, so the generator now writes these sets beside the
ROM and the engine's selects cover only them (commit 09bda11, specification
section 7, model section 5.2). The change was reviewed against the
requirements and the specification, and its three findings are rows C1 to
C3 of the design review. Model tests (13 of 13), the dispatcher's unit
bench (4 of 4 scenarios), and the cluster bench and coverage pass on it.

The read cone of the file, traced back from the decode-stage read
registers to the file's flops on the placed database, shrank as below.

============================  ================  ================
Read cone at placement        top-14a           top-15
============================  ================  ================
Cells                         4,667             3,330
Cell area                     627 um2           442 um2
Pins                          30,995            21,809
Pins per 25 um2 over file     560               545
============================  ================  ================

The placer packed the smaller file into a smaller box (2,490 um2 against
3,659), so the pin density over it fell by only 3%.

3. Top-15 to global route and detailed route
============================================

Top-15 was rebuilt by make from synthesis on these commits, with the
register file left to the placer and the wider mesh of section 4.

The figures below compare it with the two earlier rebuilds of the top on
the routed slice views.

==================================  ================  ================  ================
Figure                              top-14            array trial       top-15
==================================  ================  ================  ================
Setup / hold after placement        -132.8 / -22.6    -170.7 / -25.6    -158.9 / -21.0
core_clk registers, SS (CTS)        432.3 to 498.3    427.5 to 501.9    430.1 to 490.2
Overflow, first route               0                 0                 0
Setup / hold, first route           -54.7 / -79.8     -59.4 / -21.8     -97.5 / -24.7
Hold buffers at repair              1,276             not logged        1,290
Setup / hold after repair           +2.0 / -53.3      -7.3 / -20.2      -34.3 / -44.8
Overflow after repair               0                 0                 6
Router pass 0                       50,406            62,060            41,749
Router pass 1                       16,735            stopped           10,088
Router pass 2                       stopped           -                 8,749
Router pass 3                       -                 -                 3,006
==================================  ================  ================  ================

Slacks are in ps, at SS for setup and FF for hold. Top-12, on the RTL before
the crossing and beat register changes, gave 46,915, 14,187 and 12,195 over
its three passes. The six overflows after repair lie on the south edge over
the slices (x 60 to 343 um, y 2 to 25 um), where the NoC wires leave the
pins. The detailed route was started with them, because its purpose was to
judge the register file region, and the global route before repair had
none. The worst hold after repair is again on the register file's own
paths (``register[30].value[23]``, -44.8 ps at FF), since its flops are
left to the placer.

The route ran on fourteen threads with five passes allowed (0 to 4).
Pass 0 took 33.8 min (peak 32.1 GB), and each later pass was shorter. Its
course departs from top-12's after the second pass: top-12 stalled at
12,195, while top-15 fell from 8,749 to 3,006 in its fourth pass. The
fifth pass was still running when this record was written, so its count,
the positions of the violations (the router writes them only at its end)
and everything after detailed route (ECO, final stage, GDS, sign-off) are
not known yet.

4. Top power grid
=================

The worst drop of top-12 lay at the south end of the spine, 34 um below
the first bump row, which is fed along the M8 and M9 mesh. The cell
voltages that sign-off's IR check wrote for that trial fall steadily from
the bump rows to the south edge (VDD from 0.697 V at y 75 um to 0.680 V at
y 5 um, for x 175 to 195 um), so the mesh's lateral resistance, not the
vias down to the cells, set the figure. M8 and M9 straps
were 1.6 um every 10 um for each net, 16% of the layer. They are now 2 um
(the layers' widest) every 5 um, 40% for each net, and the PLL grid follows
the same pattern so that its VSS straps still bridge to the core's.

=================================  ===========  ===========  ===========
Static drop (limit 2.0%)           VDD          VSS          VDDPLL
=================================  ===========  ===========  ===========
top-12, as signed                  3.48%        4.00%        0.3%
top-12, crossing grid (trial A)    2.81%        3.09%        not read
top-12, crossing grid and mesh     1.63%        1.65%        0.05%
top-15, clock tree database        not read     not read     not read
=================================  ===========  ===========  ===========

The second and third rows are sign-off's IR check (``--only ir``) on copies of
top-12's final database regridded by script. On top-15's clock tree
database the check could not run, since its power comes from extracted
wires and that database has no routed net, so top-15's own figure waits
for its final database. The worst point of the last
trial is the NoC clock buffer ``clkbuf_2_0_0_noc_clk`` at (185.4, 10.0).

5. Shift in flat timing
=======================

OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so
flat timing timed no register behind a clock gate in shift and the check
failed for want of a path. The flat session now takes the 349 gates' SE
pins off the test_mode tree after the SDC is read (commit 569d18b). On
top-12 and slice-11 with their SPEF, shift is timed at every corner.

======  ==========  ================  ==========================================
Corner  Setup       Hold (endpoints)  Worst hold path
======  ==========  ================  ==========================================
SS      623.7 ps    -27.1 ps (196)    out of a slice into the collector
TT      744.4 ps    -28.8 ps (334)    ``u_slice_sw/u_acc.res_data[8]`` to ``u_collector.value_data[1][8]``
FF      811.7 ps    -27.7 ps (451)    out of a slice into the collector
======  ==========  ================  ==========================================

Inside the top alone the worst hold in shift is -20.9 ps at FF on the
register file's scan chain, the miss that top-12's sign-off shows.

6. Open
=======

* Detailed route of top-15 to zero: 3,006 after four passes, fifth pass
  unfinished here. Their positions are not yet known.
* Hold after global-route repair, -44.8 ps at FF on the register file's
  paths, for the ECO stage, and the six overflows at the south edge.
* The ECO, final stage, IR check and sign-off of top-15.
* Hold in flat timing (func and shift) out of the slices into the
  collector, -27 to -29 ps, which the slice's port budgets are to take up.
