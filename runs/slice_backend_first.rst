.. ----------------------------------------------------------------------------
.. slice_backend_first.rst
.. First clock tree, route and GDS of the slice, run slice-07
.. ----------------------------------------------------------------------------

=======================================
First clock tree and route of the slice
=======================================

1. Run
======

Run slice-07 takes the placed slice of the current RTL (slice-06) through
the new stages: clock tree, global and detailed route, final database with
fill and SPEF, GDS and the views for the top. The stages ran at four
threads while other runs loaded the machine, 78 minutes in all, 46 of them
in detailed route (peak 19.7 GB).

2. Clock tree
=============

The first tree clocked the SRAMs on a tree of their own and left some gated
branches about 30 ps early, and hold repair then needed 4,983 buffers,
because every chain hop below zero hold slack crossed from one clock leaf
to another. Three changes followed. The SRAM clock pins come off the tree
before it is built and each SRAM gets its own buffer from the nearest
register leaf. Clock gates that arrive early get delay buffers ahead of
them (73). The scan chains are reordered by clock leaf after the tree,
which cut leaf crossings from 6,295 to 1,074 and hold buffers to 816.

The insertion delay from ``core_clk`` over all 7,831 sinks, SRAM pins
included, is given below (ps).

============== ======= ======= ======= ======
Stage, corner  min     max     mean    skew
============== ======= ======= ======= ======
Tree, SS       286.7   327.8   304.9   41.2
Tree, FF       164.6   194.6   175.5   30.0
Routed, SS     265.0   308.4   283.3   43.3
Routed, FF     151.6   188.7   165.8   37.1
============== ======= ======= ======= ======

The plan gives a slice's tree 300 ps and the top's trunk about 250 ps of the
595 ps budget. The routed slice leaves the top 287 ps to its latest sink.

3. Timing and routing
=====================

The table gives the slack at each stage (ps).

=========================== ========== ========== ========== ==========
Stage                       SS setup   SS hold    FF setup   FF hold
=========================== ========== ========== ========== ==========
Tree, before repair         +25.8      -46.9      +221.6     -39.0
Tree, repaired              +18.8      +19.2      +205.0     +9.8
Global route                -15.9      +20.6      +170.2     +5.0
Global route, repaired      +10.3      +26.2      +181.1     +15.6
Detailed route, extracted   +27.0      +30.0      +187.7     +9.8
=========================== ========== ========== ========== ==========

Global route had no overflow on M2 to M5 (highest use 38%, on M3). The
detailed router started from 14,508 violations and ended with none after
five passes. The final slice has 50,110 cells without fill and taps, at
56.2% of the core.

4. Not checked
==============

The kit has no antenna rules, so the antenna repair had nothing to find.
Hold at FF ends at +9.8 ps in the flow and +7.6 ps in the sign-off's own
timing, against the 4 to 6 ps by which flat timing has been seen to read a
block worse than alone.
