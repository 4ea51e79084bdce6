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

![Routed cluster top, run top-19 after its ECO, signal layers M2 to M7](runs/pictures/eri_cluster_layout.png)

## Status

The slice is **signed off**: slice-12, rebuilt by make from an empty build
folder on the content of commit afc074b, gave SIGNOFF PASS in func, bypass
and shift, with every flow figure equal to slice-11's. The cluster is **not
signed off**. Its latest sign-off run, on run top-19's ECO database (flow
of commit 468c56e), gave SIGNOFF FAIL with 23 groups passing and routing,
DRC, LVS, slack, clocks and electrical open. Every open item is in
`signoff/pending` with its figure, and each run has its record in `runs/`.

RTL freeze was declared on 3632c12 after the first full pass
(specification, section 7). Three RTL changes have been made since, each
for a reason that the specification gives: the outbound crossing's
pointers cross one Gray step per cycle (commit b3425ac), the inbound beat
register loads in every NoC cycle, qualified by its valid flag (from
top-12's setup miss), and the register file's read ports cover only the
registers that the program reads (top-15). Bench, coverage and mutants
pass on the current RTL, and top-14 onwards are built on it.

Run top-19 (runs/top_nineteen.rst) routed top-18's global route in detail
(19 router violations after five passes) and took it through the ECO
stage (-31.5 ps setup and -8.8 ps hold after 2,342 hold buffers, whose
placement over the register file left 35 routing violations in
sign-off's check, 9 DRC markers and 4 shorts there). Its final files pass
the IR drop (1.56% VDD, 1.53% VSS, 0.04% VDDPLL at the top; 2.13% and
2.36% with the slice), power, size and every functional group. Flat
timing and the flat clock check on them miss: setup -38.0 ps at SS, hold
-33.6 ps at FF, insertion delay 612.7 ps and skew 190.2 ps at SS. The
cause of the timing, skew and hold-buffer misses is one: the global router
took the clock tree's nets together with the signals and led those over
the register file round its congestion, by up to five times their pins'
span, so the leaves there arrived up to 100 ps late.

Run top-20 (runs/top_twenty.rst, commit e38cebc) routes every clock tree
net again on its own after each full global route, against the signals'
finished routes. At the first route the spine's core leaves came from
427.1 to 602.3 ps to 432.0 to 506.2 ps at SS, and hold from -126.7 to
-19.6 ps. After the stage's repairs it reads -29.6 ps setup and -25.4 ps
hold with no overflow (top-18: -39.1 and -53.3 ps, 20 overflows). Its
detailed route, ECO, final stage and sign-off are the next steps.

Closed: specification, interface and review table; bit-exact reference
model; full RTL of both levels; testbench (12 runs) with the throughput
goal met; coverage bench with 100% of lines and branches, run in CI;
mutants above both bars; both levels with GDS, views and a whole sign-off
run in func, bypass and shift; the slice's sign-off; the top's static IR
drop and the IR split of slice plus top, power, size, structure, `rtl`,
`crossings`, `macros`, equivalence and gate-level simulation (top-19
sign-off); the SLVT share; the project's own checks on the final
netlists, with their bad-input twins; the hand-off folder (`make
handoff`) and the pin plan (`make pin-plan`).

Open (each with its figure and cause in `signoff/pending`):

- Top routing, DRC and LVS: 35 routing violations, 9 DRC markers and
  4 shorts over the register file after top-19's ECO, whose hold buffers
  went there (the route stage alone left 19 router violations).
- Top timing: setup -31.5 ps at SS and hold -8.8 ps at FF after the ECO
  (top-19), 342 pins over the 320 ps slew limit at SS and 113 clock pins
  over 60 ps at TT, all in the register file region.
- Core clock: insertion 612.7 ps at SS against 595 ps and skew 190.2 ps
  against 100 ps, flat (top-19).
- Flat timing across both levels: -38.0 ps setup at SS into a slice and
  -33.6 ps hold at FF out of a slice (top-19).
- Port budgets of the slice from flat timing, and release 1.0.
- Cell counts and die far above the plan (below).

The table gives the figures of the run that each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Integral-roots per kcycle and FMA unit | at least 2000 | 2000 (FMA_UNITS = 1) | bench `workload` |
| Testbench | every run passes | 12 of 12 runs, 17 of 17 items | top-19 sign-off |
| Gate-level simulation, slice and top | every run from ones and three random starts | passes | slice-11, top-19 sign-off |
| Coverage, lines and branches | 90% | 100% and 100%, cluster and slice | top-19, slice-11 sign-off |
| Mutants caught, all and control | 85% and 70% | slice 29 of 30 and 18 of 20; cluster 28 of 30 and 18 of 20 | slice-11, top-19 sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups | slice-11, slice-12 |
| Slice setup / hold after routing | 0 / 0 | +13.4 ps SS / +10.4 ps FF | slice-11 |
| Slice router violations | 0 | 0 | slice-11 |
| Slice clock pin slew at TT | 60 ps | 54.3 ps | slice-11 sign-off |
| Slice data pin slew at SS | 320 ps | 308.6 ps | slice-11 sign-off |
| Slice IR drop | 1.0% | 0.57% VDD, 0.83% VSS | slice-11 sign-off |
| Slice clock tree | 300 ps planned | 224 to 261 ps SS, skew 37 ps | slice-11 |
| Top sign-off | SIGNOFF PASS | FAIL, 23 groups pass; open routing, drc, lvs, slack, clocks, electrical; record to renew | top-19 sign-off |
| Top setup / hold at sign-off | 0 / 0 | -31.5 ps SS / -8.8 ps FF after the ECO | top-19 sign-off |
| Top global-route overflow | 0 | 0 after repair | top-20 |
| Top router violations | 0 | 35 in sign-off's check after the ECO; 19 after the route stage's five passes | top-19 |
| Top DRC / LVS | no class beyond a stock block's / no short | 9 markers in 3 rules / 4 shorts | top-19 sign-off |
| Top clock pin slew at TT | 60 ps | 134.0 ps on 113 of 17,873 pins | top-19 sign-off |
| Top data pin slew at SS | 320 ps | 560 ps on 342 pins | top-19 sign-off |
| Top IR drop | 2.0% | 1.56% VDD, 1.53% VSS, 0.04% VDDPLL | top-19 sign-off |
| IR drop, slice plus top | 3% | 2.13% VDD, 2.36% VSS, 0.04% VDDPLL | own check, top-19 and slice-12 sign-off |
| Core insertion delay from the PLL | at most 595 ps | 612.7 ps SS, 496.6 ps TT, 431.9 ps FF, flat | own check, top-19 and slice-12 |
| Core clock skew | at most 100 ps | 190.2 ps SS, 185.3 ps TT, 183.0 ps FF, flat | own check, top-19 and slice-12 |
| Flat setup / hold, func | 0 / 0 | -38.0 ps SS / -16.6 ps SS, -33.6 ps FF | own check, top-19 and slice-12 |
| Flat setup / hold, shift | 0 / 0 | +463.2 ps SS / -16.6 ps SS, -33.6 ps FF | own check, top-19 and slice-12 |
| SLVT share of cells | at most 32% | 3.1% of the whole cluster (slice 3.1%, spine 3.0%) | own check, top-19 and slice-12 |
| Record latency, spine to slice | 3 cycles | passes | own check, final netlists |
| Result latency, slice to crossing | 4 cycles | passes | own check, final netlists |
| Slice utilisation at the outline | 53% at floorplan | 53.0% at floorplan, 56.1% routed (own check, taps counted) | slice-11 |
| Cluster die | 137,851 um^2 (409.428 x 336.690 um) | 137,414 um^2 (408.132 x 336.690 um) | top-19 sign-off |
| Cells, slice | 26,000 planned | 44,164 | slice-11 |
| Cells, spine's own logic | 16,000 planned, 73,000 at RTL freeze | 71,005 | top-19 sign-off |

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
    make top-final top-gds         # top: clock trees, routing, GDS
    make top-views handoff         # cluster LEF and Liberty, hand-off folder of every level
    make checks                    # the project's own checks on the final files
    make signoff                   # both levels and the sign-off, from a clean checkout

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.
