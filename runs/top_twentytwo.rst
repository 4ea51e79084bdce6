=============================================================================
Run top-22: metal gaps under 18 nm removed from the cluster's layout
=============================================================================

1. The fault
============

Top-21's GDS held an M2 gap between two nets at (183.555, 88.983) um and
an M3 gap to VSS at (189.477, 171.156) um, both under the kit's 18 nm
minimum spacing (rules M2.S.1 and M3.S.1). Both were among the 16
violations that the ECO's router left when it stopped after its fifth
pass. Top-21's sign-off run reported no DRC class. Two properties of
its DRC, read in its output folder and in the deck, let such gaps pass:

- On a large die it reads only some windows of the GDS, drawn anew with
  ``--seed``.
- The flow's DRC deck builds the M1 to M3 spacing markers with
  ``space(18.nm)`` and then drops every marker that touches an edge
  shorter than 36 nm, so a gap at a line end, whose edge is one wire
  width long, is never reported, wherever it lies.

2. What changed (commit 2a0ecf7)
================================

- The ECO's router runs up to 30 passes (``ECO_DROUTE_ITERATIONS = 29``,
  the last pass index) and stops earlier when it is clean; it had been
  given five.
- ``scripts/check_metal_spacing.py`` (``make check-metal-spacing``, in
  ``make checks``) measures every pair of edges under 18 nm on M1, M2 and
  M3 over the whole GDS of each level, line ends included, with KLayout's
  hierarchical space check, and lists each gap with its width and place.
  A missing file, cell or layer, or an empty layer, fails it.
