=============================================================================
Run top-19: detailed route and ECO of top-18, clock balance at global route
=============================================================================

1. Detailed route
=================

make routed top-18's global-route database in detail on commit 7fd6849,
whose flow is that of commit 468c56e (``make top-route``, the router on
fourteen threads, nothing else beside it for its first three passes). It
ran five passes as the flow sets (``-droute_end_iter 4``) in 2 h 12 min
with a peak of 35.8 GB, and wrote the routed database::

    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0267] cpu time = 21:57:12, elapsed time = 02:11:44, memory = 30680.79 (MB), peak = 35771.18 (MB)

The router is deterministic at a fixed thread count: passes 0 to 3 gave
exactly top-18's counts.

=============  =================  ==================
Pass           top-16b (trial)    top-19
=============  =================  ==================
0              40,952             40,773
1              6,863              6,661
2              5,152              5,129
3              387                252
4              49                 19
=============  =================  ==================

The nineteen left are ten spacing faults, four shorts, three rechecks and
two cut spacing faults, on M2 to M6. Ten lie in one window over the
register file (x 220 to 240 um, y 60 to 80 um) and none over a slice.

2. ECO
======

The ECO stage then ran on the routed database (``make top-eco``, fourteen
threads). It read the routed top at -39.5 ps setup and -72.2 ps hold with
extracted parasitics, 767 hold violators and 553 pins over the slew
limit. The hold repair, with scan enable freed, found 1,576 endpoints and
inserted 2,342 hold buffers::

    [INFO RSZ-0046] Found 1576 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2342 hold buffers.

Its router stopped after two passes on a pin that the repair had not
touched, as in top-17, and the stage removed that net's wire and routed
again (DRT-1231 on u_dispatch.preload_scale[5] scan enable). The second
run's five passes left 1,500 violations, which the stage writes into its
database as the flow allows (``ECO_ALLOW_VIOLATIONS``), with the summary
marked failed.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Setup WNS / TNS (SS)   -39.5 /     -31.5 /
                       -460.9 ps   -94.7 ps
Hold WNS (FF)          -72.2 ps    -8.8 ps
Setup / hold violators 21 / 767    9 / 11
Slew violators         553         412
Cells                  88,051      91,145
Router violations      19          1,500
=====================  ==========  ==========

The router's passes were 9,444 and 1,561 in the first run, and 10,937,
3,018, 2,748, 1,706 and 1,500 in the second. Of the 1,500, 1,113 are on M1
and M2 (spacing, shorts and end-of-line keep-outs), and at least 1,078
lie in the register file's windows (x 200 to 260 um, y 60 to 120 um).
The hold buffers' positions were not read, so that they crowd the file is
inferred from their number and these windows, not shown. The need for
them is the clock: at top-18's global route the worst hold path was a
scan path between two of the file's words whose gates arrive 121 ps
apart at FF. The ECO's timing is close, but its routing is far from the
route stage's 19 violations. Neither the final stage nor sign-off ran on
it in this session.

3. Clock balance at global route
================================

At top-18's global route the spine's clock spread from 431 to 550 ps at SS
after repair, and both setup misses of the stage rest on it: the worst,
rr_insn[16] to operand_c[18] (-39.1 ps), launches at 504.7 ps and
captures at 422.4 ps, and the next one, in the collector, launches at
565.5 ps and captures at 434.2 ps. A probe script (not in the flow)
repeated the stage from make's top-18 tree database with a clock balance
after the first route: every leaf of the core clock, that is every tree
buffer or clock gate that drives spine registers and every trunk repeater
that drives a slice's clock pin (with the slice's own tree from its
Liberty, 218.4 to 267.1 ps), is read at SS on the route's parasitics, and
early leaves get delay buffers until their earliest register lies within
a window of 80 ps below the latest leaf, taken at most at 560 ps. The
probe went through four versions:

==========================================  ================================
Version                                     Result
==========================================  ================================
1: pads put in front of the leaf with the   crashed in the legalizer inside
resizer's insert_buffer                     insert_buffer (SIGFPE, no grid
                                            before a detailed_placement)
2: pads in front of the leaf written into   939 pads in two rounds (531 with
the database, incremental route             padding shared as in 3); the
                                            leaf's input net is routed again,
                                            and the arrivals of its other
                                            loads moved by up to 56 ps either
                                            way; the repair after it stopped
                                            with EST-0104
3: pads behind the leaf's driver, the       484 pads in three rounds;
driver and every other cell locked, one     unpadded leaves keep their
padding for all loads of a buffer where     arrival to the 0.1 ps; window
they all need it                            met below the cap (480.0 to
                                            560.0 ps)
