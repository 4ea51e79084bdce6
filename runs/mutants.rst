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

The table gives the caught mutants of the default draw. The bar is the
sign-off command's.

================ ========= ========= ========= =====
Draw             Run 2     Run 3     Run 4     Bar
================ ========= ========= ========= =====
All modules      23 of 30  27 of 30  28 of 30  26
Control logic    17 of 20  18 of 20  18 of 20  14
================ ========= ========= ========= =====

Run 3 followed new checks in the bench: counter snapshot reset values, the
PLL control reset under both resets, one just-out-of-range job per class,
tiny values at negative scales, per-packet saturation flags, a table with
negative leading coefficients, and exact jobs in bypass mode.

Run 4 is the RTL of commit 022aff6, after the top-level timing fixes, with
the coverage bench added (``signoff run --only lock,design,bench,coverage,mutants``,
820 s for the mutants at four jobs). The survivors are those of run 3 listed
below, less ``x1_trow``, which is no survivor of run 4.

3. Survivors
============

The survivors of run 3 are listed below with the reason no test at the ports
catches them.

- ``eri_rw_engine`` ``x1_trow`` never reset. It is reloaded on every core
  edge from a signal that is held low during the reset synchroniser's two
  edges, so a stale value could add at most one stall cycle.
- ``eri_slice_prod`` ``start_step`` in the set-take logic. It only matters
  if a bank set were taken again within four cycles of its release, which
  four tried traffic patterns did not reach with one FMA unit.
- ``eri_clock_mux`` reference clock inverted. Every path from the core domain
  to the ports is asynchronous, so a half-period phase shift of the bypass
  clock does not show in zero-delay simulation. This is a weakness of the
  bench that only bypass-mode timing analysis covers.
- ``eri_slice_acc`` flag write without a valid stage, and ``eri_slice_rec``
  ``i_next`` in the row-0 state. Both behave as the RTL does: in an idle cycle
  the write stores entry 0's own flag again, and ``i`` is zero in both
  branches.
