# -----------------------------------------------------------------------------
# handoff.mk
# Cluster views and the hand-off folder of every level
# -----------------------------------------------------------------------------

TOP_VIEW_FILES := $(TOP_BUILD)/eri_cluster.lef $(foreach c,ss tt ff,$(TOP_BUILD)/eri_cluster_$(c).lib)

# One openroad session a corner. With several corners loaded, the fast view
# takes the slow corner's clock-to-output, which hides hold misses above.
$(TOP_VIEW_FILES) &: export MACRO_LEFS    := $(TOP_MACRO_LEFS)
$(TOP_VIEW_FILES) &: export ABSTRACT_DB   := $(TOP_BUILD)/7_final.odb
$(TOP_VIEW_FILES) &: export ABSTRACT_SPEF := $(TOP_BUILD)/7_final.spef
$(TOP_VIEW_FILES) &: $(TOP_FINAL) flow/top/abstract.tcl
	export ABSTRACT_CORNER=ss CORNER_LIBS="$(SLOW_LIBS) $(TOP_SLOW_LIBS)"; \
	  $(call top_openroad,flow/top/abstract.tcl,abstract_ss)
	export ABSTRACT_CORNER=tt CORNER_LIBS="$(call corner_libs,TT) $(TOP_TYP_LIBS)"; \
	  $(call top_openroad,flow/top/abstract.tcl,abstract_tt)
	export ABSTRACT_CORNER=ff CORNER_LIBS="$(FAST_LIBS) $(TOP_FAST_LIBS)"; \
	  $(call top_openroad,flow/top/abstract.tcl,abstract_ff)

