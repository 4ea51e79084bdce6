# -----------------------------------------------------------------------------
# backend.mk
# Clock tree, routing, final database and views of the slice
# -----------------------------------------------------------------------------

SLICE_BACKEND := flow/slice/backend.tcl flow/slice/backend.mk flow/slice/settings.tcl \
                 $(SLICE_SDC) $(SLICE_COMMON)

# -----------------------------------------------------------------------------
# clock tree
# -----------------------------------------------------------------------------

$(SLICE_BUILD)/5_cts.stamp: $(SLICE_BUILD)/4_place.odb flow/slice/cts.tcl $(SLICE_BACKEND) FORCE
	@$(call update_stamp,)

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/5_cts.stamp
	$(call slice_openroad,flow/slice/cts.tcl,5_cts)
	grep -h "^5_cts" $(SLICE_BUILD)/logs/5_cts.log

# -----------------------------------------------------------------------------
# routing
# -----------------------------------------------------------------------------

$(SLICE_BUILD)/6_route.stamp: $(SLICE_BUILD)/5_cts.odb flow/slice/route.tcl $(SLICE_BACKEND) FORCE
	@$(call update_stamp,)

$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_route.stamp
	$(call slice_openroad,flow/slice/route.tcl,6_route)
	grep -h "^6_\|^Total " $(SLICE_BUILD)/logs/6_route.log

# -----------------------------------------------------------------------------
# final database, parasitics and GDS
# -----------------------------------------------------------------------------

SLICE_FINAL := $(foreach f,odb def v spef,$(SLICE_BUILD)/7_final.$(f))

$(SLICE_BUILD)/7_final.stamp: $(SLICE_BUILD)/6_route.odb flow/slice/final.tcl $(SLICE_BACKEND) FORCE
	@$(call update_stamp,)

$(SLICE_FINAL) &: $(SLICE_BUILD)/7_final.stamp
	$(call slice_openroad,flow/slice/final.tcl,7_final)
	grep -h "^7_final" $(SLICE_BUILD)/logs/7_final.log

# The kit ships no layout for the fakeram and fakeregfile SRAMs, so their
# cells stay empty in the GDS.
SLICE_GDS_INPUTS := $(SC_GDS)

$(SLICE_BUILD)/7_final.gds: $(SLICE_BUILD)/7_final.def flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py --def $< --out $@ --top $(SLICE) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(SLICE_MACRO_LEFS) \
	  --gds $(SLICE_GDS_INPUTS) --allow-empty 'fake.*' \
	  > $(SLICE_BUILD)/logs/7_final_gds.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/7_final_gds.log; exit 1; }
	tail -n 3 $(SLICE_BUILD)/logs/7_final_gds.log

# -----------------------------------------------------------------------------
# views for the top
# -----------------------------------------------------------------------------

# The abstract rules of slice.mk write the views, here from the final
# database with its parasitics and a propagated clock.
SLICE_ABSTRACT_DB := $(SLICE_BUILD)/7_final.odb

$(SLICE_BUILD)/abstract.stamp: $(SLICE_BUILD)/7_final.odb $(SLICE_BUILD)/7_final.spef
$(SLICE_VIEW_FILES): export ABSTRACT_DB   := $(SLICE_ABSTRACT_DB)
$(SLICE_VIEW_FILES): export ABSTRACT_SPEF := $(SLICE_BUILD)/7_final.spef

.PHONY: slice-cts slice-route slice-final slice-gds slice-views
slice-cts:    $(SLICE_BUILD)/5_cts.odb
slice-route:  $(SLICE_BUILD)/6_route.odb
slice-final:  $(SLICE_FINAL) $(SLICE_BUILD)/7_final.gds
slice-gds:    $(SLICE_BUILD)/7_final.gds
slice-views:  slice-abstract
