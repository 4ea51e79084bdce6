.. ----------------------------------------------------------------------------
.. top_clock_tree.rst
.. Core clock trunk and branch balance, runs top-08 to top-10
.. ----------------------------------------------------------------------------

==================================
Core clock trunk and branch balance
==================================

1. Starting point
=================

The first top clock tree (top-08) ran a straight diagonal of repeaters from
the core gate to each slice clock pin and balanced the other branches to
the mean arrival of the spine's registers. Three faults showed in its
reports.

- The south slices' pins were reached 373 to 383 ps after the PLL, and the
  slice's own tree (314 ps in the slice-07 Liberty) put their registers at
  about 690 ps, against 595 ps.
- Legalisation stopped on repeaters placed over the table SRAMs::

      [ERROR DPL-0036] Detailed placement failed.

- In a development run of the same script on the top-07 floorplan, core
  registers spread from 155 to 747 ps, and setup ended at -198 ps after
  the tree stage's repair.

A trace of the clock path to ``u_slice_sw/core_clk`` in that run gave the
budget: the mux output at 65 ps, two tree buffers on the mux output to
137 ps, the RVT core gate to 199 ps, a BUFx24 root with 13 loads to 254
ps, a second head buffer beside it to 283 ps, and four BUFx16f repeaters
about 60 um apart to 448 ps.

2. Changes
==========

============================================ ==========================================
Cause                                        Change (flow/top/cts.tcl, unless named)
============================================ ==========================================
diagonal trunk over the table SRAMs          L-shaped branches down the spine's centre
                                             and across, a repeater every 100 um moved
                                             back along the path until clear of macros
                                             and hard blockages
head buffer beside the root on every branch  first repeater 100 um along the path
RVT mux and gate, LVT trunk buffers          SLVT AO22x2 mux, ICGx4 core gate, BUFx24
                                             root and BUFx16f repeaters
slice tree 265 to 308 ps in LVT              SLVT clock buffers in the slice
                                             (flow/slice/settings.tcl)
branches balanced to the spine's mean        spine tree hung on the root as a branch,
                                             every branch padded up to the latest one
pad count from a first pad's step            first count at 30 ps a pad, then rounds
                                             that re-read the target from the unpadded
                                             branches and add at the measured step
hold repair allowed to cost setup            hold repair without setup loss, margin 5 ps
============================================ ==========================================

The pad rounds were first written with a 15 ps assumption, which in a
development run on the top-09 placement overshot every padded branch to
700 to 913 ps (a pad gives about 25 ps at SS). The 30 ps start with
re-read targets brought all branches within 519 to 546 ps on the slice-07
views.

The first run with hold repair allowed to cost setup put twelve hold
buffers into the carry path of the 64-bit cycle counter in ``u_apb.u_core``
and took setup from -101 ps after the tree to -257 ps after repair.

3. Result
=========

Run top-10 builds the tree on the top-09 floorplan with the slice-08
views, whose own tree takes 267 ps in the slow Liberty. The figures are
from the tree stage's reports, at the slow corner with placement
parasitics.

=================================== ============== ==============
Figure                              first tree     top-10
=================================== ============== ==============
Trunk to the south slice pins       377 to 383 ps  228 ps
Branch totals, slow                 422 to 697 ps  472 to 495 ps
Spine core registers, slow          155 to 747 ps  457 to 520 ps
Spine core registers, fast          85 to 495 ps   267 to 345 ps
Setup after the tree stage          -198 ps        -4.3 ps
Hold after the tree stage           -45.2 ps       -2.0 ps
Legalisation                        DPL-0036       clean
=================================== ============== ==============

The first tree's trunk and branch figures are from top-08, which stopped
in legalisation; its register spread, setup and hold are from a
development run of the same script on the top-07 floorplan, which
legalised. The register figures leave out the slices' own trees, which the flat check
of insertion delay and skew adds (see the targets table in the README).
Branches that end short of the target by less than one pad (25 ps) stay
short, since counts round down.
