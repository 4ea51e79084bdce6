# -----------------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# -----------------------------------------------------------------------------

CHECKS_BUILD ?= build/checks
CHECK_PYTHON := PYTHONPATH=scripts $(PYTHON)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Final databases and netlists of both levels, with their extracted SPEF.
# A SPEF path may hold {corner} (slow, typical, fast) for one file a corner.
CHECK_SLICE_DB        ?= build/eri_slice/7_final.odb
CHECK_SLICE_FLOORPLAN ?= build/eri_slice/2_floorplan.odb
CHECK_SLICE_NETLIST   ?= build/eri_slice/7_final.v
CHECK_SLICE_SPEF      ?= build/eri_slice/7_final.spef
CHECK_TOP_NETLIST     ?= build/eri_cluster/7_final.v
CHECK_TOP_SPEF        ?= build/eri_cluster/7_final.spef
CHECK_SLICE_REPORT    ?= build/signoff/eri_slice/report.json
CHECK_TOP_REPORT      ?= build/signoff/eri_cluster/report.json
CHECK_SLICE_GDS       ?= build/eri_slice/7_final.gds
CHECK_TOP_GDS         ?= build/eri_cluster/7_final.gds

# Until the final files exist, make CHECK_INPUTS=placed runs the checks on
# copies of the placed databases, with netlists written from them and
# parasitics estimated from placement.
CHECK_INPUTS ?= final
PLACED := $(CHECKS_BUILD)/placed
ifeq ($(CHECK_INPUTS),placed)
CHECK_SLICE_DB      := $(PLACED)/eri_slice.odb
CHECK_SLICE_NETLIST := $(PLACED)/eri_slice.v
CHECK_SLICE_SPEF    := $(PLACED)/eri_slice.spef
CHECK_TOP_NETLIST   := $(PLACED)/eri_cluster.v
CHECK_TOP_SPEF      := $(PLACED)/eri_cluster.spef
CHECK_PLACED_VIEWS  := $(PLACED)/eri_slice.v $(PLACED)/eri_cluster.v
else ifneq ($(CHECK_INPUTS),final)
$(error CHECK_INPUTS must be final or placed, not $(CHECK_INPUTS))
endif

# The reset simulation reads each level's synthesized netlist until its
# final one exists.
RESET_TOP_NETLIST   ?= $(if $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_TOP_NETLIST),build/eri_cluster/1_synth.v)
RESET_SLICE_NETLIST ?= $(if $(wildcard $(CHECK_SLICE_NETLIST)),$(CHECK_SLICE_NETLIST),build/eri_slice/1_synth.v)

# Libraries by corner: kit cells, then macros, then the PLL's own view
CHECK_MACRO_LIBS := $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
CHECK_SLOW_LIBS  := $(SLOW_LIBS) $(CHECK_MACRO_LIBS) $(VIEWS_BUILD)/eri_pll_ss.lib
CHECK_TYP_LIBS   := $(strip $(call corner_libs,TT)) $(CHECK_MACRO_LIBS) $(VIEWS_BUILD)/eri_pll_tt.lib
CHECK_FAST_LIBS  := $(FAST_LIBS) $(CHECK_MACRO_LIBS) $(VIEWS_BUILD)/eri_pll_ff.lib
export CHECK_SLOW_LIBS CHECK_TYP_LIBS CHECK_FAST_LIBS

# -----------------------------------------------------------------------------
# Placed stand-ins
# -----------------------------------------------------------------------------

# The copies are taken once, so that a placement in progress is not read
# half-written; make check-placed-refresh takes them again.
$(PLACED)/eri_slice.odb:
	mkdir -p $(@D)
	cp build/eri_slice/4_place.odb $@

$(PLACED)/eri_cluster.odb:
	mkdir -p $(@D)
	cp build/eri_cluster/4_place.odb $@

