.. -----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for chip assembly
.. -----------------------------------------------------------------------------

=============================
ERI cluster integration notes
=============================

1. Block
========

The ERI cluster ``eri_cluster`` is one hard block of 408.564 x 336.690 um
in top-22, placed 32 times on the chip. Each copy abuts its NoC router
along the south edge and takes APB, the reference clock, its reset and the
test pins on the north edge. It has the core supplies VDD and VSS and the
PLL's own supply VDDPLL, all fed from bumps above the block on M9. The
ports and their behaviour are given in the ERI cluster interface document,
and this note gives what chip assembly needs beyond that.

The latest complete top run is top-22, built on slice-14, the latest slice
run. Every figure below names the run it comes from. The slice is signed
off and the cluster is not (section 10).

2. Hand-off items
=================

``make handoff`` brings both levels up to date and writes every file into
one folder, with a subfolder for each level. ``make handoff-folder`` writes
the folder from the final files as they stand, and ``HANDOFF_TOP_BUILD``
points it at an earlier run. The latest folder holds top-12 and slice-11.
It was written with ``make -j2 handoff-folder HANDOFF_TOP_BUILD=build/top12``,
and its cluster is 409.428 um wide against 408.564 um in top-22. The items
and their state in that folder are listed below.

=========== ============================================= ======================= ==================================
Level       Files                                         Make target             State
=========== ============================================= ======================= ==================================
eri_slice   ``eri_slice.gds``, ``eri_slice.v``            ``slice-final``         slice-11, signed off
eri_slice   ``eri_slice.lef``, ``eri_slice_ss.lib``,      ``slice-views``         from the routed slice-11, one
            ``_tt.lib``, ``_ff.lib``                                              session a corner
eri_slice   ``eri_slice_ss.spef``, ``_tt.spef``,          ``handoff``             slice-11
            ``_ff.spef``, ``eri_slice_func.sdc``,
            ``_bypass.sdc``, ``_shift.sdc``
eri_cluster ``eri_cluster.gds``, ``eri_cluster.v``        ``top-final top-gds``   top-12, not signed off
eri_cluster ``eri_cluster.lef``, ``eri_cluster_ss.lib``,  ``top-views``           from top-12, one session a corner
            ``_tt.lib``, ``_ff.lib``
eri_cluster ``eri_cluster_ss.spef``, ``_tt.spef``,        ``handoff``             top-12
            ``_ff.spef``, ``eri_cluster_func.sdc``,
            ``_bypass.sdc``, ``_shift.sdc``
eri_cluster ``pin_plan.txt``                              ``pin-plan``            top-12 and slice-11
eri_pll     ``eri_pll.lef``, ``eri_pll_ss.lib``,          ``views``               estimates from given figures
            ``_tt.lib``, ``_ff.lib``, ``eri_pll.sv``
all         read-back of every file above                 ``handoff-check``       27 of 27 sessions pass on
                                                                                  top-12 and slice-11
=========== ============================================= ======================= ==================================

The read-back opens each file in the tool an integrator would use: KLayout
for GDS, OpenROAD for LEF, OpenSTA for Liberty and for each netlist with
its SPEF at every corner and its SDC in every mode. A missing or unreadable
file fails it, and an SDC whose core clock period or ``test_mode`` value
does not match its mode fails it too. ``make handoff-check-bad`` runs it on
a copy with a cut LEF, a cut SPEF, a swapped SDC and a missing Liberty, and
passes only when all four are caught.

3. Abutment with the NoC router
===============================

The 384 NoC data pins and the eight NoC control pins lie on the south edge
in the router's order. Each group of 32 data bits runs from its lowest bit
in the west to its highest bit in the east, two inbound groups are followed
by one outbound group, and the control pins sit in the middle below the
spine. The groups as placed in top-12 are given below, with x as pin
centres from the block's south-west corner.

===== ================================================ ========= =========
Group Pins                                             x from    x to
===== ================================================ ========= =========
0     ``noc_in_data[31:0]``                            0.336     32.784
1     ``noc_in_data[63:32]``                           33.488    65.296
2     ``noc_out_data[31:0]``                           67.408    99.024
3     ``noc_in_data[95:64]``                           99.728    132.112
4     ``noc_in_data[127:96]``                          132.880   165.200
5     ``noc_out_data[63:32]``                          167.376   198.352
..    ``noc_clk``, ``noc_rst_n``, ``noc_in_valid``,    199.248   210.064
      ``noc_in_last``, ``noc_in_ready``,
      ``noc_out_valid``, ``noc_out_last``,
      ``noc_out_ready``, in this order