TOP_TYP_LIBS := $(VIEWS_BUILD)/eri_pll_tt.lib $(filter %_tt.lib,$(TOP_SLICE_LIBS)) \
                $(foreach m,$(TOP_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# -----------------------------------------------------------------------------
# Hand-off folder
# -----------------------------------------------------------------------------

HANDOFF      ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF)_logs

# make handoff brings both levels up to date and then writes the folder.
# handoff-folder only reads the final files as they stand, so that the
# folder of an earlier run can be written without rebuilding it, e.g.
#   make -j2 handoff-folder HANDOFF_TOP_BUILD=build/top12
HANDOFF_TOP_BUILD   ?= $(TOP_BUILD)
HANDOFF_SLICE_BUILD ?= $(SLICE_BUILD)
HANDOFF_PLL_BUILD   ?= $(VIEWS_BUILD)

.PHONY: handoff handoff-folder handoff-slice handoff-cluster handoff-pll
handoff: $(TOP_VIEW_FILES) $(TOP_FINAL) $(TOP_BUILD)/7_final.gds $(PLL_VIEWS) \
         $(SLICE_FINAL) $(SLICE_BUILD)/7_final.gds $(SLICE_VIEW_FILES)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-folder

handoff-folder: handoff-slice handoff-cluster handoff-pll
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pin-plan
	ls -l $(HANDOFF)/*

# Libraries by corner: $(1) SS, TT or FF, $(2) the same in lower case
handoff_slice_libs   = $(strip $(call corner_libs,$(1))) $(SLICE_MACRO_LIBS)
handoff_cluster_libs = $(strip $(call corner_libs,$(1))) $(foreach m,$(TOP_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                       $(HANDOFF_PLL_BUILD)/eri_pll_$(2).lib $(HANDOFF_SLICE_BUILD)/eri_slice_$(2).lib

handoff-slice:   HANDOFF_LEVEL := eri_slice
handoff-slice:   HANDOFF_FROM  := $(HANDOFF_SLICE_BUILD)
handoff-slice:   export SDC_FILE    := $(SLICE_SDC)
handoff-slice:   export SDC_LIBS_SS := $(call handoff_slice_libs,SS)
handoff-slice:   export SDC_LIBS_TT := $(call handoff_slice_libs,TT)
handoff-slice:   export SDC_LIBS_FF := $(call handoff_slice_libs,FF)

handoff-cluster: HANDOFF_LEVEL := eri_cluster
handoff-cluster: HANDOFF_FROM  := $(HANDOFF_TOP_BUILD)
handoff-cluster: export SDC_FILE    := $(TOP_SDC)
handoff-cluster: export SDC_LIBS_SS := $(call handoff_cluster_libs,SS,ss)
handoff-cluster: export SDC_LIBS_TT := $(call handoff_cluster_libs,TT,tt)
handoff-cluster: export SDC_LIBS_FF := $(call handoff_cluster_libs,FF,ff)

handoff-slice handoff-cluster: export RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
handoff-slice handoff-cluster: export EXTRACT_DB   = $(HANDOFF_FROM)/7_final.odb
handoff-slice handoff-cluster: export SDC_DB       = $(HANDOFF_FROM)/7_final.odb
handoff-slice handoff-cluster: export SDC_SPEF_SS  = $(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_ss.spef
handoff-slice handoff-cluster: export SDC_SPEF_TT  = $(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_tt.spef
handoff-slice handoff-cluster: export SDC_SPEF_FF  = $(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_ff.spef

# The kit has one set of OpenRCX rules for every corner, so the three SPEF
# files of a level hold the same parasitics. Each is still extracted in a
# session of its own and named by its corner. Each mode's SDC is written by
# write_sdc from a session that read the constraints in that mode.
handoff-slice handoff-cluster:
	rm -rf $(HANDOFF)/$(HANDOFF_LEVEL)
	mkdir -p $(HANDOFF)/$(HANDOFF_LEVEL) $(HANDOFF_LOGS)
	cp $(HANDOFF_FROM)/7_final.gds $(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).gds
	cp $(HANDOFF_FROM)/7_final.v $(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).v
	cp $(HANDOFF_FROM)/$(HANDOFF_LEVEL).lef $(foreach c,ss tt ff,$(HANDOFF_FROM)/$(HANDOFF_LEVEL)_$(c).lib) \
	  $(HANDOFF)/$(HANDOFF_LEVEL)/
	for corner in ss tt ff; do \
	  log=$(HANDOFF_LOGS)/$(HANDOFF_LEVEL)_extract_$$corner.log; \
	  EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_$$corner.spef \
	    $(OPENROAD) scripts/handoff_extract.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	done
	for mode in func bypass shift; do \
	  log=$(HANDOFF_LOGS)/$(HANDOFF_LEVEL)_sdc_$$mode.log; \
	  SDC_MODE=$$mode SDC_OUT=$(HANDOFF)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_$$mode.sdc \
	    $(OPENROAD) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep "^handoff_sdc" $$log; \
	done

handoff-pll:
	rm -rf $(HANDOFF)/eri_pll
	mkdir -p $(HANDOFF)/eri_pll
	cp $(HANDOFF_PLL_BUILD)/eri_pll.lef $(foreach c,ss tt ff,$(HANDOFF_PLL_BUILD)/eri_pll_$(c).lib) models/eri_pll.sv \
	  $(HANDOFF)/eri_pll/

# -----------------------------------------------------------------------------
# Pin plan
# -----------------------------------------------------------------------------

# Read from the final databases as they stand, like the floorplan check, so
# that the plan of an earlier run can be written without rebuilding it.
PIN_PLAN_TOP_DB   ?= $(HANDOFF_TOP_BUILD)/7_final.odb
PIN_PLAN_SLICE_DB ?= $(HANDOFF_SLICE_BUILD)/7_final.odb

.PHONY: pin-plan
pin-plan:
	mkdir -p $(HANDOFF)/eri_cluster
	openroad -python -exit -no_splash scripts/pin_plan.py -- --top-db $(PIN_PLAN_TOP_DB) \
	  --slice-db $(PIN_PLAN_SLICE_DB) --out $(HANDOFF)/eri_cluster/pin_plan.txt

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

# Each file of the hand-off folder is read by the tool an integrator would
# use. The SRAM views are typical only and serve every corner.
HANDOFF_CHECK     ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(CHECKS_BUILD)/handoff_readback
HANDOFF_SRAM_LIBS := $(foreach m,fakeram_256x64 fakeregfile_128x64 $(TOP_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
HANDOFF_READ = $(PYTHON) scripts/check_handoff.py --kit $(PLATFORM_DIR) --jobs 2 \
  --libs-ss "$(SLOW_LIBS) $(HANDOFF_SRAM_LIBS)" --libs-tt "$(strip $(call corner_libs,TT)) $(HANDOFF_SRAM_LIBS)" \
  --libs-ff "$(FAST_LIBS) $(HANDOFF_SRAM_LIBS)"

.PHONY: handoff-check handoff-check-bad
handoff-check:
	$(HANDOFF_READ) --handoff $(HANDOFF_CHECK) --out $(HANDOFF_CHECK_OUT)

# A copy of the folder, linked file by file, with the slice LEF and TT SPEF
# cut in half, the slice's func SDC in place of its shift SDC and the PLL's
# TT Liberty left out
HANDOFF_BAD := $(CHECKS_BUILD)/bad/handoff
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/eri_cluster $(HANDOFF_BAD)/eri_slice $(HANDOFF_BAD)/eri_pll
	for file in $(HANDOFF_CHECK)/eri_cluster/* $(HANDOFF_CHECK)/eri_slice/* $(HANDOFF_CHECK)/eri_pll/*; do \
	  ln -s $$(realpath $$file) $(HANDOFF_BAD)/$$(basename $$(dirname $$file))/$$(basename $$file); \
	done
	rm $(HANDOFF_BAD)/eri_slice/eri_slice.lef $(HANDOFF_BAD)/eri_slice/eri_slice_tt.spef \
	  $(HANDOFF_BAD)/eri_slice/eri_slice_shift.sdc $(HANDOFF_BAD)/eri_pll/eri_pll_tt.lib
	for file in eri_slice.lef eri_slice_tt.spef; do \
	  head -c $$(( $$(stat -L -c %s $(HANDOFF_CHECK)/eri_slice/$$file) / 2 )) $(HANDOFF_CHECK)/eri_slice/$$file \
	    > $(HANDOFF_BAD)/eri_slice/$$file; \
	done
	ln -s $$(realpath $(HANDOFF_CHECK)/eri_slice/eri_slice_func.sdc) $(HANDOFF_BAD)/eri_slice/eri_slice_shift.sdc
	$(call expect_failure,$(HANDOFF_READ) --handoff $(HANDOFF_BAD) --out $(CHECKS_BUILD)/bad/handoff_readback,FAIL  eri_slice/eri_slice.lef,$(CHECKS_BUILD)/bad/handoff_readback/report.txt)
	grep -q 'FAIL  eri_pll/eri_pll_tt.lib .*missing' $(CHECKS_BUILD)/bad/handoff_readback/report.txt
	grep -q 'FAIL  eri_slice/eri_slice_tt.spef ' $(CHECKS_BUILD)/bad/handoff_readback/report.txt
	grep -q 'FAIL  eri_slice/eri_slice_shift.sdc .*not shift' $(CHECKS_BUILD)/bad/handoff_readback/report.txt

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The slice's picture script serves the top too, with the top's signal layers.
$(TOP_BUILD)/layout.png: export IMAGE_DB         := 7_final.odb
$(TOP_BUILD)/layout.png: export IMAGE_LAYERS     := M2 M3 M4 M5 M6 M7
$(TOP_BUILD)/layout.png: export IMAGE_RESOLUTION := 0.4
$(TOP_BUILD)/layout.png: export IMAGE_FILE        = $@
$(TOP_BUILD)/layout.png: $(TOP_BUILD)/7_final.odb flow/slice/image.tcl
	mkdir -p $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/slice/image.tcl > $(TOP_BUILD)/logs/image_layout.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/image_layout.log; exit 1; }

.PHONY: top-layout-image
top-layout-image: $(TOP_BUILD)/layout.png
