# -----------------------------------------------------------------------------
# slice.mk
# Stages and checks of the slice partition
# -----------------------------------------------------------------------------

SLICE       := eri_slice
SLICE_BUILD ?= build/eri_slice
SLICE_JSON  := designs/eri_slice.json

# RTL from the design description; simulation models stay out
ifeq ($(origin SLICE_RTL),undefined)
SLICE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(SLICE_JSON)"))["files"] if not f.startswith("models/")))')
endif

SLICE_MACROS     := fakeram_256x64 fakeregfile_128x64
SLICE_MACRO_LEFS := $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SLICE_MACRO_LIBS := $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

SLICE_SDC     := constraints/eri_slice.sdc
SLICE_COMMON  := flow/common/procs.tcl flow/common/settings.mk flow/slice/slice.mk

# Every stage of the slice runs with these in its environment.
$(SLICE_BUILD)/%: export DESIGN        := $(SLICE)
$(SLICE_BUILD)/%: export BUILD_DIR     := $(SLICE_BUILD)
$(SLICE_BUILD)/%: export MACROS        := $(SLICE_MACROS)
$(SLICE_BUILD)/%: export MACRO_LEFS    := $(SLICE_MACRO_LEFS)
$(SLICE_BUILD)/%: export MACRO_LIBS    := $(SLICE_MACRO_LIBS)
$(SLICE_BUILD)/%: export SDC_FILE      := $(SLICE_SDC)
$(SLICE_BUILD)/%: export SDC_MODE      := impl
$(SLICE_BUILD)/%: export FLOW_SETTINGS := flow/slice/settings.tcl

slice_openroad = mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports; \
  $(OPENROAD) $(1) > $(SLICE_BUILD)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(SLICE_BUILD)/logs/$(2).log; exit 1; }

# -----------------------------------------------------------------------------
# synthesis
# -----------------------------------------------------------------------------

$(SLICE_BUILD)/1_synth.stamp: $(SLICE_RTL) flow/common/synth.tcl flow/common/settings.mk FORCE
	@$(call update_stamp,$(SLICE_RTL) $(SLICE_MACROS) $(DONT_USE))

$(SLICE_BUILD)/1_synth.v: export RTL_FILES     := $(SLICE_RTL)
$(SLICE_BUILD)/1_synth.v: export ABC_PERIOD_PS := 1250
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	mkdir -p $(@D)/logs $(@D)/reports
	$(YOSYS) -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null \
	  || { tail -n 30 $(@D)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/common/cell_report.py $@ > $(@D)/reports/synth_cells.txt
	cat $(@D)/reports/synth_cells.txt

# -----------------------------------------------------------------------------
# floorplan, scan swap, power grid, placement
# -----------------------------------------------------------------------------

$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl flow/slice/settings.tcl \
                                  flow/common/scan.tcl $(SLICE_SDC) $(SLICE_COMMON) FORCE
	@$(call update_stamp,$(SLICE_MACROS))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp
	$(call slice_openroad,flow/slice/floorplan.tcl,2_floorplan)

$(SLICE_BUILD)/3_pdn.stamp: $(SLICE_BUILD)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON) FORCE
	@$(call update_stamp,)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.stamp
	$(call slice_openroad,flow/slice/pdn.tcl,3_pdn)

$(SLICE_BUILD)/4_1_global.stamp: $(SLICE_BUILD)/3_pdn.odb flow/slice/global_place.tcl flow/slice/settings.tcl \
                                 flow/common/scan.tcl $(SLICE_SDC) $(SLICE_COMMON) FORCE
	@$(call update_stamp,)

$(SLICE_BUILD)/4_1_global.odb: $(SLICE_BUILD)/4_1_global.stamp
	$(call slice_openroad,flow/slice/global_place.tcl,4_1_global)

$(SLICE_BUILD)/4_place.stamp: $(SLICE_BUILD)/4_1_global.odb flow/slice/detail_place.tcl flow/slice/settings.tcl \
                              $(SLICE_SDC) $(SLICE_COMMON) FORCE
	@$(call update_stamp,)

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/4_place.stamp
	$(call slice_openroad,flow/slice/detail_place.tcl,4_place)

# Trial global route, for congestion; no stage reads its result.
$(SLICE_BUILD)/reports/4_place_groute.rpt: $(SLICE_BUILD)/4_place.odb flow/slice/congestion.tcl
	$(call slice_openroad,flow/slice/congestion.tcl,4_place_groute)