6     ``noc_in_data[159:128]``                         212.368   243.472
7     ``noc_in_data[191:160]``                         244.176   275.280
8     ``noc_out_data[95:64]``                          277.392   309.712
9     ``noc_in_data[223:192]``                         310.416   342.864
10    ``noc_in_data[255:224]``                         343.568   375.248
11    ``noc_out_data[127:96]``                         377.424   409.104
===== ================================================ ========= =========

Every edge pin is a 0.032 x 0.400 um rectangle on M7 at the block edge,
centred on an M7 track (0.064 um pitch). Pins stand at least four tracks
(0.256 um) apart and never on the tracks under the block's M7 supply strap
pairs, which repeat every 5.0 um. The data pins are spread evenly over
their 33.1 um group, at least 0.704 um apart in top-12. The exact position
of every pin is listed in ``pin_plan.txt``.

The 128 north pins lie between x = 122.896 and 177.616 um in top-12, all
west of the PLL halo, in the order ``scan_in[0]``, ``scan_out[0]`` to
``scan_in[19]``, ``scan_out[19]``, then the APB pins, then ``ref_clk``,
``core_rst_n``, ``pll_bypass``, ``test_mode`` and ``scan_en``. No pin lies
on the west or east edge.

4. Clocks, modes and resets
===========================

The four clocks are asynchronous to one another, and every crossing inside
the block goes through a synchroniser, a Gray-coded pointer or a handshake.
They are listed below.

============= ================================== ========================================
Clock         Source                             Period
============= ================================== ========================================
``noc_clk``   port, from the router              1.0 ns, 10 ns in shift
``apb_pclk``  port                               10 ns
``ref_clk``   port                               10 ns
``core_clk``  PLL (``ref_clk`` times 8 at reset) 1.25 ns in func, ``ref_clk`` in bypass
                                                 and shift
============= ================================== ========================================

The constraints assume 40 ps of setup and 10 ps of hold uncertainty on
every clock. The modes are set by static pins, which may change only while
every reset is asserted, as below.

========= ============= =========== ============== ========================================
Mode      ``test_mode`` ``scan_en`` ``pll_bypass`` Core clock
========= ============= =========== ============== ========================================
func      0             0           0              PLL, 800 MHz
bypass    0             0           1              ``ref_clk``, 100 MHz
shift     1             1           free           ``ref_clk``, every clock at 100 MHz
========= ============= =========== ============== ========================================

Each domain has its own active-low reset (``noc_rst_n``, ``apb_presetn``,
``core_rst_n``), asserted asynchronously and released through a two-stage
synchroniser in its own clock. Every reset must be held asserted for at
least 160 ns, which is 16 cycles of the 10 ns clocks. The PLL control
registers return to enable at a multiplier of 8 only while both
``apb_presetn`` and ``core_rst_n`` are asserted, so the core clock starts
at 800 MHz without software. In func the core domain also stays in reset
until the PLL reports lock. What each reset does at the ports is given in
the ERI cluster interface document, section 6.

5. Port budgets and loads
=========================

The block's constraints time its ports against the budgets below. Each
delay counts from the mean arrival of its clock at the block's own
registers, so the written SDC of each mode names the register nearest
that mean as its reference pin. Every minimum delay is zero.

============================== ============ ============== =========== ============
Ports                          Clock        Modes          Input, max  Output, max
============================== ============ ============== =========== ============
NoC data and control           ``noc_clk``  func, bypass   400 ps      450 ps
NoC data and control           ``noc_clk``  shift          5,000 ps    5,000 ps
APB                            ``apb_pclk`` every mode     5,000 ps    5,000 ps
Scan chains 0 to 16            ``core_clk`` func           625 ps      625 ps
Scan chains 0 to 16            ``core_clk`` bypass, shift  5,000 ps    5,000 ps
Scan chain 17                  ``noc_clk``  func, bypass   500 ps      500 ps
Scan chain 17                  ``noc_clk``  shift          5,000 ps    5,000 ps
Scan chain 18                  ``apb_pclk`` every mode     5,000 ps    5,000 ps
Scan chain 19                  ``ref_clk``  every mode     5,000 ps    5,000 ps
============================== ============ ============== =========== ============