$(PLACED)/%.v $(PLACED)/%.spef &: $(PLACED)/%.odb scripts/write_placed_views.tcl
	VIEW_LIBS="$(SLOW_LIBS) $(CHECK_MACRO_LIBS) $(VIEWS_BUILD)/eri_pll_ss.lib $(SLICE_BUILD)/eri_slice_ss.lib" \
	VIEW_DB=$< VIEW_NETLIST=$(PLACED)/$*.v VIEW_SPEF=$(PLACED)/$*.spef \
	  $(OPENROAD) scripts/write_placed_views.tcl > $(PLACED)/$*.log 2>&1 || { tail -n 20 $(PLACED)/$*.log; exit 1; }

.PHONY: check-placed-refresh
check-placed-refresh:
	rm -f $(PLACED)/eri_slice.odb $(PLACED)/eri_cluster.odb
	$(MAKE) $(PLACED)/eri_slice.v $(PLACED)/eri_cluster.v

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: checks check-flat-timing check-clock-tree check-slvt check-utilization check-latency \
        check-reset check-scan check-ir check-reset-cones check-metal-spacing

CHECK_REPORTS := flat_timing clock_tree/insertion clock_tree/skew slvt_share slice_utilization \
                 latency/records latency/results four_state_reset scan_shift ir_drop_split reset_cones \
                 metal_spacing

checks:
	@status=0; \
	for target in check-flat-timing check-clock-tree check-slvt check-utilization check-latency \
	              check-reset check-scan check-ir check-reset-cones check-metal-spacing; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	for report in $(CHECK_REPORTS); do \
	  tail -n 1 $(CHECKS_BUILD)/$$report/report.txt 2>/dev/null || echo "$$report: no report"; \
	done; \
	exit $$status

check-flat-timing: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --clocks $(FLAT_CLOCKS) --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/flat_timing

# Placed inputs have no clock tree, so their clocks are ideal unless asked.
# Sessions run two at a time, each on four threads.
FLAT_CLOCKS ?= $(if $(filter placed,$(CHECK_INPUTS)),ideal,propagated)
FLAT_JOBS   ?= 2

check-clock-tree: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_clock_tree.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --out $(CHECKS_BUILD)/clock_tree

check-slvt: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_slvt.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --out $(CHECKS_BUILD)/slvt_share

# Judged at floorplan, where the outline was fixed; the final or placed
# figure is printed beside it.
check-utilization: $(if $(CHECK_PLACED_VIEWS),$(PLACED)/eri_slice.odb)
	PYTHONPATH=scripts openroad -python -exit -no_splash scripts/check_utilization.py \
	  --db $(CHECK_SLICE_FLOORPLAN) --routed-db $(CHECK_SLICE_DB) --out $(CHECKS_BUILD)/slice_utilization

# The result bench runs on the RTL of the collector and the outbound crossing.
RESULT_RTL := rtl/eri_pkg.sv rtl/eri_collector.sv rtl/eri_noc_out.sv rtl/eri_xing_ram.sv rtl/eri_sync.sv \
              models/fakeregfile_64x64.v

check-latency: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_latency.py --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --rtl $(RESULT_RTL) --out $(CHECKS_BUILD)/latency

check-ir:
	$(CHECK_PYTHON) scripts/check_ir_split.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT) \
	  --out $(CHECKS_BUILD)/ir_drop_split

# Kept registers against the flops that a reset clears at once, on the RTL
# with the mode pins held as in func. The kit cells of the clock muxes and
# gates are read as logic, so that every clock traces back to its port, and
# the macros are black boxes. The list is expanded late, since the
# simulation models are named further down.
RESET_CONES_MODELS = $(TOP_SIM_MODELS) models/AO22x2_ASAP7_75t_R.v models/ICGx1_ASAP7_75t_R.v

check-reset-cones:
	$(CHECK_PYTHON) scripts/check_reset_cones.py --design $(TOP_JSON) --models $(RESET_CONES_MODELS) \
	  --sdc $(TOP_SDC) --mode func --out $(CHECKS_BUILD)/reset_cones

