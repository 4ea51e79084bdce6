# -----------------------------------------------------------------------------
# settings.mk
# Kit paths and tool settings shared by both levels
# -----------------------------------------------------------------------------

# tools
THREADS   := 4
OPENROAD  := openroad -exit -no_init -no_splash -threads $(THREADS)
YOSYS     := yosys -q
PYTHON    := python3
SIGNOFF   := signoff

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The first flavour gives the flops, ties, taps and clock buffers.
VT_TAGS       := L R SL
VT_NAMES      := LVT RVT SLVT
export SC_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SC_GDS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Liberty by corner (SS 0.63 V 100 C, TT, FF)
lib_dir     := $(PLATFORM_DIR)/lib/NLDM
corner_libs  = $(foreach vt,$(VT_NAMES),\
                 $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(strip $(call corner_libs,SS))
export FAST_LIBS := $(strip $(call corner_libs,FF))
export DFF_LIB   := $(lib_dir)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform's
# *xp* bar also keeps the HB delay cells out until hold repair.
export DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ABC maps to LVT and RVT only. Given SLVT too it chose SLVT for 40% of the
# cells, over the 32% target, so SLVT comes in only by timing repair.
export SYNTH_DONT_USE := *_ASAP7_75t_SL
export TIE_HI     := TIEHIx1_ASAP7_75t_L H
export TIE_LO     := TIELOx1_ASAP7_75t_L L
export MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD   := 3.9

# floorplan and placement
export SITE        := asap7sc7p5t
export TAP_CELL    := TAPCELL_ASAP7_75t_L
export TAP_PITCH   := 25
export HOLD_BUFFER := BUFx2_ASAP7_75t_L
export SCAN_INVERTER := INVx2_ASAP7_75t_L
export SCAN_MUX    := AO22x1_ASAP7_75t_L
export RC_SCRIPT   := $(PLATFORM_DIR)/setRC.tcl

# signal routing bounds; clocks stay on M4 and up
export MIN_ROUTING_LAYER     := M2
export MIN_CLK_ROUTING_LAYER := M4
