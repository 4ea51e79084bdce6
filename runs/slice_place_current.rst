.. ----------------------------------------------------------------------------
.. slice_place_current.rst
.. Slice placed from the current RTL, runs slice-04 and -05
.. ----------------------------------------------------------------------------

=====================================
Slice placement of the current RTL
=====================================

1. Runs slice-04 and slice-05
=============================

The slice was synthesised from the RTL with the clock gates of the
recurrence and product units and the fixed ``eri_fma``, then taken through
scan, floorplan, power grid and placement (slice-04), and through a trial
global route with its parasitics (slice-05). The first attempt stopped in
scan insertion::

    Error: floorplan.tcl, 23 scan_replace: no scan rule for
    g_rec\[0\].u_rec.g_register\[0\].g_half\[0\].u_gate.u_icg (ICGx1_ASAP7_75t_R)

An ICG has no scan twin and needs none, because its test enable is tied to
``test_mode``, so scan insertion now leaves clock gates in place.

2. Results
==========

The table compares the last run on the old netlist with the current one.
Slack is at the slow corner with ideal clocks.

=================== ==================== ====================
Figure              slice-03             slice-04 / slice-05
=================== ==================== ====================
Cells (synthesis)   54,666               43,362
Core (um)           143.8 x 167.7        138.1 x 160.9
Utilisation         52.9%                53.1%
WNS, placed         -10.3 ps             +94.5 ps
WNS, global route   -59.5 ps             +55.8 ps
TNS, global route   -1,139.8 ps          0
Hold                +19.4 ps             +12.2 ps
Overflow            0                    0 (24% usage)
=================== ==================== ====================

The fall in cells comes from the clock gates, which replace an enable
multiplexer on each gated register. The worst path before routing is the
recovery of ``core_rst_n`` through a buffer chain to the accumulator's drain
registers.

3. Not checked
==============

No clock tree, detailed route or sign-off timing has been run on this
netlist.