==========================================  ================================

The rounds of version 3:

=====  ===========  ==========  ==================  ====
Round  Earliest ps  Latest ps   Leaves below floor  Pads
=====  ===========  ==========  ==================  ====
0      427.1        602.3       713                 0
1      463.3        602.3       100                 387
2      479.0        612.5       3                   481
3      480.0        612.5       0                   484
=====  ===========  ==========  ==================  ====

EST-0104 ("inconsistent parasitics state") comes from the estimator's
list of nets edited outside the resizer. A slice probe showed that an
``estimate_parasitics -placement`` before the route's own estimate empties
it, after which repair_design runs; without it repair_design stopped. The
resizer's insert_buffer avoids the list but routes each pad on its own and
took over 45 minutes without finishing the first round on the top.

Version 3 leaves the leaves above the cap as they are, and they set the
stage's figures after the balance (-256.3 ps setup, -110.3 ps hold,
against -291.7 / -126.7 ps at the first route): eleven main-tree leaves
over the east of the register file (x 221 to 260 um, y 84 to 125 um) at
572 to 602 ps, and one word gate's four leaves (register[44]), which rose
from 561 to 575 ps to 568 to 612 ps in the second round without a pad of
their own. The cause of that rise was not traced.
In version 2 the same main-tree leaves fell to 537 to 549 ps when their
input nets were routed again, so their lateness is the route of their
tree nets and not the tree.

A fourth version routed the tree nets of the leaves above the cap again
before any pad went in (13 nets, from each leaf up to three levels of the
tree, each marked for the incremental route by taking one load pin off
and putting it back). Their arrivals did not change to the 0.1 ps, and
the rounds after it gave version 3's figures exactly (484 pads, 480.0 to
560.0 ps under the cap, the same leaves above it). Either the marking
does not reach the incremental router or the router finds the same
routes in the same congestion; which of the two was not checked.

The fourth version also ran the stage's repairs inside an incremental
route (``global_route -start_incremental`` before repair_design and the
setup repair, ``-end_incremental`` after), so that the balanced tree's
routes would be kept. repair_design then routes every net it changes at
once, and after 66 minutes it had not reported its first iteration::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     82121

The probe was stopped there with the session (top-19c, no figures after
repair). Repairs under an incremental route need another order, for
example the pads after the repairs, before they can be judged.

4. Final stage and sign-off
===========================

In the next session the ECO's database went through the final stage and
GDS (``make top-final top-gds``, four threads, three minutes) and the
sign-off command on the cluster's configuration (``signoff run
signoff/eri_cluster.toml -j 4``, 85 minutes, on the slice-12 sign-off
report). This is the first full sign-off of a top that has passed the ECO
stage, bench, coverage and mutants included::

    SIGNOFF FAIL eri_cluster (not signed off): 23 passed; failed: record;
    open: routing, drc, lvs, slack, clocks, electrical

The open groups and their figures:

===========  ==============================================================
Group        Figure
===========  ==============================================================
routing      35 violations in sign-off's own check (the router counted
             1,500), nearly all in one window over the register file
             (x 228 to 235 um, y 78 to 84 um), with 5 shorts on M4 to M6
drc          9 markers in 3 rules (M4.S.2, V4.S.1-2-3, V6.S.1-2-3) at
             (230.9, 79.1) and (234.1, 83.2) um, the same window
lvs          4 shorts, between the register file's gate clock nets and
             signal nets in that window
slack        setup -31.5 ps at SS in func (9 endpoints, wr_side[5] to
             operand_c[18]); hold -8.8 ps at FF in every mode (11
             endpoints, register[49].value[19] to file_value[19])
clocks       clock pin slew 134.0 ps at TT on 113 of 17,873 pins, against
             60 ps, in the register file
electrical   342 pins over the 320 ps slew limit at SS, worst 560 ps
record       synth_cells, wire_length_um and excepted_endpoints off the
             figures recorded before the register file's read sets
===========  ==============================================================

The groups that passed include ir (VDD 1.56%, VSS 1.53%, VDDPLL 0.04%
against 2%), power (345.5 mW at TT on the workload, 327.3 mW of it in the
SRAMs), size (die 137,414 um^2 against 137,851), crossings, equivalence,
gate simulation, bench, coverage and mutants. The record group's figures
follow the RTL change and this database, and are to be recorded again
from the database that is signed off.

The project's own checks ran on the same final files with slice-12's
(``make flat-timing check-clock-tree check-ir check-slvt check-latency
check-reset check-scan``):

