.. ----------------------------------------------------------------------------
.. throughput_workload.rst
.. Sustained workload throughput, cause and fix
.. ----------------------------------------------------------------------------

===========================================
Sustained workload below the goal
===========================================

1. Symptom
==========

The bench's ``workload`` run with FMA_UNITS = 1 reported::

    window: 97200 integral-roots in 50688 core cycles, 45 jobs seen complete
    FIGURE integral_roots_per_kcycle 1918

The goal is 2000. Each job is one (dd|dd) quartet of 432 integrals and five
roots, which the slice alone runs back to back at 4,320 cycles.

2. Cause
========

Events of each slice were logged from a copy of the bench with monitors bound
to the dispatcher, the slice control and the accumulator. A slice may hold two
jobs, so the record of job N+1 can only be built once job N-1 has left the
collector. Job N-1 was drained only after its last product step had issued,
which takes at least 432 cycles after the products of job N have started.
The root-weight program then adds 501 cycles. With the recurrence taking
3,685 cycles, the record must reach the slice within about 635 cycles of the
products of job N starting, and it arrived after 1,074.

The events of slice ``u_slice_nw`` around one job are listed below, in core
cycles from the start of the products of job N.

========================================= ======== ========
Event                                     Before   After
========================================= ======== ========
Job N-1 done (last value collected)       541      30
Record of job N+1 in the slice            1,074    562
Recurrence of job N+1 ends                4,758    4,248
Products of job N+1 start                 4,760    4,320
========================================= ======== ========

Before the fix the slices alternated between a period of 4,320 cycles and one
of about 4,760.

3. Fix
======

The sums of a job's last quartet are written in entry order and are final when
written, so the drain now follows the written count of the last quartet
instead of waiting for its last product step (``eri_slice_acc``). The job leaves
the collector 30 cycles after its products end, and the next record arrives
with about 70 cycles to spare. The signal that marked the last step issued is
removed from ``eri_slice_prod``, ``eri_slice`` and the accumulator unit bench.
The values, their order and flags on the result link are unchanged.

4. Results
==========

Every slice now runs at 4,320 cycles per job in steady state. The results of
the bench and of the copy that also closes a window after a whole number of
rounds (a multiple of four jobs) are given below.

=========================================== =========== ===========
Measure                                     Before      After
=========================================== =========== ===========
Bench window, integral-roots                97,200      101,520
Bench window, core cycles                   50,688      51,328
Bench window, jobs                          45          47
``integral_roots_per_kcycle``               1918        1978
Whole rounds, integral-roots / core cycles  103,680 /   103,680 /
                                            54,488      51,840
Whole rounds, per kcycle                    1902.80     2000.00
=========================================== =========== ===========

The bench figure stays at 1978 although no slice loses a cycle. The four
slices finish their jobs 510 cycles apart (the root-weight program time at
start-up) and then idle for the rest of the 4,320-cycle round. The bench opens
its window at the seventh completion, which is ``u_slice_sw``, and closes it
at the first completion after 50,100 cycles, which is ``u_slice_nw`` twelve
rounds later. That window holds 47 jobs in about 51,840 - 510 cycles. It reaches
2000 only if the second slice finishes at least 1,068 cycles after the first,
so the figure depends on the phase of the slices and not on their rate. A
window closed after whole rounds gives exactly 2000.

5. Other sizes
==============

The same comparison was run with FMA_UNITS set to 2 and 3 in a copy of the
package. The bench passed every check in all four cases.

=========== ====== ============ ============ ==============
FMA_UNITS   Goal   Before       After        Whole rounds
=========== ====== ============ ============ ==============
2           4000   3275         3641         3649.77
3           6000   4227         4227         4226.68
=========== ====== ============ ============ ==============

With three units the root-weight unit is the limit at one five-root record per
511 cycles, which is 4,227 integral-roots per kcycle. With two units it would
be loaded to 98% at the goal. Neither case was analysed further.

6. Not checked
==============

Gate-level simulation and the other bench runs' timing were not examined.
Only the ``workload`` run was instrumented.