# Gaps under the minimum spacing on M1 to M3 over the whole GDS of each
# level, line ends included. Sign-off's deck reads only some windows of a
# large die and drops the gaps that touch an edge shorter than 36 nm.
check-metal-spacing:
	$(CHECK_PYTHON) scripts/check_metal_spacing.py --gds eri_slice=$(CHECK_SLICE_GDS) \
	  --gds eri_cluster=$(CHECK_TOP_GDS) --threads $(THREADS) --out $(CHECKS_BUILD)/metal_spacing

# -----------------------------------------------------------------------------
# Timing reports
# -----------------------------------------------------------------------------

.PHONY: flat-timing port-budgets

# Flat timing at SS, TT and FF, with the worst slacks by path group and by
# where paths start and end. The slacks are listed, not judged, so a
# violation fails check-flat-timing and not this report. A missing section
# still fails it.
FLAT_REPORT := $(CHECKS_BUILD)/flat_timing/three_corners

flat-timing: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --corners "slow typical fast" --report-only --clocks $(FLAT_CLOCKS) --jobs $(FLAT_JOBS) \
	  --out $(FLAT_REPORT)
	@cat $(FLAT_REPORT)/summary.txt

# Input and output delays that the flat timing gives at each slice pin, by
# port group, mode and corner, with proposed budgets for the slice's SDC.
port-budgets: $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/port_budgets.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/port_budgets

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# Kit cell models from the typical Liberty (the function is the same at
# every corner), with clock gates and physical cells added
CHECK_CELLS := $(CHECKS_BUILD)/models/asap7_cells.v

$(CHECK_CELLS): scripts/make_cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/make_cell_models.py --libs $(call corner_libs,TT) --lefs $(SC_LEFS) --out $@

SLICE_SIM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
TOP_SIM_MODELS   := $(SLICE_SIM_MODELS) models/fakeram7_256x256.v models/fakeregfile_64x64.v models/eri_pll.sv

ifeq ($(CHECK_INPUTS),placed)
RESET_TOP_NETLIST   := $(CHECK_TOP_NETLIST)
RESET_SLICE_NETLIST := $(CHECK_SLICE_NETLIST)
endif

check-reset: $(CHECK_CELLS) $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_reset.py --top-netlist $(RESET_TOP_NETLIST) --slice-netlist $(RESET_SLICE_NETLIST) \
	  --cells $(CHECK_CELLS) --models $(TOP_SIM_MODELS) --out $(CHECKS_BUILD)/four_state_reset

check-scan: $(CHECK_CELLS) $(CHECK_PLACED_VIEWS)
	$(CHECK_PYTHON) scripts/check_scan.py --slice-netlist $(CHECK_SLICE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --cells $(CHECK_CELLS) --slice-models $(SLICE_SIM_MODELS) --top-models $(TOP_SIM_MODELS) \
	  --out $(CHECKS_BUILD)/scan_shift

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each target edits a copy of an input in build/ (or reads a committed one
# from tests/checks/) and passes only when its check fails on it with the
# expected miss. The placed stand-ins also fail flat timing and the clock
# tree as they are: make check-flat-timing check-clock-tree CHECK_INPUTS=placed
BAD := $(CHECKS_BUILD)/bad
comma := ,
BAD_INPUTS := $(PYTHON) scripts/make_bad_inputs.py
# $(1) the check, $(2) the miss it must report, $(3) its report
define expect_failure
	@if $(1); then echo "BAD INPUT PASSED: the check missed it"; exit 1; fi; \
	grep -q '$(2)' $(3) || { echo "the check failed, but not on the bad input: see $(3)"; exit 1; }; \
	echo "bad input caught: $(2)"
endef

.PHONY: checks-bad check-flat-timing-bad check-clock-tree-bad check-slvt-bad check-utilization-bad \
        check-latency-bad check-reset-bad check-scan-bad check-ir-bad top-check-bad check-reset-cones-bad \
        check-metal-spacing-bad

checks-bad:
	@status=0; \
	for target in check-flat-timing-bad check-clock-tree-bad check-slvt-bad check-utilization-bad \
	              check-latency-bad check-reset-bad check-scan-bad check-ir-bad top-check-bad \
	              check-reset-cones-bad check-metal-spacing-bad; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# a core clock of 400 ps, in func only
check-flat-timing-bad: $(CHECK_PLACED_VIEWS)
	mkdir -p $(BAD)
	sed 's/-name core_clk -period 1250/-name core_clk -period 400/' $(TOP_SDC) > $(BAD)/eri_cluster_fast.sdc
	grep -q 'core_clk -period 400' $(BAD)/eri_cluster_fast.sdc
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(BAD)/eri_cluster_fast.sdc --modes func --clocks $(FLAT_CLOCKS) --jobs $(FLAT_JOBS) \
	  --out $(BAD)/flat_timing,FAIL  setup violations func slow,$(BAD)/flat_timing/report.txt)

.PHONY: flat-timing-bad port-budgets-bad

# the slice SPEF missing at every corner
flat-timing-bad: $(CHECK_PLACED_VIEWS)
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(BAD)/eri_slice_{corner}_missing.spef \
	  --sdc $(TOP_SDC) --corners "slow typical fast" --report-only --out $(BAD)/flat_timing_report,FAIL  cannot run: slice SPEF slow,$(BAD)/flat_timing_report/report.txt)