=================================  ==========================================
Check                              Figure
=================================  ==========================================
Flat setup, func                   -38.0 ps at SS, scan_in[5] into the first
                                   scan flop of u_slice_sw; -31.5 ps inside
                                   the top
Flat hold                          -16.6 ps at SS, -18.7 ps at TT and
                                   -33.6 ps at FF, every mode, out of a slice
                                   (u_slice_ne res_data[23] to the collector)
Insertion delay, registers         612.7 ps at SS, 496.6 ps at TT, 431.9 ps
                                   at FF (at most 595 ps)
Skew                               190.2 ps at SS, 185.3 ps at TT, 183.0 ps
                                   at FF (at most 100 ps)
IR drop, slice plus top            2.13% VDD, 2.36% VSS (at most 3%)
SLVT share                         3.1% of the whole cluster
Record and result latency          1 and 4 cycles (at most 3 and 4)
Four-state reset (Icarus)          no unknown control output after reset
Scan shift                         20 chains shifted through, lengths as
                                   traced (1,954 a slice chain; 16,491,
                                   1,263, 92 and 27 in the spine)
=================================  ==========================================

The flat timing report (``make flat-timing``, three corners, every
mode) begins::

    Flat timing, worst setup / hold slack in ps (- where no path is timed)

                          all   into a slice out of a slice inside a slice       top only slice to slice      crossings
                setup    hold  setup    hold  setup    hold  setup    hold  setup    hold  setup    hold  setup    hold
    func SS     -38.0   -16.6  -38.0   142.3   87.6   -16.6   41.8    23.5  -31.5    -5.4      -       -  463.2       -
    func TT      82.1   -18.7   82.1    98.2  214.8   -18.7  377.6    17.8  169.2     9.1      -       -  639.2       -
    func FF     158.0   -33.6  158.0    73.5  282.3   -33.6  521.5    10.4  228.7    -8.8      -       -  736.7       -
    bypass SS    20.5   -16.6 4342.0   147.4 4463.0   -16.6 8791.8    23.5   20.5    -0.3      -       -  463.2       -
    bypass TT   169.2   -18.7 4461.1   102.2 4589.8   -18.7 9127.6    17.8  169.2     9.1      -       -  639.2       -
    bypass FF   228.7   -33.6 4536.3    76.9 4657.3   -33.6 9271.5    10.4  228.7    -8.8      -       -  736.7       -
    shift SS    463.2   -16.6 4357.2   145.4 4447.8   -16.6 8791.8    23.5  463.2    -2.3      -       -  463.2       -
    shift TT    639.2   -18.7 4495.5    81.0 4555.4   -18.7 9127.6    17.8  639.2     2.2      -       -  639.2       -
    shift FF    736.7   -33.6 4586.4    39.7 4607.2   -33.6 9271.5    10.4  736.7    -8.8      -       -  736.7       -

    Crossings are bounded by a maximum delay and carry no hold check.
    Each path group, each slice and the worst paths are listed in paths.txt.

The worst flat hold path shows the skew at work: at FF the slice's
register is clocked at 249.8 ps and the collector's at 411.6 ps. Over the
corners the spine spreads from 248.8 ps (the table read registers) to
431.9 ps (u_dispatch.u_engine.id_select[99], in the register file) at FF,
while the slices lie at 284 to 352 ps.

The port budgets were read from the same flat timing (``make
port-budgets``), as the slice's own input and output delays against the
mean clock arrival at its registers, worst over the four instances.
Every data input meets its present budget of 60% of the period in every
mode (qin at most 414.0 ps and res_busy 449.8 ps at SS in func, against
750 ps). The outputs need negative minimum delays, that is hold margin
inside the slice: qin_busy -102.5 ps and res_data -71.8 ps at SS in func,
because the spine's capture registers are clocked late. Scan inputs reach
the slice at 994.4 ps in func, against 750 ps. The budgets are not yet
set in the slice's constraints, since the next top's clock moves them.

5. Next
=======

The clock is now the cause of the remaining classes: the hold buffers
that the ECO puts over the register file, the setup misses at global
route and the flat skew. The balance probe shows that pads behind the
leaf drivers hold the early leaves in a window without moving the
others. The late leaves, eleven main-tree leaves and a few word gates'
leaves at 570 to 612 ps over the east of the register file, are still
set by the first route of their tree nets, and the incremental route did
not move them. A tree whose upper levels avoid that region, or a spine
tree split by region and balanced on the trunk, is the next trial, judged
with this balance at global route.
