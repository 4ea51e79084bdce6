# -----------------------------------------------------------------------------
# backend.mk
# Clock trees, routing, final database and GDS of the top
# -----------------------------------------------------------------------------

TOP_FAST_LIBS := $(VIEWS_BUILD)/eri_pll_ff.lib $(filter %_ff.lib,$(TOP_SLICE_LIBS)) \
                 $(foreach m,$(TOP_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
TOP_BACKEND   := flow/top/backend.mk flow/top/top.mk flow/common/settings.mk

# The routed slice's GDS, merged into the top's as the slice's cell
SLICE_GDS ?= $(SLICE_BUILD)/7_final.gds

# clock tree
$(TOP_BUILD)/%: export MACRO_FAST_LIBS := $(TOP_FAST_LIBS)
$(TOP_BUILD)/%: export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
$(TOP_BUILD)/%: export CTS_BUFFERS     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
$(TOP_BUILD)/%: export CTS_TRUNK_ROOT_BUFFER := BUFx24_ASAP7_75t_SL
$(TOP_BUILD)/%: export CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
$(TOP_BUILD)/%: export CTS_PAD_BUFFER   := BUFx4_ASAP7_75t_L

# routing
$(TOP_BUILD)/%: export GROUTE_ITERATIONS := 15
$(TOP_BUILD)/%: export GROUTE_REGION_ADJUSTMENTS := M2 0.5 M3 0.5 M4 0.4
$(TOP_BUILD)/%: export DROUTE_ITERATIONS := 4

# Clock balance at global route: window and cap in ps, rounds. The window
# keeps 20 ps of the 100 ps skew limit for the detailed route and the
# corners, and the cap keeps the latest leaf 35 ps under the 595 ps limit
# on insertion delay, about what the routed top read above its global
# route (top-17: spine 516 ps at global route, 558 ps routed).
$(TOP_BUILD)/%: export CLOCK_BALANCE := 80 560 3

# final
$(TOP_BUILD)/%: export FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                                     DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
$(TOP_BUILD)/%: export RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# The detailed router alone runs on fourteen threads. Its first pass took
# 52 minutes on eight with a peak of 24 GB, and the second needs 30 GB, so
# nothing else may route beside it. It stops after five passes
# (-droute_end_iter counts from 0), since the ECO routes the whole top again.
OPENROAD_ROUTE := openroad -exit -no_init -no_splash -threads 14

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/4_place.odb flow/top/cts.tcl $(TOP_SDC) $(TOP_SLICE_LIBS) \
                          $(TOP_FAST_LIBS) $(TOP_BACKEND) FORCE
	@$(call update_stamp,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_TRUNK_ROOT_BUFFER) $(CTS_TRUNK_BUFFER) $(CTS_PAD_BUFFER))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp
	$(call top_openroad,flow/top/cts.tcl,5_cts)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(TOP_BUILD)/6_1_groute.stamp: $(TOP_BUILD)/5_cts.odb flow/top/route.tcl flow/top/clock_balance.tcl \
                               $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_BACKEND) FORCE
	@$(call update_stamp,$(GROUTE_ITERATIONS) $(GROUTE_REGION_ADJUSTMENTS) $(CLOCK_BALANCE))

$(TOP_BUILD)/6_1_groute.odb: export ROUTE_STEP := global
$(TOP_BUILD)/6_1_groute.odb: $(TOP_BUILD)/6_1_groute.stamp
	$(call top_openroad,flow/top/route.tcl,6_1_groute)

$(TOP_BUILD)/6_route.stamp: $(TOP_BUILD)/6_1_groute.odb flow/top/route.tcl $(TOP_BACKEND) FORCE
	@$(call update_stamp,$(DROUTE_ITERATIONS))

# Memory is printed first, since the router's peak grows with the design.
$(TOP_BUILD)/6_route.odb: export ROUTE_STEP := detail
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.stamp
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	free -g | tee $(TOP_BUILD)/logs/6_route_memory.txt
	$(OPENROAD_ROUTE) flow/top/route.tcl > $(TOP_BUILD)/logs/6_route.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_route.log; exit 1; }

# -----------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# -----------------------------------------------------------------------------

TOP_FINAL := $(foreach f,odb def v spef,$(TOP_BUILD)/7_final.$(f))

$(TOP_BUILD)/7_final.stamp: $(TOP_BUILD)/6_eco.odb flow/top/final.tcl $(TOP_SDC) $(TOP_BACKEND) FORCE
	@$(call update_stamp,$(FILL_CELLS))

$(TOP_FINAL) &: $(TOP_BUILD)/7_final.stamp
	$(call top_openroad,flow/top/final.tcl,7_final)

# The tech file names the LEFs relative to the DEF's folder. The SRAMs, the
# slices' SRAMs included, and the PLL have no layout in the kit and stay
# empty cells.
$(TOP_BUILD)/7_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_BACKEND)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(TOP_BUILD) --lef-files $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEFS)

$(TOP_BUILD)/7_final.gds: export GDS_ALLOW_EMPTY := fakeram7_256x256|fakeregfile_64x64|fakeram_256x64|fakeregfile_128x64|eri_pll
$(TOP_BUILD)/7_final.gds: $(TOP_BUILD)/7_final.def $(TOP_BUILD)/7_final.lyt $(SLICE_GDS)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(SC_GDS) $(SLICE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/7_final.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/7_final_gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(TOP_BUILD)/logs/7_final_gds.log; exit 1; }

.PHONY: top-cts top-groute top-route top-final top-gds
top-cts:    $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/6_1_groute.odb
top-route:  $(TOP_BUILD)/6_route.odb
top-final:  $(TOP_FINAL)
top-gds:    $(TOP_BUILD)/7_final.gds

include flow/top/eco.mk
