.. ----------------------------------------------------------------------------
.. slice_test_pins.rst
.. Slice placement runs slice-01 and slice-02
.. ----------------------------------------------------------------------------

=====================================================
Slice placement with the test pins timed as data
=====================================================

1. Run slice-01
===============

The first placement of ``eri_slice`` (54,666 cells after synthesis, 7,821
flops, core 143.8 x 167.7 um) reported a setup WNS of -1070 ps at the slow
corner. The flow times the slice in the ``impl`` mode of the slice SDC, which
has the functional clock of 1.25 ns and leaves ``test_mode`` and ``scan_en``
free, so that the scan arcs stay live for repair. Both pins then carried the
full 750 ps input budget. Every failing endpoint was an SE pin of a scan flop,
reached from ``scan_en`` through a string of slew buffers that
``repair_design`` had built across the core.

The tool reported::

    4_place    wns -1070.3  tns -2092458.8  hold 12.1  (ps)

    750.0  750.0 v input external delay
     19.4  769.4 v scan_en (in)
     49.2  818.5 v wire1103/Y (BUFx16f_ASAP7_75t_R)
    ...
     63.4 2222.4 v load_slew1063/Y (BUFx16f_ASAP7_75t_R)
      3.4 2225.8 v u_acc.g_ram[0].u_ram.rdata[14]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Both pins are static and are held by case analysis in func, bypass and shift,
so none of their paths is ever signed off. Timed from the same database with
those paths cut, the worst setup slack was -7.3 ps, on the recovery check of
the accumulator's drain pointer from ``core_rst_n``, and the worst register
path had +40.9 ps.

2. Fix
======

The ``impl`` mode of the slice SDC now cuts every path from ``test_mode`` and
``scan_en`` with a false path, with its reason written above it. The signed-off
modes are unchanged. ``repair_design`` still buffers both nets for slew and
fanout.

3. Run slice-02
===============

Run slice-02 repeated the floorplan, power grid and placement stages on the
netlist of slice-01. A later ``eri_fma`` did not elaborate (see the record of
run synth-02), so synthesis was not repeated.

The table below compares the two placements at the slow corner.

========================  ============  ============
Figure                    slice-01      slice-02
========================  ============  ============
setup WNS (ps)            -1070.3       -10.3
setup TNS (ps)            -2092458.8    -181.1
hold WNS, ideal (ps)      +12.1         +19.4
utilization (%)           52.9          52.9
========================  ============  ============

The worst path of slice-02 is again the recovery check from ``core_rst_n``
into ``u_acc.drain_pointer[8]``. The reset leaves its port buffer at 816 ps
and passes seven slew buffers across the core before it reaches the
accumulator at the east edge::

    750.0  750.0 ^ input external delay
     64.3  816.4 ^ input4662/Y (BUFx2_ASAP7_75t_L)
     82.8  899.2 ^ wire1111/Y (BUFx16f_ASAP7_75t_R)
    ...
     52.6 1234.3 ^ load_slew1105/Y (BUFx16f_ASAP7_75t_R)
                 -10.3   slack (VIOLATED)

This lies within the placement goal of -62 ps. Timing repair after the clock
tree, or a reset tree built from the port, is expected to recover it.

4. Not checked
==============

No clock tree, routing or extraction was run, so clocks are ideal and wires
are estimated from placement. Congestion was not measured on these runs.