# a top netlist with the four slice instances taken out
port-budgets-bad: $(CHECK_PLACED_VIEWS)
	mkdir -p $(BAD)
	sed '/^ *eri_slice u_slice_/,/);$$/d' $(CHECK_TOP_NETLIST) > $(BAD)/eri_cluster_no_slices.v
	! grep -q '^ *eri_slice ' $(BAD)/eri_cluster_no_slices.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/port_budgets.py --top-netlist $(BAD)/eri_cluster_no_slices.v \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --out $(BAD)/port_budgets,instantiates eri_slice as nothing,$(BAD)/port_budgets/report.txt)

check-clock-tree-bad: $(CHECK_PLACED_VIEWS)
	PYTHONPATH=scripts $(BAD_INPUTS) clock $(CHECK_TOP_NETLIST) --out $(BAD)/eri_cluster_clock.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_clock_tree.py --top-netlist $(BAD)/eri_cluster_clock.v \
	  --slice-netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_TOP_SPEF) --slice-spef $(CHECK_SLICE_SPEF) \
	  --sdc $(TOP_SDC) --out $(BAD)/clock_tree,FAIL  insertion slow$(comma) registers,$(BAD)/clock_tree/insertion/report.txt)

check-slvt-bad: $(CHECK_PLACED_VIEWS)
	PYTHONPATH=scripts $(BAD_INPUTS) slvt $(CHECK_SLICE_NETLIST) --out $(BAD)/eri_slice_slvt.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_slvt.py --slice $(BAD)/eri_slice_slvt.v \
	  --top $(CHECK_TOP_NETLIST) --out $(BAD)/slvt_share,FAIL  slvt share$(comma) eri_slice,$(BAD)/slvt_share/report.txt)

check-utilization-bad: $(if $(CHECK_PLACED_VIEWS),$(PLACED)/eri_slice.odb)
	PYTHONPATH=scripts openroad -python -exit -no_splash scripts/make_bad_inputs.py utilization $(CHECK_SLICE_FLOORPLAN) \
	  --out $(BAD)/eri_slice_utilization.odb
	$(call expect_failure,PYTHONPATH=scripts openroad -python -exit -no_splash scripts/check_utilization.py \
	  --db $(BAD)/eri_slice_utilization.odb --routed-db $(CHECK_SLICE_DB) --out $(BAD)/slice_utilization,FAIL  utilization at floorplan$(comma) not above,$(BAD)/slice_utilization/report.txt)

check-latency-bad: $(CHECK_PLACED_VIEWS)
	PYTHONPATH=scripts $(BAD_INPUTS) latency $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
	  --out $(BAD)/eri_cluster_latency.v $(BAD)/eri_slice_latency.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_latency.py --top-netlist $(BAD)/eri_cluster_latency.v \
	  --slice-netlist $(BAD)/eri_slice_latency.v --rtl $(RESULT_RTL) --out $(BAD)/latency,FAIL  record latency,$(BAD)/latency/records/report.txt)
	grep -q 'FAIL  result latency in the netlist' $(BAD)/latency/results/report.txt

