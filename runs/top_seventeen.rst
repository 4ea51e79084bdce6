==========================================================================
Run top-17: clock tree rebuilt by make, first ECO run, core clock arrivals
==========================================================================

1. Rebuild from the clock tree stage
====================================

The build folder kept both levels from top-16. Commit b14f950 changed
flow/top/backend.mk, which the clock tree stage's stamp reads, so make
rebuilt the top from its clock tree (``make build/eri_cluster/6_1_groute.odb
THREADS=9``, content of commit 2b398e7). Every figure of the tree stage
equals top-16's (setup -49.4 ps, hold +1.7 ps, 85,963 cells, core clock at
SS 430.1 to 490.2 ps), but the database differs from top-16's in its bytes,
and the global route that follows differs from the trial's of top-16 (run
top-16b), although the trial ran the same setting on top-16's tree.

==============================  ==================  ==================
Figure                          top-16b (trial)     top-17 (make)
==============================  ==================  ==================
Setup / hold, first route       -106.3 / -78.9 ps   -109.9 / -54.1 ps
Overflow, first route           0                   1
Setup / hold after repair       -48.2 / -26.1 ps    -13.2 / -46.9 ps
Overflow after repair           6                   1
Hold buffers at global route    8                   71
Cells after repair              87,782              87,340
==============================  ==================  ==================

A probe run of the same global route from make's tree database on four
threads gave make's first route to the last digit (-109.9 ps, -54.1 ps,
overflow 1), so the global route repeats at a fixed input whatever the
thread count, and the difference lies in the tree database. The trial's
routed database is therefore not the one that make would build, and it is
used below only as a trial. The flow's detailed route was not started: the
global route left overflow 1 and hold at -46.9 ps, and the machine's
memory went to the ECO run of section 2.

2. First run of the ECO stage
=============================

The ECO stage (flow/top/eco.tcl) ran for the first time, on the trial's
routed database (49 router violations after five passes), through a probe
target with the stage's own script and settings on ten threads.

Extraction took 6 minutes. The timing that the stage read before repair,
with the extracted parasitics at both corners:

=========================  ==========================================
Figure                     Before repair
=========================  ==========================================
Setup at SS                -91.1 ps, TNS -2,351.9 ps, 58 endpoints
Hold at FF                 -28.1 ps, 208 endpoints
Slew                       638 pins, worst 965 ps (limit 320 ps)
Capacitance                1 pin
=========================  ==========================================

The worst setup path runs from the root-weight engine's program counter
through the program ROM's logic to its operand select, launched at 501 ps
and captured at 454 ps of clock arrival, so the clock costs it 47 ps::

    u_dispatch.u_engine.pc[3]$_DFFE_PN0P_/CLK   501.4  clock network delay
    place15145/Y (BUFx3_ASAP7_75t_L)            893.1  pc fanout, 129 loads
    u_dispatch.u_engine.id_select[1]/D         1773.0  data arrival
                                                -91.1  slack (VIOLATED)

The worst hold path lies between two registers of the dispatcher's job
header on the same tree, launched at 297.6 ps and captured at 399.7 ps at
FF, a skew of 102 ps between neighbours (section 3).

The repair added 71 buffers for slew and 964 hold buffers (904 endpoints
with hold below the 5 ps margin), resized 125 cells for setup, moved 4, and
removed the wires of 2,300 nets. Its detailed route then ran as follows.

