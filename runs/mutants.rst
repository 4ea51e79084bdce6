.. ----------------------------------------------------------------------------
.. mutants.rst
.. Mutation runs of the cluster testbench
.. ----------------------------------------------------------------------------

==========================
Mutation runs of the bench
==========================

1. First run
============

The first mutation run stopped before drawing any mutant::

    with no mutant on, run test=smoke of eri_cluster_tb does not pass on the
    RTL as Yosys reads it: ... value of index 0 is 0000000000000000,
    expected 0002b13598000000

Flattening one unit at a time showed the dispatcher's record buffer at
fault. Its staging register was written with a variable part-select, which
Yosys writes as a select starting below bit 0, and Verilator then placed
every lane at lane 0. Each lane now has its own write enable. The RTL as
Yosys reads it then passed all twelve runs.

2. Results
==========

The table gives the caught mutants of the cluster's default draw. The bar
is the sign-off command's.

================ ========= ========= ========= ========= =====
Draw             Run 2     Run 3     Run 4     Run 5     Bar
================ ========= ========= ========= ========= =====
All modules      23 of 30  27 of 30  28 of 30  28 of 30  26
Control logic    17 of 20  18 of 20  18 of 20  18 of 20  14
================ ========= ========= ========= ========= =====

Run 3 followed new checks in the bench: counter snapshot reset values, the
PLL control reset under both resets, one just-out-of-range job per class,
tiny values at negative scales, per-packet saturation flags, a table with
negative leading coefficients, and exact jobs in bypass mode.

Run 4 is the RTL of commit 022aff6, after the top-level timing fixes, with
the coverage bench added (``signoff run --only lock,design,bench,coverage,mutants``,
820 s for the mutants at four jobs). The survivors are those of run 3 less
``x1_trow``, which is no survivor of run 4.

Run 5 is commit 2a57fcb with the NoC input beat register loading in every
cycle (``signoff run CONFIG --only mutants -j 4``, 678 s). The same
configuration run on the slice partition, whose mutants are simulated in
``dut.u_slice_nw`` of the cluster bench, gave the figures below in 337 s.

================ ========= =====
Slice draw       Run 5     Bar
================ ========= =====
All modules      29 of 30  26
Control logic    18 of 20  14
================ ========= =====

Run 6 is the RTL with the register file's read sets (commit 09bda11),
``signoff run CONFIG --only lock,design,bench,mutants -j 4`` (767 s for the
mutants). It caught 28 of 30 and 18 of 20, and its four survivors are those
of run 5 at the top level (mutants 7, 29, 106 and 107).

3. Survivors
============

Run 5 left seven survivors, listed below with their answers. The slice unit
bench is no sign-off bench, so a survivor that it catches still counts as a
survivor in the figures above.

===== ======== ======================================================= ============================
Level Mutant   Change                                                  Answer
===== ======== ======================================================= ============================
Top   7        ``eri_slice_prod`` ``start_step`` stuck at 0 in         caught by the ``retake``
               ``set_take``                                            scenario (section 3.1)
Top   29       ``eri_clock_mux`` reference clock inverted at the mux   unit bench (section 3.2)
Top   106      ``eri_slice_acc`` flag write without a valid stage      equivalent (section 3.3)
Top   107      ``eri_slice_rec`` ``i_next`` condition inverted in      equivalent (section 3.4)
               ``SQ_ROW0_MIDDLE``
Slice 7        ``eri_slice_ctrl`` ``filling`` stuck at 0 in            equivalent (section 3.4)
               ``begin_fill``
Slice 93       ``eri_slice_rec`` load condition of ``lb`` inverted     equivalent (section 3.4)
Slice 108      ``eri_slice_rec`` ``k_next`` default bit 0 stuck at 0   equivalent (section 3.4)
===== ======== ======================================================= ============================

3.1 Set taken again before its release
---------------------------------------

With the mutant, ``eri_slice_ctrl`` never sees a take, so a set being read
stays ready until its release four cycles after its last step. When the
product side runs out of work it looks at the other set. If the set it took
last was one step of at most four cycles, the set before is still waiting
for its release. The mutant then takes that set again and repeats its
products. The RTL sees the set in the read state and waits. The cluster
traffic never has a short quartet's set filled during a long quartet's read
with one FMA unit, which is why no cluster test reached the case.

The ``retake`` scenario of the slice unit bench reaches it. It sends 20
pairs of jobs. The first job of a pair is one quartet of a two-root class
of 27 integrals with 24 to 27 integrals, and its read of about 100 cycles
leaves time to fill the next set. The second is a one-integral job of a
class with at most two roots and nine integrals, in one or two quartets.
The bench counts the cycles in which the product side looks for its next
set while that set is still in the read state (``early_look``), and
``run_slice.py`` fails the scenario on one FMA unit if the count is zero.