- ``make check-metal-spacing-bad`` puts an M2 stub, 18 nm wide, whose end
  lies 14 nm from the side of a long M2 wire, into a copy of the slice's
  GDS. The check fails on it (run on slice-14's GDS in this session)::

      M2: 761949 shapes, 2 gaps under 18 nm (17 s)
      M2 gap   9.0 nm at (68.130, 102.317) um
      M2 gap  14.0 nm at (68.130, 102.265) um
      FAIL  gaps under 18 nm, M2, eri_slice  2  (at most 0)  narrowest 9.0 nm at (68.130, 102.317) um
      METAL SPACING FAIL (1 missed)

  The 9 nm gap is between the stub's top and the wire on the next track.

3. Inputs
=========

The build machine was new and its build folder empty. The slice was built
again first by ``make slice-final slice-views`` on eight threads
(slice-14, slice inputs unchanged since commit afc074b). Its sign-off,
``signoff run signoff/eri_slice.toml -j 3``, gave SIGNOFF PASS (29
groups) with setup +12.65 ps, hold +10.4 ps, 44,164 synthesised cells and
65.311 mW, equal to slice-13. The top was made by ``make top-final
top-gds`` on twelve threads from synthesis, on the content of commit
2a0ecf7: the RTL of top-21 and top-21's flow apart from the ECO's router
passes. The run is not identical to top-21 from global routing on.

4. Global route, detailed route and ECO
=======================================

Figures at SS for setup and FF for hold, on each stage's own estimate or
extraction:

=================================  ==================  ==================
Figure                             top-21              top-22
=================================  ==================  ==================
First route, setup / hold          -55.1 / -60.3 ps    -57.3 / -94.3 ps
Clock nets again, setup / hold     -55.4 / -47.3 ps    -59.4 / -47.6 ps
Delay pads behind early leaves     127                 41
After hold repair, setup / hold    -1.8 / -15.8 ps     +0.8 / -17.5 ps
Overflow after repair              0                   0
Global-route stage time            57 min              57 min
Route passes                       35,059 / 4,964 /    34,517 / 5,272 /
                                   3,881 / 129 / 19    4,141 / 206 / 8
Route stage time                   60 min              51 min
ECO before, setup / hold           -9.1 / -22.2 ps     -25.0 / -22.4 ps
ECO hold buffers                   648                 710
ECO after, setup / hold            +4.9 / +2.1 ps      +11.2 / +0.9 ps
ECO slew violators after           155                 137
ECO router passes                  5                   28 (stopped at 2)
ECO router violations              16                  2
ECO stage time                     74 min              65 min
=================================  ==================  ==================

The ECO's router went 34,997 / 5,347 / 4,094 / 186 / 13 in its first
five passes and reached 2 at the sixth; passes 7 to 28 left the same two,
and it skipped the last two. Both are metal spacing on M4 at a table
SRAM's ``rd_out[0]`` pin::

    violation type: Metal Spacing
        srcs: inst:u_dispatch.u_tables.table_bank\[2\].u_table.u_macro net:u_dispatch.u_tables.table_bank\[0\].u_table.macro_data\[0\]
        bbox = (181.9960, 211.6320) - (182.0200, 211.6800) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_dispatch.u_tables.table_bank\[3\].u_table.u_macro net:u_dispatch.u_tables.table_bank\[1\].u_table.macro_data\[0\]
        bbox = (226.5440, 211.6320) - (226.5680, 211.6800) on Layer M4

The floorplan stacks table banks 0 and 2 (and 1 and 3) with no gap: bank
2 ends at y = 211.632 um where bank 0 begins. The SRAM's abstract puts
``rd_out[0]`` on M4 48 nm above its lower edge and covers the whole
macro with an M4 obstruction, so the pin of the upper bank lies 48 nm
from the obstruction of the lower one, where the kit's M4 spacing table
asks 72 nm between a wide shape and a minimum-width one. No route can mend that; the banks need a gap
between them, a floorplan change. The SRAMs have no layout in the GDS,
so the GDS checks do not see these two. The same two were among
top-21's sixteen.

5. Final stage, sign-off and own checks
=======================================

The final stage and GDS followed in the same make run. ``make
check-metal-spacing`` (four threads, 5.5 minutes) then read the whole GDS
of both levels::

    eri_slice: build/eri_slice/7_final.gds, die 142.722 x 165.786 um, whole die read
          M1: 1445029 shapes, 0 gaps under 18 nm (48 s)
          M2: 761948 shapes, 0 gaps under 18 nm (15 s)
          M3: 598040 shapes, 0 gaps under 18 nm (18 s)
    eri_cluster: build/eri_cluster/7_final.gds, die 408.564 x 336.708 um, whole die read
          M1: 14945160 shapes, 0 gaps under 18 nm (139 s)
          M2: 7323750 shapes, 0 gaps under 18 nm (50 s)
          M3: 5669102 shapes, 0 gaps under 18 nm (49 s)
    METAL SPACING PASS

The cluster's count takes in the four slices' shapes, since the check
reads the hierarchy flat. ``signoff run signoff/eri_cluster.toml --only
drc --seed 1`` (its own output folder, four cores, 63 minutes) ran the
deck on another 279 of the die's 1,394 windows and passed with no marker
outside the rules that stock blocks break too. The full sign-off,
``signoff run signoff/eri_cluster.toml -j 10`` (45 minutes), gave::

    SIGNOFF OPEN eri_cluster (not signed off): 26 passed; open: routing, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

    fail slew/func/SS: 77 pins over; worst u_dispatch.u_engine.register[34].computed.u_gate.u_icg/ENA 0.3897 ns (at most 0.32)
    fail slew/func/TT: 66 pins over; worst u_apb.apb_prdata[25]$_DFF_PN0__scan_mux/B1 0.3614 ns (at most 0.32)
    fail slew/func/FF: 122 pins over; worst u_apb.apb_prdata[25]$_DFF_PN0__scan_mux/B1 0.3803 ns (at most 0.32)
    fail slew/func/TT: 149.68 ps (at most 60), u_noc_out.buffer_data[1][123]$_DFFE_PP_/CLK; 75 of 17888 pins over
    fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_dispatch.u_tables.table_bank[2].u_table.u_macro and u_dispatch.u_tables.table_bank[0].u_table.macro_data[0] at 182.008 211.656 um, inst:u_dispatch.u_tables.table_bank[3].u_table.u_macro and u_dispatch.u_tables.table_bank[1].u_table.macro_data[0] at 226.556 211.656 um
    fail excepted_endpoints: 1018, recorded as 948 (within 0.02)

The slew lines of bypass and shift equal those of func. Every failed
item lies under its pending row. The figures against top-21:

=================================  ==================  ==================
Figure                             top-21              top-22
=================================  ==================  ==================
Groups passed                      24                  26
Setup at SS / hold at FF           +4.9 / +2.1 ps      +9.8 / +1.1 ps
Routing check                      10 (one short)      2 (M4 spacing)
Data pin slew, pins over at SS     82, worst 407.2 ps  77, worst 389.7 ps
Clock pin slew at TT               146.3 ps, 44 pins   149.7 ps, 75 pins
DRC windows read                   not recorded        279 of 1,394, and
                                                       279 more (seed 1)
IR drop at the top, VDD            1.66%               1.66%
Power at TT                        345.9 mW            345.6 mW
Insertion, registers, SS           562.4 ps            550.9 ps
Insertion, registers, TT / FF      447.4 / 388.1 ps    437.8 / 379.1 ps
Skew, SS / TT / FF                 103.0 / 97.5 /      97.3 / 105.0 /
                                   109.9 ps            117.8 ps
IR split, VDD / VSS                2.24 / 2.42%        2.23 / 2.41%
SLVT share, whole cluster          2.8%                2.8%
Record and result latency          pass                pass
=================================  ==================  ==================

The last five rows come from the project's own checks (``make
check-clock-tree check-slvt check-latency check-ir``) on top-22's and
slice-14's final netlists and extraction. The skew at TT and FF spreads
from ``u_clocks.table_clock_enable`` (332.8 ps at TT, 261.3 ps at FF) to
the dispatcher's return register at TT (437.8 ps) and the south-east
slice's accumulator FIFO at FF (379.1 ps). Flat timing, the four-state
reset and the scan checks were not run on top-22.

6. What the own check does not cover
====================================

The check measures gaps under 18 nm. The flow's deck also states larger
spacings where short edges face each other or a long edge (its rules
M1.S.2 to M3.S.5: 25 nm where one edge is longer than 36 nm, 27 nm where
both are 24 to 36 nm, 31 nm where both are at most 24 nm), but builds
them so that they drop the markers that touch the edges they are about.
A literal reading of those texts was tried once on slice-14's GDS, every
edge taken whole and each pair judged by its shorter edge (a scratch
script, not kept in the project). It flags about 167,000 places on M1,
where the shapes are the kit's own standard cells and their rails, 5 on
M2 (line end to line end, 27.8 and 28.2 nm) and 2,567 on M3 (2,228 of
them 21 nm between a 34 nm edge and a long one). Since it flags the
kit's own cells, the literal reading is not what the rules mean, and the
kit's design rule manual is a PDF that no tool on the build machine
reads, so the meaning was not settled. These spacings, and every other
rule outside the windows that sign-off's DRC draws, are judged by no
check here; ``signoff/pending`` lists this under a 'tool:' row.