Every input is driven by ``BUFx4_ASAP7_75t_R``. The NoC outputs are
loaded with 5 fF in func and bypass, because the router abuts them. Every
other output, and the NoC outputs in shift, take 10 fF. The three resets are asynchronous and bounded
only by a maximum delay of 1.0 ns to their synchronisers.

6. Supplies, bumps and IR budget
================================

VDD and VSS are at the kit's core voltage (0.63 V at SS, 0.7 V at TT,
0.77 V at FF). VDDPLL is at core voltage too, draws 3 mA and must come from
its own bump over the PLL. The block draws 345.6 mW at TT on the sustained
workload in func (top-22 sign-off, slices included), about 0.49 A.

The block's grid ends in a mesh on M8 and M9, each net in 2 um straps on
a 5 um pitch. The bumps stand in a checkerboard on a 40 um pitch, lined up
on the PLL centre, where the bump is VDDPLL. The centre lies at
(204.714, 321.690) um in top-12. Only sites whose 16 um pad lies wholly on
the block are used, which gives the count below.

======== ======== ================================================
Net      Bumps    Sites
======== ======== ================================================
VDDPLL   1        the PLL centre
VDD      35       (c + r) even, c from -4 to 4, r from -7 to 0
VSS      36       (c + r) odd
======== ======== ================================================

A site lies at x = 204.714 + 40c um and y = 321.690 + 40r um. A copy must
be placed so that these sites fall on the chip's bump grid with the same
phase, because a shift by one pitch swaps VDD and VSS.

The static IR budget of the core rails is 3% in all, and 2% on VDDPLL. It
is shared out as below and measured from ideal sources at the bump sites,
so the drop in the bumps, the package and the chip grid above M9 is the
chip team's own share and comes on top.

================================ ======== =======================================
Part                             Budget   Measured in
================================ ======== =======================================
Slice, inside its outline        1.0%     slice sign-off
Top, bumps to the slice pins     2.0%     top sign-off
Block, slice plus top            3%       own check on both sign-off reports
VDDPLL                           2%       top sign-off
================================ ======== =======================================

The sign-off assumes 4 mW for each table SRAM, 2 mW for each slice SRAM,
1.5 mW for each crossing SRAM and 2.1 mW for the PLL, added to the cells'
power on the sustained workload.

7. Keep-outs and the PLL halo
=============================

Signals inside the block route on M1 to M7, and M8 and M9 carry only its
supply mesh under the bumps. The LEF gives the block's own shapes on M1 to
M9 as obstructions, so chip signals are not planned to cross it.

The PLL is a 30 x 30 um block at the north end of the spine with a 10 um
halo. No signal crosses the PLL or its halo on M1 to M7 but the PLL's own
nets, which reach its south pins through a corridor on M4 and M5. Over the
PLL the VDD mesh gives way to a VDDPLL and VSS grid on M8 and M9, so the
chip grid must not join VDD to the straps there.

8. Test
=======

Scan uses 20 mux-D chains from ``scan_in[i]`` to ``scan_out[i]``. In
shift every clock runs at 100 MHz and the core clock comes from
``ref_clk``. The kit's scan flip-flops have an inverting output only, so a
chain inverts once per flip-flop, and the chains hold no other inverter. A
chain of odd length therefore returns its input inverted. The chains of
top-12 and slice-11 are listed below, as traced in the final netlists. The
scan check of ``make checks`` shifts a pattern through each of them and
sees the same lengths and inversions.

======== ============================================ ========== =========== ==========
Chains   Through                                      Clock      Flip-flops  Output
======== ============================================ ========== =========== ==========
0 to 3   ``u_slice_nw``, its chains 0 to 3            core_clk   1,954 each  true
4 to 7   ``u_slice_sw``, its chains 0 to 3            core_clk   1,954 each  true
8 to 11  ``u_slice_ne``, its chains 0 to 3            core_clk   1,954 each  true
12 to 15 ``u_slice_se``, its chains 0 to 3            core_clk   1,954 each  true
16       spine, core domain                           core_clk   16,480      true
17       spine, NoC domain                            noc_clk    1,242       true
18       spine, APB domain                            apb_pclk   92          true
19       spine, reference domain                      ref_clk    27          inverted
======== ============================================ ========== =========== ==========

Chain 16 is more than eight times longer than a slice chain and sets the
shift time, about 165 us at 100 MHz.

