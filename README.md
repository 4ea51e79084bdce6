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

![Placed cluster top, run top-09: slices in blue, table SRAMs green, PLL and halo red, crossings orange, pin channels hatched](runs/pictures/eri_cluster_place.png)

## Status

The design is **not signed off**. The figures below are from the runs named
in the last column (records in `runs/`), on the RTL of commit 3632c12 and
the flow of the commit that adds this text.

Closed: specification, interface and review table; bit-exact reference
model; full RTL of both levels; testbench (12 runs) with the throughput goal
met; coverage bench with 100% of lines and branches; mutants above both
bars; the slice through clock tree, routing, GDS and views, whose whole
sign-off run (slice-09, with the flow of that run) failed only the clock
pin slew at TT and four data pins' slew, beside the pending rows that the
run itself showed to be stale (gate-level simulation and the `rtl` check
now pass); the top's clock trunk, which reaches every branch within 472 to
495 ps at SS at the tree stage; the project's own check scripts with their
bad-input twins; CI through the bench, coverage, mutants, the slice's
global placement and the early checks.

Open (each with its figure in `signoff/pending`):

- Slice clock pin slew at TT: one pin of 7,816 at 60.2 ps against 60
  (slice-08, the flow now committed). Smaller leaf clusters (slice-09) made
  it worse and were taken back.
- Top: global route leaves 1,145 overflow, all beside the south pins, and
  hold -100.2 ps at FF in the root-weight engine's register file, whose
  gated subtrees are clocked later than the registers that feed them. The
  detailed route of top-10 had not ended when this state was recorded, so
  the top has no GDS, final netlist or sign-off run yet, and the flat
  checks (insertion delay, skew, flat timing, scan shift on final
  netlists) have not run.
- RTL freeze is not declared, since the top's full pass has not run.
- Cell counts and die far above the plan (below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Integral-roots per kcycle and FMA unit | at least 2000 | 2000 (FMA_UNITS = 1) | bench `workload` |
| Testbench | every run passes | 12 of 12 runs, 17 of 17 items | `signoff --only bench` |
| Gate-level simulation, slice | every run from ones and three random starts | passes | slice-09 sign-off |
| Coverage, lines and branches | 90% | 100% and 100% (main bench alone 99.4%, 99.3%) | coverage run of 022aff6 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | mutants run 4 |
| Slice setup / hold after routing | 0 / 0 | +16.2 ps SS / +10.7 ps FF | slice-08 |
| Slice router violations | 0 | 0 | slice-08, slice-09 |
| Slice clock pin slew at TT | 60 ps | 60.2 ps on one pin | slice-08 sign-off |
| Slice IR drop | 1.0% | 0.85% | slice-07 sign-off |
| Slice clock tree | 300 ps planned | 224 to 261 ps SS, skew 37 ps | slice-08 |
| Top setup / hold at global route | 0 / 0 | -16.5 ps SS / -100.2 ps FF | top-10 |
| Top global-route overflow | 0 | 1,145, beside the south pins | top-10 |
| Core insertion delay from the PLL | at most 595 ps | about 490 ps estimated at the top tree stage (open) | top-10, slice-08 |
| Core clock skew | at most 100 ps | spine 63 ps at SS, branches within 23 ps, not measured flat (open) | top-10 |
| SLVT share of cells | at most 32% | 0% on the placed netlists; not run on the routed slice, whose netlist holds 7,705 SLVT cells (clock tree and repair) | own check, slice-08 |
| Record latency, spine to slice | 3 cycles | 1 register stage | own check, placed netlists |
| Result latency, slice to crossing | 4 cycles | 4 cycles | own check, RTL simulation |
| Slice utilisation at the outline | 53% | 53.1% at floorplan, 56.4% routed | slice-08 |
| Cluster outline | about 330 x 285 um | 409.2 x 336.4 um | top-09 |
| Cells, slice | 26,000 planned | 44,164 | slice-08 |
| Cells, spine's own logic | 16,000 planned | 72,782 | top-09 |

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

    make slice-final slice-views   # slice: synthesis to GDS, LEF and Liberty
    make top-place                 # top: synthesis, scan, floorplan, placement
    make top-final                 # top: clock trees, routing, GDS
    make checks                    # the project's own checks on the final files
    make signoff                   # both levels and the sign-off, from a clean checkout

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.