================================  =========  ==========  ================
Router run                        Pass       Violations  Time
================================  =========  ==========  ================
First                             0          9,518       39 min, 35.1 GB
First                             1          2,187       43 min, 38.5 GB
First                             2          stopped     DRT-1231
Second (the net's wire removed)   0          11,324      42 min, 38.8 GB
Second                            1          stopped     at 80%, see below
================================  =========  ==========  ================

The first run stopped at the start of pass 2 with::

    [ERROR DRT-1231] Pin u_dispatch.record\[0\].u_record.lanes\[973\]$_DFF_P_/SI does not have access point

The stage removed that net's wire and started the router again, as it is
written to, and the second run began again from pass 0. Its pass 1 was
killed by the kernel's out-of-memory handler at 80%, when a sign-off run
(section 5) started beside it and the machine's 47 GB ran out. The stage
therefore has no result, and its 1,035 new cells and the router's passes
are lost.

Two findings stand. The stage's router does not work only where the repair
changed the top: each run starts with a full pass over the whole die,
which costs as much as the route stage's own first pass, and a DRT-1231
restart costs another. And a thousand hold buffers spread over the die
make a pass-0 count of 9,518 out of 49. Hold must therefore be repaired
before the detailed route, and its cause, the clock's skew inside the
spine, is the subject of section 3.

3. Where the core clock arrives
===============================

The arrival of the core clock at each register, at SS, was read from the
trial's routed database with its extracted parasitics and grouped by the
clock gate or trunk that feeds it (a probe script, not in the flow).

=========================================  =========  ==================
Branch                                     Registers  Arrival at SS (ps)
=========================================  =========  ==================
Spine's own tree (core gate)               6,271      439 to 538
Register file, 64 word gates               2,016      444 to 542
Table gate                                 1,024      417 to 453
Record buffers, four lane gates            6,528      456 to 491
Record buffers, four weight gates          640        438 to 483
Registers on the clock mux                 12         444 to 446
=========================================  =========  ==================

The spine alone spreads over 125 ps at SS, against 100 ps for the whole
cluster. The slices' clock pins arrive at 229 to 231 ps on the global
route, and the slice's own tree adds 224 to 261 ps, so the slices lie at
about 453 to 492 ps, in the middle.

On the spine's own tree every register lies 13 buffers below the core
gate, so the spread is not one of depth. It follows the position of the
leaf. At global route the leaves in the north of the spine (y 140 to 255
um) arrive at 443 to 447 ps and those in the south-east, round the
register file (x 220 to 260 um, y 30 to 80 um), at 500 to 526 ps. The tree
builder balanced the tree on placement estimates (430 to 490 ps), and the
route over the congested south-east, where the global router disabled the
non-default rule of 15 clock nets, made its wires longer.

4. Two trials against the spread
================================

Both trials ran from make's tree database or its placement, as probes, and
were judged at global route. Neither is in the flow.

**Small gates on a tree of their own.** The register file's 64 word gates
were taken off the spine's tree before the tree builder ran and given a
tree of their own, which the trunk then drove and padded as a branch, like
the record buffers' gates. At global route the file's registers moved to
460 to 512 ps (from 438 to 532), but the spine's own tree, rebuilt without
them, spread over 459 to 548 ps (from 430 to 527), so the spine as a whole
did not improve (430 to 549 ps). Setup after repair was -39.0 ps, hold
-30.1 ps, overflow 0.

**Delay buffers ahead of early leaves.** At global route, each leaf
buffer, and each slice pin with the slice's tree added, was padded with
BUFx4 cells towards the latest leaf (538 ps). The first form, in two
rounds on the first route's estimate, put 1,325 buffers on 552 leaves
(21.3 ps each, measured) and reached 512 to 540 ps by that estimate, but
the repair that followed stopped with ``EST-0104 inconsistent parasitics
state``. The second form padded once, legalized and routed the top again:
2,063 buffers on 779 leaves, and the new route put the leaves at 463 to
580 ps, since the latest leaf itself moved by 42 ps with the new route
over the same congestion. Setup was -115.7 ps (TNS -11,773 ps), and the
repair stopped with the same error.

The second trial shows that the late leaves' delay is the route's, not the
tree builder's: a new route over the congested south-east moves it by
tens of picoseconds. A fix must therefore either give the clock's leaves
in that region a route of fixed length (clock nets routed first, on
layers that the region adjustment leaves free) or take the congestion
away, and then balance.

5. Hold repair on the second global route
========================================

At global route the hold repair ran on the first route's estimate, right
after the setup repair had added 206 buffers that had no route yet. In
make's run it stopped at -18.9 ps after 71 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 71 hold buffers.

and the route after it read -46.9 ps. The same command on the saved
database, where every net had a route, repaired all 1,205 endpoints below
its 5 ps margin with 1,230 buffers (a probe session). The stage now routes
the top again after the setup repair and repairs hold on that route, then
legalizes and routes a third time. A probe run of the new stage from
make's tree database gave:

=========================  ====================  ====================
Figure                     make (one repair      new stage (probe)
                           route)
=========================  ====================  ====================
After setup repair         not routed            -17.8 / -33.8 ps
Setup / hold after repair  -13.2 / -46.9 ps      -38.4 / -15.3 ps
Overflow after repair      1                     1
Cells after repair         87,340                87,805
Stage time                 30 min, nine threads  39 min, eight threads
=========================  ====================  ====================

Hold after global route improves by 31 ps at a cost of 25 ps of setup,
which the detailed route has so far given back (20 to 45 ps better than
at global route in earlier runs). The change is in the flow; its
detailed route has not run.

6. Sign-off and own checks of the trial's database without ECO
==============================================================

The trial's routed database went through the final stage (fill,
supplies, extraction) and the GDS merge, both as probes, and the sign-off
command ran on it with all groups but bench, coverage, mutants, rebuilt
and faults, which judge the RTL and the build and passed on this RTL
before (``--only``, so no sign-off). Its groups:

