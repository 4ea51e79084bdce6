.. ----------------------------------------------------------------------------
.. slice_clock_slew.rst
.. Slice tree in SLVT and its clock pin slew, runs slice-08 and slice-09
.. ----------------------------------------------------------------------------

=====================================
Slice tree in SLVT and clock pin slew
=====================================

1. Cause
========

The first top tree showed that a slice tree of 265 to 308 ps (slice-07,
LVT buffers) leaves the trunk too little of the 595 ps budget. Run
slice-08 rebuilt the slice from synthesis (RTL of 3632c12, synthesis
without FSM recoding) with SLVT clock buffers.

2. Runs
=======

==================================== ================ ================ ================
Figure                               slice-07         slice-08         slice-09
==================================== ================ ================ ================
Clock buffers                        LVT              SLVT             SLVT, leaf
                                                                       clusters of 16
Tree at SS, min to max (routed)      265 to 308 ps    224 to 261 ps    217 to 258 ps
Worst clock pin slew at SS (routed)  53.2 ps          63.1 ps          71.5 ps
Setup at SS / hold at FF (flow)      +27.0 / +7.6 ps  +16.2 / +10.7 ps +30.8 / +6.5 ps
Sign-off clock pin slew at TT        passed           60.2 ps, 1 pin   68.0 ps, 12 pins
Sign-off data pin slew at SS         passed           passed           4 pins over
==================================== ================ ================ ================

The sign-off runs report (slice-08, then slice-09)::

    fail slew/func/TT: 60.177 ps (at most 60), u_acc.g_fifo[2].stored[50]$_DFF_P_/CLK; 1 of 7816 pins over
    fail slew/func/TT: 67.992 ps (at most 60), u_acc.g_fifo[3].stored[50]$_DFF_P_/CLK; 12 of 7816 pins over

3. Outcome
==========

Leaf clusters of 16 sinks gave a lower slew at the tree stage (56.5 ps at
SS, against 63 ps) but a higher one after routing, and four data pins went
over their limit, so the change was taken back and the flow is that of
slice-08. Both runs confirmed that gate-level simulation from ones and the
`rtl` check now pass. The one pin over at TT is left for an ECO on the
routed slice that upsizes its leaf buffer. The top was built on the
slice-08 views.

4. Leaf drivers upsized at global route (slice-10)
=================================================

The pin over the limit lies on a leaf net of an accumulator FIFO entry's
gated tree, driven by a BUFx12 (SLVT) with eight flops spread over 32 um.
The leaf buffers were already the largest in the tree's list, so the route
stage now moves the driver of every register clock pin above 52 ps at SS
(global-route parasitics) one size up, before the repaired cells are
legalized. The flow's own lines::

    6_global clock worst clock pin slew 68.9 ps
    6_global   leaf drivers upsized 5
    7_final clock worst clock pin slew 57.5 ps

The sign-off run of slice-10 passed every clock check (55.1 ps of clock
slew at TT) and found two data pins over their slew limit at SS::

    fail slew/func/SS: 2 pins over; worst _49477_/A 0.3241 ns (at most 0.32), _42535_/A 0.3207 ns (at most 0.32)

============================== ================ ================
Figure                         slice-08         slice-10
============================== ================ ================
Tree at SS, min to max         224 to 261 ps    226 to 261 ps
Worst clock pin slew at SS     63.1 ps          57.5 ps
Sign-off clock slew at TT      60.2 ps          55.1 ps
Setup at SS / hold at FF       +16.2 / +10.7 ps +16.4 / +10.5 ps
Sign-off data pin slew at SS   passed           2 pins, 4.1 ps over
============================== ================ ================

Repair at global route aimed at the 320 ps limit itself, and routing
added the last few picoseconds. The next build repairs with a 10% margin.
The rows eri_slice:clocks and eri_slice:record were removed, since the run
found nothing under them, and runs/signoff.csv holds this run's figures.

5. Repair 10% under the slew limit (slice-11)
=============================================

The route stage now runs repair_design at global route with a slew and
capacitance margin of 10%, so that the extracted wires keep data pins
under the 320 ps limit. The rest of the slice flow is unchanged, and the
build started from an empty folder. The flow's own lines::

    6_repaired wns 1.7  tns 0.0  hold 13.8  (ps)
    7_final    wns 13.4  tns 0.0  hold 10.4  (ps)
    7_final clock worst clock pin slew 56.3 ps

The whole sign-off run of slice-11 failed only on the pending row of the
electrical group, since nothing failed under it any more::

    pass slew/func/SS: 0 pins over; worst _54321_/A 0.3086 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row eri_slice:electrical: remove the row

The table compares the two builds.

============================== ================ ================
Figure                         slice-10         slice-11
============================== ================ ================
Worst data pin slew at SS      324.1 ps         308.6 ps
Sign-off clock slew at TT      55.1 ps          54.3 ps
Tree at SS, min to max         226 to 261 ps    224 to 261 ps
Setup at SS / hold at FF       +16.4 / +10.5 ps +13.4 / +10.4 ps
Cells (final database)         50,112           50,126
Routed utilisation (own check) 55.6%            55.6%
============================== ================ ================

The row was removed and the whole run was repeated for the verdict, which
section 6 gives. The routed utilisation still misses the own check's 54%
bar, as before, because of the hold buffers.

6. Verdict (slice-11)
=====================

With the electrical row removed, the whole sign-off run of slice-11 in
func, bypass and shift ended::

    SIGNOFF PASS eri_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures lie within 2% of those that runs/signoff.csv holds from
slice-10, so the record check passed and the file was not renewed. The
project's own utilisation check still fails (55.6% against at most 54%)
and stays in the pending list.

The slice's bench runs inside the cluster's testbench, so the outbound
crossing change of b3425ac, which reached the checkout during that run,
changed one of its inputs. The whole run was therefore repeated on commit
983845d with the same verdict, 28 groups passing. A run of the top's
levels check on that commit then passed.