check-reset-bad: $(CHECK_CELLS) $(CHECK_PLACED_VIEWS)
	PYTHONPATH=scripts $(BAD_INPUTS) reset $(RESET_TOP_NETLIST) --out $(BAD)/eri_cluster_reset.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_reset.py --top-netlist $(BAD)/eri_cluster_reset.v \
	  --slice-netlist $(RESET_SLICE_NETLIST) --cells $(CHECK_CELLS) --models $(TOP_SIM_MODELS) \
	  --out $(BAD)/four_state_reset,FAIL  unknown control outputs,$(BAD)/four_state_reset/report.txt)

check-scan-bad: $(CHECK_CELLS) $(CHECK_PLACED_VIEWS)
	PYTHONPATH=scripts $(BAD_INPUTS) scan $(CHECK_SLICE_NETLIST) --out $(BAD)/eri_slice_scan.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_scan.py --slice-netlist $(BAD)/eri_slice_scan.v \
	  --top-netlist $(CHECK_TOP_NETLIST) --cells $(CHECK_CELLS) --slice-models $(SLICE_SIM_MODELS) \
	  --top-models $(TOP_SIM_MODELS) --out $(BAD)/scan_shift,FAIL  eri_slice chain 1,$(BAD)/scan_shift/report.txt)

check-ir-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_ir_split.py --slice tests/checks/ir_slice.json \
	  --top tests/checks/ir_top_over.json --out $(BAD)/ir_drop_split,FAIL  ir drop VDD$(comma) slice plus top,$(BAD)/ir_drop_split/report.txt)

# A register kept through a reset that loads from a flop the reset clears at
# once, beside one behind a synchronised reset and a synchroniser into a
# second clock. Only the first may be reported.
RESET_CONES_BAD := $(BAD)/reset_cones/report.txt

check-reset-cones-bad:
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_reset_cones.py --rtl tests/checks/reset_cones_bad.sv \
	  rtl/eri_reset_sync.sv rtl/eri_sync.sv --top reset_cones_bad --out $(BAD)/reset_cones,FAIL  kept bad_word,$(RESET_CONES_BAD))
	@! grep -q 'FAIL.*good_word' $(RESET_CONES_BAD) || { echo "the correct register was reported"; exit 1; }
	@grep -q '^ *u_busy_other.stage1$$' $(RESET_CONES_BAD) || { echo "the synchroniser was not recognised"; exit 1; }
	@grep -q '^RESET_CONES FAIL (1 missed)$$' $(RESET_CONES_BAD) || { echo "more than the bad register failed"; exit 1; }

# the slice's GDS with an M2 stub that ends 14 nm from a long wire
check-metal-spacing-bad:
	PYTHONPATH=scripts $(BAD_INPUTS) spacing $(CHECK_SLICE_GDS) --out $(BAD)/eri_slice_spacing.gds
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_metal_spacing.py --gds eri_slice=$(BAD)/eri_slice_spacing.gds \
	  --threads $(THREADS) --out $(BAD)/metal_spacing,FAIL  gaps under 18 nm$(comma) M2$(comma) eri_slice,$(BAD)/metal_spacing/report.txt)
	@grep -q 'M2 gap  14.0 nm' $(BAD)/metal_spacing/report.txt || { echo "the 14 nm gap was not measured"; exit 1; }

# the first two NoC data groups swapped on the south edge
top-check-bad:
	PYTHONPATH=scripts openroad -python -exit -no_splash scripts/make_bad_inputs.py pins $(TOP_CHECK_DB) \
	  --out $(BAD)/eri_cluster_pins.odb
	$(call expect_failure,openroad -python -exit -no_splash scripts/check_floorplan.py -- --level top \
	  --db $(BAD)/eri_cluster_pins.odb > $(BAD)/floorplan_top.txt 2>&1,FAIL  south pins in the router,$(BAD)/floorplan_top.txt)