=============  ======  ==============================================
Group          Result  Figure
=============  ======  ==============================================
placement      PASS    4 of 4
size           PASS    2 of 2
design         PASS    14 of 14
structure      PASS    7 of 7
grid           PASS    9 of 9
equiv          PASS    6 of 6, with scan_en = 0
crossings      FAIL    15 of 16: only its pending row, which is removed
parasitics     PASS    3 of 3
corners        PASS    14 of 14
power          PASS    5 of 5
macros         FAIL    19 of 20: only its pending row, which is removed
ir             FAIL    3 of 4: only its pending row, which is removed;
                       1.77% VDD, 1.58% VSS, 0.04% VDDPLL
exceptions     PASS    3 of 3
constrained    PASS    26 of 26
sdc            PASS    34 of 34
gatesim        PASS    24 of 24
rtl            FAIL    7 of 8: only its pending row, which is removed
levels         PASS    1 of 1
electrical     OPEN    1 of 19: slew and capacitance, below
slack          OPEN    59 of 66: setup and hold, below
clocks         OPEN    39 of 42: clock pin slew at TT, below
routing        OPEN    4 of 21: 44 violations, below
lvs            OPEN    6 of 7: 3 shorts
drc            OPEN    3 of 9: 12 markers at three places, below
goals          ERROR   1 of 2: no throughput figure without the bench
=============  ======  ==============================================

The run ended::

    SIGNOFF FAIL eri_cluster (not signed off): 14 passed; failed: rtl, crossings, macros, ir, goals; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna; not run: bench, coverage, mutants, rebuilt, faults, record

It took 90 minutes on four jobs, 60 of them in DRC over 279 of the die's
1,394 windows. The die area is 137,410 um^2 against the goal of 137,851.

The timing items fail as the ECO's extraction showed: setup -91.1 ps at
SS (58 endpoints), hold -28.1 ps at FF (217) and -10.7 ps at TT (29), 553
pins over the slew limit at SS (worst 965 ps on net15240, a repair
buffer's net of 68.5 fF in the program ROM's logic, the largest in the
top), one over its capacitance limit, and 120 of 17,873 clock pins over
60 ps at TT (worst 142.9 ps, register[33].value[30] in the register
file). The routing check lists 44
violations::

    Short/M5: inst:u_slice_se and noc_in_data[220] at 338.988 20.191 um
    Metal Spacing/M6: VDD and noc_in_data[166] at 249.272 0.680 um

Of its 21 shorts, 18 join NoC data nets to the south slices' obstructions
(14 on M5 beside u_slice_se's south-east corner), and noc_in_data[166]
meets the VDD and VSS straps at its own pin on the south edge. LVS finds
three shorts (noc_in_data[15] to noc_in_data[37] through u_slice_sw, and
two among the register file's gate clock nets). DRC's 12 markers lie at
the same places: M6, M7 and V6 spacing at that NoC pin (249.3, 0.75 um),
M5 and V5 spacing between two gate clock nets (230.5, 79.7 um), and two
M5 bends at (69.0, 21.1 um) over u_slice_sw.

The project's own checks ran on the trial's final netlist with the
routed slice (slice-12) and their SPEF:

==============================  ==========================================
Check                           Result
==============================  ==========================================
Insertion delay (at most 595)   pass: 558.2 ps SS, 447.3 TT, 384.4 FF
Skew (at most 100 ps)           fail: 132.2 ps SS, 132.9 TT, 133.0 FF
Flat timing, func               fail: setup -91.1 ps SS; hold -11.5 ps
                                SS (18), -28.1 ps FF (295)
Flat timing, bypass and shift   fail on hold only, the same endpoints
IR drop, slice plus top         pass: 2.35% VDD, 2.41% VSS, 0.04% VDDPLL
                                (at most 3% and 2%), on this run's report
                                and slice-12's
==============================  ==========================================

The README's layout picture now shows this database: drawn by
flow/slice/image.tcl with the top's settings (M2 to M7, 0.4 um a pixel)
and reduced to 800 pixels and 64 colours with ImageMagick.

The skew check puts the spine at 426 to 558 ps at SS, the table registers
first and the register file's word 44 last, and the slices at 449 to 528
ps. Insertion passes with 37 ps to spare.

7. Open
=======

* The ECO stage has not completed a run. Its router starts with a full
  pass over the die, and a DRT-1231 restart costs another, so a stage that
  repairs a thousand hold endpoints takes as long as the route itself.
* Hold at global route: the stage now repairs it on a second route
  (section 5). Why the repair on the first route's estimate stopped early
  was not traced further than the unrouted repair buffers.
* The core clock's spread inside the spine (132 ps flat, the spine 426 to
  558 ps at SS) and its cause, the route's delay over the congested
  south-east. Not yet tried: clock nets kept to M5 to M7, read leaf by
  leaf at global route.
* The NoC pin noc_in_data[166] against the supply straps at the south
  edge, and NoC data nets shorted to the south slices' obstructions.
* Setup through the program ROM's logic (-91.1 ps) and slew on its long
  repair-buffer nets.
* No top has been signed off since top-12. The flow's own detailed route
  of the current setting has not been run.
