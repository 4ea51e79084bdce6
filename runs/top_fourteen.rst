==========================================================
Run top-14: no top obstruction over the slices, to sign-off
==========================================================

1. What ran
===========

The top was rebuilt from the floorplan on the current RTL and the routed
slice's views (slice-11), with the denser grid over the crossing SRAMs, and
taken through detailed route, the ECO stage, the final stage, GDS and
sign-off. The flow is that of commit be4d929.

2. Global-route overflow
========================

Top-13 left 1,159 overflows, 1,072 of them on vertical M7 edges over the
south slices, in grid rows that line up with the slice's own M6 supply
straps, where the router reported a capacity of 0. The router's resource
table showed no reduction on M7 at all, so the zero came from the
obstructions of other layers. Global routes of one placement were made with
the variants below, the first five on top-12's placement with the supply
wiring removed, the last three on this run's clock tree database with its
grid.

==============================================================  ========
Variant                                                          Overflow
==============================================================  ========
Top obstructions M1 to M5 over every slice (as before), no grid      753
Same, slice's small M4 and M5 obstructions removed                   753
Top obstructions as the complement of the slice's own                753
Top obstructions on M5 only, no grid                                   0
Top obstructions on M1 to M4 only, no grid                             0
Top obstructions on M4 and M5, with grid                              47
Top obstruction on M4 only, with grid                                 43
No top obstruction over the slices, with grid                          0
==============================================================  ========

With a top obstruction over a slice on one of the slice's own layers, the
router took the rows of the slice's supply straps, where the abstract has
most of its M3 to M5 obstruction shapes, down to no vertical capacity, and
the 384 NoC nets that climb on M7 from the south pins overflowed there. The
obstructions were laid when the top was placed on a pre-route abstract,
whose shapes did not yet cover the slice's routing. The top now reads the
routed slice's abstract, which covers its own shapes on M1 to M5, so the top
lays no obstruction of its own. The first global route of this run had no
overflow (top-13: 1,149).

3. Clock tree and global route
==============================

The clock tree stage gave the figures below, as the top's own estimate with
placement parasitics and the slice's tree from its view.

==========================  ==================  ==================
Figure                      top-13              top-14
==========================  ==================  ==================
core_clk registers, SS      427.8 to 500.5 ps   432.3 to 498.3 ps
core_clk registers, FF      250.8 to 330.1 ps   253.5 to 326.2 ps
noc_clk registers, SS       116.6 to 181.1 ps   118.6 to 146.5 ps
Setup / hold after CTS      -4.7 / -2.5 ps      -10.3 / +2.6 ps
Overflow, first route       1,149               0
Setup / hold, first route   -55.5 / -110.1 ps   -54.7 / -79.8 ps
Setup / hold after repair   +3.5 / -35.8 ps     +2.0 / -53.3 ps
Hold buffers at repair      773                 1,276
==========================  ==================  ==================

Hold repair at global route reaches its 5 ps margin on the first route,
but the top is then routed again for the moved and new cells, and hold on
the new route is worse by 40 to 60 ps. A second hold pass on the new route,
inside the router's incremental mode so that only touched nets would be
routed again, found 3,881 endpoints under a 10 ps margin and had not
finished its first iteration after 23 minutes, because every buffer it adds
is routed before the next timing update. It was stopped, and the detailed
route started from the database with -53.3 ps of hold at FF.

The worst hold endpoints are the register file's own inputs, for example:

::

  u_dispatch.u_engine.register[61].value[18]$_DFF_P_/D   -53.3 ps (FF)
  launch  wb_value[18]/CLK                               274.2 ps
  capture register[61].value[18]/CLK                     432.9 ps
    register[61] gate/GCLK                               292.3 ps
    clkbuf_0_...register[61]...gated_clk/Y   fanout 4, 57.8 fF, 16.0 ps
    clkbuf_2_3__f_...gated_clk/Y             fanout 9, 16.7 fF, 120.3 ps

Each of the 63 registers has its own clock gate, and the placer lays the
file out by bit, next to each bit's read selects, so the 32 flops behind one
gate spread over the whole file and its subtree has wires of a few hundred
micrometres. On the global route one stage of that subtree takes 120 ps at
FF, so the register's clock arrives 159 ps after the write-back register
that feeds it. The tree stage, which estimates clock wires along their
Steiner trees, saw none of this. The same subtrees set the skew of the
spine's own tree.

4. Detailed route
=================

The detailed route ran on fourteen threads from the database above and was
stopped after its second pass, because it followed top-12's course and
would not have reached zero.

==========  ==================  ==================
Pass        top-12              top-14
==========  ==================  ==================
0           46,915              50,406 (43.5 min)
1           14,187              16,735 (67.1 min)
2           12,195              stopped
==========  ==================  ==================

After the second pass the violations were mostly on M2 to M4 (eolKeepOut
3,279 on M2, 1,931 on M4; metal spacing 1,729 on M3; shorts 980 on M2, 847
on M3 and 656 on M4). No report of their positions was written, since the
router writes it only at its end. With the register file spread by a
partial blockage at 50%, as in top-13, the count after each pass stayed
within 20% of top-12's, so the spreading did not give the router its room.
Neither the ECO stage, the final stage nor sign-off ran on this run.

5. Register file array, judged at global route
==============================================

Since the hold misses and the skew come from the word gates' subtrees, the
file's flops were then placed as an array by script: one word a row, three
rows apart, and one bit a column, 2.16 um apart, with each word's clock gate
at the middle of its row. The array (71.3 x 51.0 um) is centred on the
flops' centroid after the first placement, found by name, and the selects
and the rest of the spine are placed around it by an incremental placement.
This replaces the partial blockage. The trial ran from this run's grid
database through placement, clock tree and global route with the flow
otherwise unchanged, and it was not detail-routed.

=============================  ==================  ==================
Figure                         top-14              array trial
=============================  ==================  ==================
Setup / hold after placement   -132.8 / -22.6 ps   -170.7 / -25.6 ps
core_clk registers, SS (CTS)   432.3 to 498.3 ps   427.5 to 501.9 ps
Overflow, first route          0                   0
Setup / hold, first route      -54.7 / -79.8 ps    -59.4 / -21.8 ps
Hold endpoints at repair       1,310               1,315
Setup / hold after repair      +2.0 / -53.3 ps     -7.3 / -20.2 ps
Overflow after repair          0                   0
Pins per 25 um2 over the file  mean 566, max 800   mean 567, max 800
=============================  ==================  ==================

After repair the worst hold is no longer in the register file but at a
crossing SRAM's read address (``u_noc_in.g_ram[0]`` raddr_in[4], -20.2 ps
at FF), and the worst setup is -7.3 ps. The array leaves the pin density
over the file as it was, so it is not expected to cure the router's hot
spot by itself. That needs fewer or shorter wires in the read selects, or
more room for the spine, and remains open.

6. Open
=======

* Detailed routing of the register file region (item 4).
* Hold after the second global route, now -20.2 ps, for the ECO stage.
* The ECO, final stage and sign-off have not run on either database.
