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

![Routed cluster top, run top-22 after its ECO, signal layers M2 to M7](runs/pictures/eri_cluster_layout.png)

## Status

The slice is **signed off**: slice-14, rebuilt by make from an empty build
folder on a new build machine (slice inputs unchanged since commit
afc074b), gave SIGNOFF PASS in func, bypass and shift, with every
sign-off figure equal to slice-13's. The cluster is **not signed off**.
Its latest build, run top-22 (records in `runs/top_twentytwo.rst`), was
made by `make top-final top-gds` from synthesis on the content of commit
2a0ecf7: the RTL of top-21 and its flow, with the ECO's router allowed up
to 30 passes. The sign-off command judged it SIGNOFF OPEN. Every open
item is in `signoff/pending` with its figure, and each run has its record
in `runs/`.

RTL freeze was declared on 3632c12 after the first full pass
(specification, section 7). Four RTL changes have been made since, each
for a reason that the specification gives: the outbound crossing's
pointers cross one Gray step per cycle (commit b3425ac), the inbound beat
register loads in every NoC cycle, qualified by its valid flag (from
top-12's setup miss), the register file's read ports cover only the
registers that the program reads (top-15), and the reset handling of the
NoC port, the PLL control and the crossings (commit 64a5cf5, record in
`runs/reset_handling.rst`). With the last, the NoC port closes from the
third `noc_clk` edge after either reset input falls, the PLL control and
PLL_STATUS see a core reset from its pin, both crossings clear their
shared state only by a handshake that holds both sides down, and the NoC
and APB resets are asserted through a synchroniser, so that no register
that a reset keeps loads from a flop that the same reset clears at once.
A reset bench (`tests/reset`) and a structural check of kept registers
(`make check-reset-cones`, in CI) fail on the RTL before the change and
pass after it. Bench, coverage and mutants pass on the current RTL, and
top-22 is built on it.

Since commit e38cebc every clock tree net is routed again on its own
after each full global route, and since be98338 the ECO routes the whole
top again along its guides (records in `runs/top_twenty.rst`). Since
2a0ecf7 its router runs up to 30 passes, and `make check-metal-spacing`
measures every gap under 18 nm on M1 to M3 over the whole GDS of both
levels, line ends included, which sign-off's DRC does not (below). Top-22
against top-21:

| Figure | top-21 | top-22 |
|---|---|---|
| Global route after repair, setup / hold / overflow | -1.8 / -15.8 ps / 0 | +0.8 / -17.5 ps / 0 |
| Detailed route, violations and time | 19 in 60 min | 8 in 51 min |
| ECO after repair, setup / hold, own extraction | +4.9 / +2.1 ps | +11.2 / +0.9 ps |
| ECO router passes and violations left | 5, 16 | 28, 2 |
| Metal gaps under 18 nm, M1 to M3, whole GDS | not measured (2 known) | 0 |
| Sign-off setup at SS / hold at FF | +4.9 / +2.1 ps | +9.8 / +1.1 ps |
| Sign-off routing check | 10, one a short | 2, M4 spacing at two SRAM pins |
| Flat insertion delay, SS | 562.4 ps | 550.9 ps |
| Flat skew, SS / TT / FF | 103.0 / 97.5 / 109.9 ps | 97.3 / 105.0 / 117.8 ps |

Closed: specification, interface and review table; bit-exact reference
model; full RTL of both levels; testbench (12 runs) with the throughput
goal met, a coverage bench and a reset bench, all in CI; coverage of 100%
of lines and 99.96% of branches; mutants above both bars; both levels with
GDS, views and a whole sign-off run in func, bypass and shift; the
slice's sign-off; the top's setup and hold in every mode and corner, LVS,
static IR drop, power, size, structure, `rtl`, `crossings`, `macros` and
equivalence (top-22); the core insertion delay and the SLVT share
(top-22); the record and result latency checks (top-22); metal gaps
under 18 nm on M1 to M3 over the whole GDS of both levels (top-22,
slice-14); the four-state
reset and scan checks on final netlists (top-19) and the kept-register
check on the RTL, with their bad-input twins; the hand-off folder (`make
handoff`) and the pin plan (`make pin-plan`).

Open (each with its figure and cause in `signoff/pending`):

- Top routing: 2 violations in sign-off's check, M4 spacing at the
  `rd_out[0]` pins of two table SRAMs, each 48 nm from the obstruction
  of the SRAM that abuts it from below (72 nm asked); the stacked table
  SRAMs need a gap in the floorplan (top-22).
- Top slew: 77 pins over the 320 ps limit at SS, worst 389.7 ps on the
  enables of the register file's clock gates, and 75 clock pins over
  60 ps at TT, worst 149.7 ps (top-22).
- `record`: excepted_endpoints reads 1,018 against 948 recorded from an
  earlier database (top-22).
- Core clock skew: 105.0 ps TT and 117.8 ps FF flat against 100 ps
  (97.3 ps at SS), from `u_clocks.table_clock_enable` to the spine's and
  the slices' latest registers (top-22).
- Flat timing across both levels, and port budgets of the slice from it
  (top-20: -136.7 ps setup at SS on scan inputs timed in func, -28.7 ps
  hold at FF from slice outputs to the collector; not run on top-21 or
  top-22).
- Sign-off's DRC (a 'tool:' row): it runs the deck on some windows of a
  large die (279 of the cluster's 1,394), and the deck drops every M1 to
  M3 spacing marker that touches an edge shorter than 36 nm. The project's
  `make check-metal-spacing` stands in for gaps under 18 nm on M1 to M3
  over the whole GDS; the deck's larger spacings for short edges, and
  every other rule outside the windows, are judged by no check here
  (`runs/top_twentytwo.rst`, section 6).
- Release 1.0.
- Cell counts and die far above the plan (below).

The table gives the figures of the run that each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Integral-roots per kcycle and FMA unit | at least 2000 | 2000 (FMA_UNITS = 1) | bench `workload` |
| Testbench | every run passes | 12 of 12 runs, 17 of 17 items; coverage bench 4 runs and reset bench 10 runs pass | top-22 sign-off |
| Gate-level simulation, slice and top | every run from ones and three random starts | passes | slice-14, top-22 sign-off |
| Coverage, lines and branches | 90% | cluster 100% and 99.96%, slice 100% and 100% | top-22, slice-14 sign-off |
| Mutants caught, all and control | 85% and 70% | slice 29 of 30 and 18 of 20; cluster 28 of 30 and 18 of 20 | slice-14, top-22 sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | slice-13, slice-14 |
| Slice setup / hold after routing | 0 / 0 | +13.4 ps SS / +10.4 ps FF | slice-11 |
| Slice router violations | 0 | 0 | slice-11 |
| Slice clock pin slew at TT | 60 ps | 54.3 ps | slice-11 sign-off |
| Slice data pin slew at SS | 320 ps | 308.6 ps | slice-11 sign-off |
| Slice IR drop | 1.0% | 0.57% VDD, 0.83% VSS | slice-11 sign-off |
| Slice clock tree | 300 ps planned | 224 to 261 ps SS, skew 37 ps | slice-11 |
| Top sign-off | SIGNOFF PASS | OPEN, 26 groups pass; open routing, clocks, electrical, record | top-22 sign-off |
| Top setup / hold at sign-off | 0 / 0 | +9.8 ps SS / +1.1 ps FF after the ECO | top-22 sign-off |
| Top global-route overflow | 0 | 0 after repair | top-22 |
| Top router violations | 0 | 2 in sign-off's check after the ECO (2 by its router, 28 passes); 8 after the route stage's five passes | top-22 |
| Top DRC / LVS | no class beyond a stock block's / no short | none in 279 of 1,394 windows, none in 279 more with seed 1 / passes | top-22 sign-off |
| Metal gaps under 18 nm, M1 to M3, whole GDS | none (kit rules M1.S.1 to M3.S.1) | 0 at the top, 0 in the slice | own check, top-22 and slice-14 |
| Top clock pin slew at TT | 60 ps | 149.7 ps on 75 of 17,888 pins | top-22 sign-off |
| Top data pin slew at SS | 320 ps | 389.7 ps on 77 pins | top-22 sign-off |
| Top IR drop | 2.0% | 1.66% VDD, 1.58% VSS, 0.04% VDDPLL | top-22 sign-off |
| IR drop, slice plus top | 3% | 2.23% VDD, 2.41% VSS, 0.04% VDDPLL | own check, top-22 and slice-14 sign-off |
| Core insertion delay from the PLL | at most 595 ps | 550.9 ps SS, 437.8 ps TT, 379.1 ps FF, flat | own check, top-22 and slice-14 |
| Core clock skew | at most 100 ps | 97.3 ps SS, 105.0 ps TT, 117.8 ps FF, flat | own check, top-22 and slice-14 |
| Flat setup / hold, func | 0 / 0 | -136.7 ps SS (scan inputs) / -19.7 ps SS, -28.7 ps FF | own check, top-20 and slice-12 |
| Flat setup / hold, shift | 0 / 0 | +464.7 ps SS / -19.7 ps SS, -28.7 ps FF | own check, top-20 and slice-12 |
| SLVT share of cells | at most 32% | 2.8% of the whole cluster (slice 3.1%, spine 2.1%) | own check, top-22 and slice-14 |
| Record latency, spine to slice | 3 cycles | passes | own check, top-22 final netlists |
| Result latency, slice to crossing | 4 cycles | passes | own check, top-22 final netlists |
| Slice utilisation at the outline | 53% at floorplan | 53.0% at floorplan, 56.1% routed (own check, taps counted) | slice-11 |
| Cluster die | 137,851 um^2 (409.428 x 336.690 um) | 137,559 um^2 (408.564 x 336.690 um) | top-22 sign-off |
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
| `tests/coverage/` | coverage testbench of corner cases and odd resets, and its vectors |
| `tests/reset/` | testbench of reset timing at the NoC ports, the PLL control and the crossings |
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
