.. -----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for chip assembly
.. -----------------------------------------------------------------------------

=============================
ERI cluster integration notes
=============================

1. Block
========

The ERI cluster is one hard block, placed 32 times on the die. Each copy
abuts its NoC router on the south edge and takes APB, the reference clock,
its reset and the test pins on the north edge. It has two core supply nets,
VDD and VSS, and the PLL's own supply VDDPLL, each fed from bumps above the
block on M9. The ports and their behaviour are given in the ERI cluster
interface document. This note gives what chip assembly needs beyond that.

2. Hand-off items
=================

The items below are built by ``make`` from the repository. The table gives
their state at the commit named in the README.

===================================== ================================================ ===============================
Item                                  Produced by                                      State
===================================== ================================================ ===============================
Slice netlist, routed database, GDS    ``make slice-final``                             built, routed clean
Slice LEF and Liberty (per corner)    ``make slice-views``                             from the routed slice, one
                                                                                       session a corner
Top netlist and placed database       ``make top-place``                               placed
Top routed database and GDS           ``make top-final``                               not built (clock tree stage
                                                                                       stops)
PLL LEF and Liberty (SS, TT, FF)      ``make views``                                   built
Pin plan                              ``flow/top/floorplan.tcl``                       built into the floorplan
Slice port budgets                    constraints of the slice, section "port budgets" written
Constraints by mode                   constraints of both levels, ``SDC_MODE``         func, bypass, shift
Flat timing with parasitics           ``make check-flat-timing``                       written, waits for the top
===================================== ================================================ ===============================

3. Clocks and timing at the boundary
====================================

The router's clock ``noc_clk`` times both NoC streams. Inputs arrive 400 ps
after its edge and outputs must be captured 450 ps before the next, since
the router abuts the block. APB pins take 5 ns each way. ``ref_clk`` feeds
the PLL and, in bypass and shift, the core clock. All four clocks are
asynchronous to one another, and every crossing inside the block is bounded
by a maximum delay of 1.0 ns.

The slices' links to the spine run register to register. Each side keeps
40% of the 1.25 ns period for clock-to-output, logic and wire inside its
own outline, and the remaining 20% covers the channel wire and the skew
between the two levels' clock trees. The slice's constraints therefore
place its inputs 750 ps after the mean clock edge and require its outputs
750 ps before the next.

4. Power
========

The core supply is at the kit's nominal voltage. The PLL draws 3 mA from
VDDPLL, which must come from its own bumps over the PLL. The power assumed
for the SRAMs in IR analysis is 2 mW for each 256x64 and 128x64 macro, 4 mW
for each 256x256 and 1.5 mW for each two-clock macro. The static drop budget
is 1.0% inside a slice and 2.0% at the top, 3% in all, and 2% on VDDPLL.

5. Test
=======

Scan uses 20 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run
through the slices, four per slice, and chains 16 to 19 through the spine's
core, NoC, APB and reference domains, each on its own clock. In shift mode
(``test_mode`` and ``scan_en`` high) every clock runs at 100 MHz, the core
clock from ``ref_clk``. The flip-flops of ASAP7's scan library have an
inverting output only, so each chain inverts at every flip-flop, and a
pattern tool must account for the parity of each chain's length.

6. Known limits
===============

The points below differ from the plan and matter for assembly.

- The block is larger than planned, because the spine's logic is about five
  times its estimate. The die and spine sizes are given by the top floorplan
  of the run named in the README.
- With one FMA unit per slice, the cluster completes 2 integral-roots per core
  cycle (1.6 billion per second), half the plan's figure.
- The top has no clock tree yet, so no top figure here rests on routed
  parasitics. The north pins all lie west of the PLL halo, in the order
  scan chains 0 to 19, APB, then ``ref_clk``, ``core_rst_n``,
  ``pll_bypass``, ``test_mode`` and ``scan_en``.