$(SLICE_BUILD)/place.png: export IMAGE_DB := 4_place.odb
$(SLICE_BUILD)/place.png: export IMAGE_LAYERS :=
$(SLICE_BUILD)/place.png: export IMAGE_RESOLUTION := 0.1
$(SLICE_BUILD)/layout.png: export IMAGE_DB := 7_final.odb
$(SLICE_BUILD)/layout.png: export IMAGE_LAYERS := M2 M3 M4 M5
$(SLICE_BUILD)/layout.png: export IMAGE_RESOLUTION := 0.35
$(SLICE_BUILD)/%.png: export IMAGE_FILE = $@

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/4_place.odb
$(SLICE_BUILD)/layout.png: $(SLICE_BUILD)/7_final.odb
$(SLICE_BUILD)/place.png $(SLICE_BUILD)/layout.png: $(SLICE_BUILD)/%.png: flow/slice/image.tcl
	mkdir -p $(SLICE_BUILD)/logs
	test -f $(SLICE_BUILD)/$(IMAGE_DB)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/slice/image.tcl > $(SLICE_BUILD)/logs/image_$*.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/image_$*.log; exit 1; }

.PHONY: slice-synth slice-floorplan slice-pdn slice-global slice-place slice-image slice-layout-image slice-congestion
slice-synth:     $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn:       $(SLICE_BUILD)/3_pdn.odb
slice-global:    $(SLICE_BUILD)/4_1_global.odb
slice-place:     $(SLICE_BUILD)/4_place.odb
slice-image:     $(SLICE_BUILD)/place.png
slice-layout-image: $(SLICE_BUILD)/layout.png
slice-congestion: $(SLICE_BUILD)/reports/4_place_groute.rpt

# -----------------------------------------------------------------------------
# checks
# -----------------------------------------------------------------------------

.PHONY: slice-check slice-early slice-design

# floorplan and scan targets on the latest placed database
SLICE_CHECK_DB ?= $(if $(wildcard $(SLICE_BUILD)/4_place.odb),$(SLICE_BUILD)/4_place.odb,$(SLICE_BUILD)/4_1_global.odb)
slice-check:
	openroad -python -exit -no_splash scripts/check_floorplan.py -- --level slice --db $(SLICE_CHECK_DB)

SLICE_EARLY_OUT ?= build/signoff_early_slice
slice-early:
	$(SIGNOFF) run signoff/$(SLICE).toml --early $(SLICE_CHECK_DB) --out $(SLICE_EARLY_OUT) -j $(THREADS)

slice-design:
	$(SIGNOFF) run signoff/$(SLICE).toml --only lock,design,bench --out build/signoff_bench_slice

# -----------------------------------------------------------------------------
# abstract for the top
# -----------------------------------------------------------------------------

# The views are written from the latest placed database as it stands, without
# rebuilding the slice chain; the stamp follows the database's content. Clocks
# stay ideal until the slice has a clock tree.
SLICE_ABSTRACT_DB ?= $(SLICE_BUILD)/4_place.odb
SLICE_VIEW_FILES  := $(SLICE_BUILD)/eri_slice.lef $(foreach c,ss tt ff,$(SLICE_BUILD)/eri_slice_$(c).lib)

$(SLICE_BUILD)/abstract.stamp: FORCE
	@test -f $(SLICE_ABSTRACT_DB) || { echo "no placed slice at $(SLICE_ABSTRACT_DB): make slice-place first"; exit 1; }
	@{ sha256sum $(SLICE_ABSTRACT_DB) flow/slice/abstract.tcl $(SLICE_SDC) $(SLICE_MACRO_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One openroad session a corner
$(SLICE_VIEW_FILES) &: export ABSTRACT_DB := $(SLICE_ABSTRACT_DB)
$(SLICE_VIEW_FILES) &: $(SLICE_BUILD)/abstract.stamp
	export ABSTRACT_CORNER=ss CORNER_LIBS="$(SLOW_LIBS)"; $(call slice_openroad,flow/slice/abstract.tcl,abstract_ss)
	export ABSTRACT_CORNER=tt CORNER_LIBS="$(call corner_libs,TT)"; $(call slice_openroad,flow/slice/abstract.tcl,abstract_tt)
	export ABSTRACT_CORNER=ff CORNER_LIBS="$(FAST_LIBS)"; $(call slice_openroad,flow/slice/abstract.tcl,abstract_ff)

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEW_FILES)

include flow/slice/backend.mk
