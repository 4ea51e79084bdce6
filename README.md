# Monchiquite-ERI cluster

The ERI cluster computes contracted electron repulsion integrals over s, p
and d shells by Rys quadrature, for a quantum-chemistry accelerator that
carries 32 of them on one die. Shell-quartet jobs arrive from the NoC
router on a 256-bit stream, a spine with a PLL expands them into primitive
quartets and evaluates the Rys roots and weights from tables in four SRAMs,
and four hardened slices run the recurrences and triple products on FP32
FMA units and accumulate the integrals in 64-bit fixed point. Results leave
on a 128-bit stream. The block is built in ASAP7 for an 800 MHz core clock
with 50 SRAMs, from SystemVerilog RTL through an own OpenROAD Tcl flow.

![Placed cluster top, run top-02: slices in blue, table SRAMs green, PLL and halo red, crossings orange](runs/pictures/eri_cluster_place.png)

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench, the slice is placed with timing met, and the top is
placed with its timing and congestion still open. Clock trees, routing,
GDS and everything that rests on them are not built yet, and every check
that needs them is listed as open in `signoff/pending`.

Closed: specification, interface and review table; bit-exact reference
model; full RTL of both levels; testbench (12 runs) with the throughput goal
met; mutants above both bars; slice through placement within 5% of the
period; CI through the slice's global placement and the early checks.

Open: top-level timing (-239 ps) and global-route overflow; clock trees,
routing, GDS and hand-off views; sign-off timing, IR drop, DRC and LVS; the
project's own scripts for insertion delay, skew, latency, flat timing, scan
shift and four-state reset; coverage, which joins CI at RTL freeze; cell
counts and die size far above the plan.

The figures below come from the runs named in the last column (records in
`runs/`). The bench and mutant figures are from the RTL of commit c527131,
which the later commits leave unchanged. The slice runs used the RTL of
commit 7cb7aba, before the drain change of b78607f, and the top runs the
flow of commit 2ecdd1e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Integral-roots per kcycle and FMA unit | at least 2000 | 2000 (FMA_UNITS = 1) | bench `workload` |
| Testbench | every run passes | 12 of 12 runs, 17 of 17 items | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants` |
| Slice placed setup slack at SS, 1.25 ns | within -62 ps | +55.8 ps after trial global route | slice-05 |
| Top placed setup slack at SS, 1.25 ns | within -62 ps | -315.3 ps placed, -239.0 ps after trial global route (open) | top-02, top-03 |
| Top global-route overflow | 0 | 7,088 (open) | top-03 |
| Slice utilisation at the outline | 53% | 53.1% (138.1 x 160.9 um core) | slice-04 |
| Cluster outline | about 330 x 285 um | 398.6 x 336.4 um | top-02 |
| SLVT share of cells | at most 32% | 0% in the slice's synthesis | slice-04 |
| Core insertion delay from the PLL | at most 595 ps | not measured (no clock tree) | |
| Core clock skew | at most 100 ps | not measured (no clock tree) | |
| Static IR drop, core / PLL | 3% / 2% | not measured (no routed grid) | |
| Record latency, spine to slice | 3 cycles | 1 link register by design, not measured | |
| Result latency, slice to crossing | 4 cycles | 3 to 4 by design, not measured | |
| Cells, slice | 26,000 planned | 43,362 | slice-04 |
| Cells, spine's own logic | 16,000 planned | 78,252 | top-02 |

With one FMA unit per slice, the nearest setting to the planned slice size,
the cluster completes 2 integral-roots per core cycle, 1.6 billion per
second, half the plan's 3.2 billion. Both levels are larger than planned,
because each FMA pipeline takes about 6,500 cells and the spine holds four
one-record buffers and a 64-entry register file. The root-weight unit takes
511 cycles for a five-root quartet, not the planned 200.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM macros, the PLL and two kit cells |
| `model/` | bit-exact Python reference model, table generator, root-weight programs |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its vectors |
| `tests/unit/`, `tests/model/` | unit benches of the FMA, slice, dispatcher, spine and model |
| `constraints/` | SDC of both levels, modes chosen by `SDC_MODE` |
| `flow/` | OpenROAD Tcl stages of the slice and the top, shared scripts |
| `views/` | generators of the PLL's LEF and Liberty and the slice stand-in |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | floorplan and scan check |
| `doc/` | specification, interface, reference model, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Tools

The flow uses the tools installed on the build machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3.11 with NumPy and mpmath, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. The installed `signoff` command is the project's sign-off;
only its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    signoff run signoff/eri_cluster.toml --only lock,design,bench,coverage,mutants

and the same for `signoff/eri_slice.toml` with `--only lock,design,bench,coverage`.
CI also runs the slice through global placement, the floorplan check and
`signoff run --early` on both levels.

    make slice-place          # slice: synthesis, scan, floorplan, grid, placement
    make slice-abstract       # slice LEF and Liberty from the placed slice
    make top-place            # top: the same with the slices as hard blocks
    make top-check            # floorplan check of the placed top

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.
