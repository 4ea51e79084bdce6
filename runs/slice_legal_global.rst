.. ----------------------------------------------------------------------------
.. slice_legal_global.rst
.. Slice placement run slice-03
.. ----------------------------------------------------------------------------

==============================================
Slice global placement made legal for CI
==============================================

1. Cause
========

CI stops the slice at global placement and runs the floorplan check on that
database. On the database of slice-02 the check failed one item::

    FAIL  cells inside the 2.0 um macro keep-outs: 413

Tap insertion cuts the rows within 2 um of every macro, but the global placer
does not follow rows, and it also left cells across placement blockages drawn
over the same halos. The legal placement of the same run had no cell in a
keep-out.

2. Fix
======

The blockages were taken out again, and the global placement stage now ends
with ``detailed_placement`` after the scan chains are stitched. The placement
stage repairs and legalizes once more.

3. Run slice-03
===============

Run slice-03 repeated the floorplan and every later stage on the netlist of
slice-01. The table below gives the figures at the slow corner.

================================  ============  ============
Figure                            slice-02      slice-03
================================  ============  ============
keep-out items, global stage      413           0
setup WNS, global stage (ps)      +33.5         +33.1
setup WNS, placed (ps)            -10.3         -10.3
setup TNS, placed (ps)            -181.1        -181.1
worst register path, placed (ps)  not run       +33.6
================================  ============  ============

The floorplan check passed every item on both databases of slice-03, and
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passed on both.

A trial global route of the placed database (``make slice-congestion``) left
no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              514381        194236           37.76%             0 /  0 /  0
    M3              693742        268545           38.71%             0 /  0 /  0
    M4              533405         64922           12.17%             0 /  0 /  0
    M5              511371         64753           12.66%             0 /  0 /  0
    Total          2252899        592456           26.30%             0 /  0 /  0

With parasitics from that route, setup WNS was -59.5 ps and TNS -1139.8 ps.
SLVT cells made up 0% of the placed design, LVT 25.2% and RVT 74.8%.

4. Not checked
==============

No clock tree, detailed routing or extraction was run. The netlist predates
the current ``eri_fma``, which did not elaborate (run synth-02).
