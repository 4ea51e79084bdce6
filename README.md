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

![Routed cluster top, the top-16b trial database without ECO (run top-17), signal layers M2 to M7](runs/pictures/eri_cluster_layout.png)

## Status

The slice is **signed off**: slice-12, rebuilt by make from an empty build
folder on the content of commit afc074b, gave SIGNOFF PASS in func, bypass
and shift, with every flow figure equal to slice-11's. The cluster is **not
signed off**. The slice figures below come from slice-11, built with the
slice flow of commit adee42a and judged whole on commit 983845d, and
repeated by slice-12, and the top figures from run top-12 on the RTL of
3632c12 and the flow of commit 2ba3e2b, unless a row names another run
(records in `runs/`; top-15 and top-16 are built on commit afc074b, and
top-16b and top-17 on the flow of commit 2b398e7, with the route stage's
trial setting that b14f950 took in, and top-18 and top-19 on the flow of
commit 468c56e).
RTL freeze was declared on 3632c12 after the first full pass
(specification, section 7). Three RTL changes have been made since, each
for a reason that the specification gives. The outbound crossing's
pointers now cross one Gray step per cycle (commit b3425ac, from a review),
the inbound beat register loads in every NoC cycle, qualified by its valid
flag (from top-12's setup miss), and the register file's read ports cover
only the registers that the program reads (below). Top-12's netlist
predates all three; top-14 carries the first two and top-15 all three, and
neither is signed off. Bench, coverage and mutants pass on the current RTL.

Runs top-14 to top-16 rebuilt the top on the current RTL and the routed
slice's views (runs/top_fourteen.rst, top_fifteen.rst, top_sixteen.rst).
Global route has no overflow over the slices, and the register file's
read sets took the detailed route from 12,195 violations after three
passes (top-12) to 3,006 after four (top-15). The global router now keeps
less of M2 to M4 over the file (commit b14f950), which in a trial from
top-16's clock tree database (top-16b, built outside make) left 49 after
five passes.

Run top-17 (runs/top_seventeen.rst) judged that trial's routed database
without an ECO, since the ECO stage's first run did not finish: its router
restarts with a full pass over the die, stopped once with DRT-1231, and its
second attempt was killed when memory ran out. The sign-off command, run
without its bench, coverage, mutant, rebuilt and faults groups, passed the
`crossings`, `rtl`, `macros` and `ir` items that top-12 had failed, so
their pending rows are removed: the static drop is 1.77% on VDD, 1.58% on
VSS and 0.04% on VDDPLL with the present M8 and M9 mesh. It still fails
setup (-91.1 ps at SS), hold (-28.1 ps at FF), slew (553 pins) and routing
(44 violations, 3 shorts in LVS, 12 DRC markers at three places), and the
flat clock check gives a skew of 132 ps, mostly inside the spine, whose
leaves in the south-east arrive about 80 ps after those in the north
because their route crosses the congested register file region. Two trials
against that spread did not help and are not in the flow. Hold repair at
global route now runs on a second route of every net: in a trial from
top-17's tree, the top then read -15.3 ps of hold after global route
instead of -46.9 ps, for 25 ps of setup. No top has been signed off since
top-12, and the figures in the table come from the run that each row names.

Run top-18 (runs/top_eighteen.rst) found why NoC nets shorted to the south
slices: the global router copies a macro's obstructions on the layer below
its top layer onto the top layer, so every M6 supply strap row of a slice
closed M7, and the nets crossed those rows on M3 and M5 through gaps of
the slice abstract. The global route and the ECO's route now run with M8
on top at no capacity and close M2 to M5 over the slices (commit 5bd90be).
South pins keep out of the pin channels between crossing SRAMs, where
pdngen lays an extra M7 strap pair (52c5779), and the top's clock nets
route on M5 to M7 (468c56e). make rebuilt the top to global route on
commit 468c56e: no overflow at the first route, but -39.1 ps setup,
-53.3 ps hold and 20 overflows over the register file after repair, with
the spine's clock at 431 to 550 ps. Its detailed route ran as a reading
of the router's classes and was ended with the session before its last
pass: after passes 1 to 3 it left 6,661, 5,129 and 252 violations
(top-16b: 6,863, 5,152 and 387), after pass 1 only seven of them over
the slices and after pass 3 none, where top-17's trial kept 18 shorts.

Run top-19 (runs/top_nineteen.rst) routed top-18's global route in
detail with make on commit 7fd6849: five passes left 19 violations (none
over a slice, ten over the register file), against 49 in the top-16b
trial, in 2 h 12 min with a peak of 35.8 GB. The ECO stage then ran to
its end for the first time: from -39.5 ps setup and -72.2 ps hold on the
extracted route to -31.5 ps and -8.8 ps (9 and 11 endpoints), with 2,342
hold buffers, but its router left 1,500 violations, most of them on M1
and M2 over the register file, where the word gates' clock skew calls
for those buffers. Neither the final stage nor sign-off ran on it.
A probe of a clock balance at global route, with delay pads behind the
drivers of early clock leaves, brought every leaf under a 560 ps cap into
an 80 ps window (480.0 to 560.0 ps), but eleven main-tree leaves over the
east of the register file and one word gate's leaves stay at 572 to
612 ps, where their tree nets' first route puts them. It is not in the
flow.

Closed: specification, interface and review table; bit-exact reference
model; full RTL of both levels; testbench (12 runs) with the throughput goal
met; coverage bench with 100% of lines and branches, run in CI; mutants
above both bars; both levels with GDS, views and a whole sign-off run in
func, bypass and shift; the slice's sign-off; the top's structure, `rtl`,
`crossings` and `macros` checks, its static IR drop and the IR split of
slice plus top (top-17 trial database); the flat insertion delay; the project's own checks on the
final netlists, with their bad-input twins; the hand-off folder
(`make handoff`).

Open (each with its figure and cause in `signoff/pending`):

- Top routing: 49 router violations after five passes in the top-16b
  trial, 44 in sign-off's routing check, 18 of them NoC data nets shorted
  to the south slices' obstructions and one NoC pin against the supply
  straps at the south edge. Both causes are fixed in the flow since
  top-18, whose detailed route left 19 violations after its five passes
  (top-19), none over the slices; the ECO stage's hold buffers took
  that to 1,500, mostly on M1 and M2 over the register file.
- Top timing: setup -91.1 ps at SS (the program counter through the
  program ROM's logic, 47 ps of it clock skew) and hold -28.1 ps at FF
  (217 endpoints) on the trial database without ECO, with 553 pins over
  the slew limit, the worst on long repair-buffer nets in the ROM's logic.
- Core clock skew: 132 ps flat at SS, TT and FF against 100 ps (top-17
  trial); at top-18's global route the spine spreads from 431 to 550 ps
  at SS, and the register file's word gates 121 ps apart at FF hold its
  hold repair at -53.3 ps. The spine spreads from 426 to 558 ps at SS, the table
  registers first and the register file last, and the slices lie between
  (449 to 528 ps). The spine's leaves follow their position: the route
  over the congested south-east makes those leaves late.
- Cell counts and die far above the plan (below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Integral-roots per kcycle and FMA unit | at least 2000 | 2000 (FMA_UNITS = 1) | bench `workload` |
| Testbench | every run passes | 12 of 12 runs, 17 of 17 items | `signoff --only bench` |
| Gate-level simulation, slice and top | every run from ones and three random starts | passes | slice-11, top-12 sign-off |
| Coverage, lines and branches | 90% | 100% and 100%, cluster and slice | top-12, slice-11 sign-off |
| Mutants caught, all and control | 85% and 70% | slice 29 of 30 and 18 of 20; cluster 28 of 30 and 18 of 20 | slice-11, top-12 sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups | slice-11 |
| Slice setup / hold after routing | 0 / 0 | +13.4 ps SS / +10.4 ps FF | slice-11 |
| Slice router violations | 0 | 0 | slice-11 |
| Slice clock pin slew at TT | 60 ps | 54.3 ps | slice-11 sign-off |
| Slice data pin slew at SS | 320 ps | 308.6 ps | slice-11 sign-off |
| Slice IR drop | 1.0% | 0.57% VDD, 0.83% VSS | slice-11 sign-off |
| Slice clock tree | 300 ps planned | 224 to 261 ps SS, skew 37 ps | slice-11 |
| Top sign-off | SIGNOFF PASS | FAIL, 18 groups pass (top-12); on the top-16b trial database without ECO, run without the bench groups, 14 pass and 4 more fail only on their removed pending rows | top-12, top-17 trial sign-off |
| Top setup / hold at sign-off | 0 / 0 | -91.1 ps SS / -28.1 ps FF, without ECO (top-12: -37.9 / -20.9) | top-17 trial sign-off |
| Top global-route overflow | 0 | 0 at the first route, 20 after repair over the register file (x 200 to 260 um, y 80 to 100 um) | top-18 |
| Top router violations | 0 | 19 after the route stage's five passes (top-19); 49 after five passes with the router setting of b14f950, 44 in sign-off's routing check (top-16b, top-17); 12,195 after three (top-12) | top-19, top-16b, top-17 trial sign-off |
| Top IR drop | 2.0% | 1.77% VDD, 1.58% VSS, 0.04% VDDPLL | top-17 trial sign-off |
| IR drop, slice plus top | 3% | 2.35% VDD, 2.41% VSS, 0.04% VDDPLL | own check, top-17 trial sign-off and slice-12 |
| Core insertion delay from the PLL | at most 595 ps | 558.2 ps SS, 447.3 ps TT, 384.4 ps FF, flat | own check, top-17 trial and slice-12 |
| Core clock skew | at most 100 ps | 132.2 ps SS, 132.9 ps TT, 133.0 ps FF, flat | own check, top-17 trial and slice-12 |
| Flat setup / hold, func | 0 / 0 | -91.1 ps SS / -11.5 ps SS, -28.1 ps FF | own check, top-17 trial and slice-12 |
| Flat setup / hold, shift | 0 / 0 | +453.5 ps SS / -11.5 ps SS, -28.0 ps FF | own check, top-17 trial and slice-12 |
| SLVT share of cells | at most 32% | 2.4% of the whole cluster (slice 3.1%, spine 0.8%) | own check, top-12 and slice-11 |
| Record latency, spine to slice | 3 cycles | passes | own check, final netlists |
| Result latency, slice to crossing | 4 cycles | passes | own check, final netlists |
| Slice utilisation at the outline | 53% at floorplan | 53.0% at floorplan, 56.1% routed (own check, taps counted) | slice-11 |
| Cluster outline | about 330 x 285 um | 409.4 x 336.7 um | top-12 |
| Cells, slice | 26,000 planned | 44,164 | slice-11 |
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
    make top-final top-gds         # top: clock trees, routing, GDS
    make top-views handoff         # cluster LEF and Liberty, hand-off folder of every level
    make checks                    # the project's own checks on the final files
    make signoff                   # both levels and the sign-off, from a clean checkout

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.
