.. ----------------------------------------------------------------------------
.. top_place_first.rst
.. First placements of the cluster top, runs top-01 to -03
.. ----------------------------------------------------------------------------

=================================
First placements of the top level
=================================

1. Spine too small for its logic (top-01)
=========================================

At the planned die of 330 x 285 um with a 90 um spine, global placement
stopped::

    [ERROR GPL-0301] Utilization 258 % exceeds 100%.

The spine's own logic synthesised to 139,964 cells at the time, against
16,000 planned, most of it in the dispatcher's four record buffers. With the
spine widened to 181 um the top placed with WNS -323 ps, the worst path
running through the record buffer's 69-fanout beat select. The record buffers
were then rewritten as shift-register FIFOs read from their head, which took
the dispatcher from 66,932 to 52,859 cells and removed that select.

2. Real sizes (top-02, top-03)
==============================

The slice flow now writes the slice's LEF and Liberty from its placed
database (142.5 x 165.6 um with its margins, ideal clocks). The first top
placement on those views read WNS -2,533 ps on ``scan_in`` into the slices,
because the unbuffered slice clock net gave a clock path of 2.7 to 4.7 ns in
the timing model. The view generator strips those two arcs and stops if it
does not find them.

The spine width is derived from its cells (10,765 um^2 at synthesis, 20%
added for the tree and repair, 62% target) and the area its macros and the
PLL halo block (17,243 um^2). The table gives the result.

=========================== =============== ================
Figure                      Plan            top-02 / top-03
=========================== =============== ================
Die (um)                    330 x 285       398.6 x 336.4
Spine width (um)            90              113.6
Spine's own cells           16,000          78,252
Spine utilisation           ..              51.1%
WNS placed / global route   within -62 ps   -315.3 / -239.0 ps
TNS placed / global route   ..              -8.8 / -18.2 ns
Hold                        ..              +1.3 / +13.0 ps
Global-route overflow       0               7,088
=========================== =============== ================

The die is taller than planned because the slices are 165.6 um high, not
140, and wider because the spine is.

3. Worst paths and next fixes
=============================

The worst paths of top-03 are listed below with the fix each calls for.

- ``noc_clk``, -180 ps: ``u_noc_out.buffer_head`` through a 4-to-1 select to
  ``noc_out_data[124]``, then about 320 um of wire to the pin. The data
  output must leave straight from a register placed at the south edge.
- ``core_clk``, -239 ps: ``u_dispatch.u_engine.rr_insn[12]`` to
  ``operand_c[22]``, 28 logic levels through the register-file read port and
  range reduction. A further engine stage costs about 93 cycles per five-root
  quartet, which the workload's record margin (about 72 cycles) cannot take
  without assigning jobs earlier.
- APB to core crossing, -31 ps against its 1.0 ns bound:
  ``u_apb.command_address`` to ``u_apb.u_core.read_data``.
- Overflow clusters on M4 and M7 beside the PLL halo, where the north pins
  and the halo's corridor meet, and along the south pins.

4. Not checked
==============

No clock tree or detailed route was built. Every figure rests on the
slice's ideal-clock views and estimated wires, so all are estimates.