9. What the views rest on
=========================

The views carry the following assumptions, and figures from them are
estimates where noted.

* The SRAMs (``fakeram7_256x256``, ``fakeregfile_64x64``,
  ``fakeram_256x64``, ``fakeregfile_128x64``) are the kit's generated
  macros. Their Liberty is typical only and serves every corner, with a
  derate of 10% instead of 5% on their arcs. The kit has no layout for
  them, so they are empty cells in both GDS files.
* The PLL's LEF and Liberty are written from given figures: a 30 x 30 um
  block, ``enable`` and ``mult`` sampled on ``ref_clk`` with 150 ps setup
  and 100 ps hold, 0.6 fF on each input and 1.0 fF on ``ref_clk``. These
  are estimates, and ``eri_pll.sv`` is a behavioural model. The PLL is an
  empty cell in the GDS.
* The kit has one set of OpenRCX extraction rules for every corner. The
  SPEF of each corner is extracted from it in a session of its own, so the
  three files of a level hold the same parasitics, and only the Liberty
  tells the corners apart.
* The cluster's LEF, Liberty and SPEF in the folder come from top-12,
  which was placed and routed on an abstract of slice-11 written before
  its routing, and whose netlist predates the last three of the four RTL
  changes made after RTL freeze (ERI cluster specification, section 7).
  Its timing at the NoC ports and its routing are therefore top-12's,
  while section 10 gives top-22's.
* The slice views come from the routed slice-11. Each corner's Liberty was
  written in its own session.

10. Known misses
================

The cluster misses the limits below on the latest database judged by the
sign-off, run top-22 after its ECO, with slice-14. The slice misses none.

======================================= ================ ================================================ ===========================
Figure                                  Limit            Measured                                         Run
======================================= ================ ================================================ ===========================
Routing violations (sign-off's check)   0                2, M4 spacing at the rd_out[0] pins of two       top-22 sign-off
                                                         table SRAMs, 48 nm from the SRAM abutting below
Data pin slew at SS                     320 ps           389.7 ps, 77 pins, enables of the register       top-22 sign-off
                                                         file's clock gates
Clock pin slew at TT                    60 ps            149.7 ps, 75 of 17,888 pins                      top-22 sign-off
Core clock skew, flat                   100 ps           105.0 ps TT, 117.8 ps FF (97.3 ps SS)            own check, top-22, slice-14
Flat timing across both levels          0                not run on top-21 or top-22 (top-20: -136.7 ps   own check, top-20, slice-12
                                                         setup on scan inputs in func, -28.7 ps hold
                                                         at FF)
======================================= ================ ================================================ ===========================

Setup and hold are met at sign-off in every mode and corner (+9.8 ps at
SS, +1.1 ps at FF), LVS passes, DRC has no class beyond a stock block's
in the windows it reads, and the static IR drop is 1.66% at the top
(top-22 sign-off). Sign-off's DRC reads 279 of the die's 1,394 windows
and its deck drops the M1 to M3 spacing markers that touch an edge
shorter than 36 nm; the project's own check finds no gap under 18 nm on
M1 to M3 anywhere in the GDS of either level (top-22, slice-14). The
deck's larger spacings for short edges, and every other rule outside the
windows, were not judged. The inbound crossing's refusal path of the
clear handshake is only weakly exercised by the reset bench
(runs/reset_handling.rst, section 3).

Two figures differ from the plan without missing a limit. The die is
408.1 x 336.7 um against about 330 x 285 um, and with one FMA unit per
slice the block completes 1.6 billion integral-roots per second, half the
planned 3.2 billion.

Up to run top-19 the global router took the clock tree's nets together
with the signals and led those over the root-weight unit's register file
round its congestion, so that the file's clock leaves arrived up to
100 ps late, and the hold buffers for that skew crowded the same region.
The flow now routes the tree's nets again on their own after each global
route, which took the flat insertion delay from 612.7 to 565.6 ps at SS
(limit 595 ps) and the skew from 190.2 to 127.4 ps (top-19 to top-20).
Top-22 reads 550.9 ps at SS, and its skew is 97.3 ps at SS, 105.0 ps at
TT and 117.8 ps at FF, from ``u_clocks.table_clock_enable`` to the
latest registers. The IR split of top-22 with slice-14 is 2.23% on VDD
and 2.41% on VSS against 3% (own check).