The scenario was run on the RTL and on a copy with the mutant's change
(``assign set_take = 1'b0 && switch_set;``), with one FMA unit and seed 1.

============ ============================ ========= ========= ==========
RTL          Result                       Values    Errors    early_look
============ ============================ ========= ========= ==========
As written   PASS                         530       0         12
Mutant       FAIL                         75        26        0
============ ============================ ========= ========= ==========

The mutant's first error was::

    FAIL value 50: got last 0 flag 0 ffffffffff941bc6, expected 200000006b495a000 at cycle 789

The other six scenarios and the accumulator bench pass on the mutant, so
``retake`` is the only test that catches it. Its cover check also failed on
the mutant, whose sets never enter the read state.

3.2 Reference clock inverted
----------------------------

The mutant inverts ``ref_clk`` at the bypass input of the core clock mux,
so in bypass and shift the core clock runs half a reference period late.
Every path from the core domain to the ports crosses through a synchroniser
or a held handshake, so in zero-delay simulation the shift moves events by
at most a cycle of the receiving clock, which no check at the ports can
tell from normal jitter of the crossing. This mutant is not equivalent and
stays a survivor of the sign-off benches. The clocks unit bench of
``eri_clock_reset`` now checks that every core clock edge comes with a
rising ``ref_clk`` in bypass and a rising PLL clock in func. On a copy of
the RTL with this mutant it fails 20 of 20 seeds, as it does with the PLL
input inverted instead, and it passes 20 of 20 on the RTL.

3.3 Flag write without a valid stage
------------------------------------

With the mutant, the accumulator writes ``flags[stage_entry[4]]`` in every
cycle. When no lane has a sum, ``eri_slice_prod`` drives the entry, value,
flag and write-only fields of the sum to zero. An idle stage then performs
a read-modify-write of entry 0 that adds zero, with the same forwarding as
a real sum, and stores entry 0's own flag again. An asynchronous reset that
cuts the pipeline leaves a real entry in stage 4, whose flag the mutant
writes during the reset. Every job after the reset starts with a first
quartet, which writes each entry before the drain reads it (ERI cluster
specification, section 2.3), so that flag is never read. No output can
change in the slice.

The accumulator unit bench holds the sum fields between sums instead of
clearing them. There the held value is added again in idle cycles, the
saturation sets the flag, and the mutant fails with 73 flag errors (``got 0
1 fffffffc1d8a613d, expected 0fffffffc1d8a613d``). The accumulator alone
therefore relies on its producer to clear the fields when ``sum_valid`` is
low.

3.4 Redundant terms in the control and the recurrence
-----------------------------------------------------

The other four survivors change a term that an invariant of the design
makes redundant. The invariants are checked in every cycle of the slice
unit bench, as listed in the table below.

=========== ===================================================== ============================
Mutant      Invariant that makes the term redundant               Check
=========== ===================================================== ============================
Slice 7     ``filling`` is high exactly when the set at           ``filling``
            ``fill_set`` is in the fill state, so that set is
            never free while a fill is in progress
Slice 93    The header is loaded at beat 0 and held until the     ``start``, ``shells``
            record's release, and a unit starts only during a
            fill, which begins at least a cycle after the header
            is complete, so ``lb`` loads the same value in every
            cycle of a unit's work and in the cycle before
Slice 108   ``k`` is zero outside ``SQ_LOAD`` and ``SQ_KET``,     ``ket``
            because ``SQ_IDLE`` clears it and the ket leaves
            with ``k_next`` zero
Top 107     ``i`` is zero from ``SQ_CONST`` to                    ``bra``
            ``SQ_ROW0_MIDDLE``, because ``SQ_IDLE`` clears it and
            only ``SQ_BRA`` changes it, and ``row_done_i`` is
            zero or ``i``
=========== ===================================================== ============================

Each check was shown to fire by forcing its invariant false in the
``retake`` run (``+break=NAME`` on the bench binary).

=========== ======================================================= ========
Break       First message                                           Messages
=========== ======================================================= ========
start       unit 0 starts on shells that changed a cycle before     1
shells      unit 0 shells changed while busy                        52
filling     filling 0 with set 0 in state 1                         71
bra         unit 0 bra index 1 in row 0                             9
ket         unit 0 ket index 1 outside the ket                      51
=========== ======================================================= ========

Copies of the RTL with each of the five changes of sections 3.3 and 3.4
were run through the whole slice unit bench on one FMA unit. Every slice
scenario passed on all five, as equivalence requires, and only the
accumulator bench failed on mutant 106, as section 3.3 explains.

4. Unit bench run
=================

The whole slice unit bench passed on the RTL with one, two and three FMA
units, with the invariant checks in place (22 runs, no failures). The
``retake`` scenario also passed on one FMA unit under Icarus. It reached
``early_look`` 12 times with one FMA unit, 8 times with two and never with
three, because three units read a long job too quickly for the next set to
be filled. The cover check therefore applies to one unit, the design's
value of ``FMA_UNITS``.
