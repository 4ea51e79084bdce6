# -----------------------------------------------------------------------------
# eco.mk
# Timing repair and incremental route of the top
# -----------------------------------------------------------------------------

# Its detailed router runs on as many threads as the route stage's. It
# starts with a full pass over the die however small the repair, and on
# ten threads it peaked at 38.8 GB (top-17), so nothing else may run
# beside it.
OPENROAD_ECO := $(OPENROAD_ROUTE)

$(TOP_BUILD)/%: export ECO_INPUT          := 6_route.odb
$(TOP_BUILD)/%: export ECO_OUTPUT         := 6_eco.odb
$(TOP_BUILD)/%: export ECO_HOLD_MARGIN    := 5
$(TOP_BUILD)/%: export ECO_SETUP_MARGIN   := 0
$(TOP_BUILD)/%: export GROUTE_ADJUSTMENTS := M2-M5 0.25 M6-M7 0.0

# The ECO's router goes on past the route stage's five passes, since those
# left 16 violations on top-21 (an M2 gap of two nets and an M3 gap to VSS
# among them) and the passes after the third work only around the violations that
# remain. It stops as soon as none is left.
$(TOP_BUILD)/%: export ECO_DROUTE_ITERATIONS := 29

# Router violations left after the ECO are judged by sign-off, so the
# database is written and the flow goes on. The summary still reports the
# stage as failed. ECO_ALLOW_VIOLATIONS=0 stops it there instead.
ECO_ALLOW_VIOLATIONS ?= 1
$(TOP_BUILD)/%: export ECO_ALLOW_VIOLATIONS := $(ECO_ALLOW_VIOLATIONS)

# -----------------------------------------------------------------------------
# ECO after routing
# -----------------------------------------------------------------------------

$(TOP_BUILD)/6_eco.stamp: $(TOP_BUILD)/6_route.odb flow/top/eco.tcl flow/top/eco.mk $(TOP_SDC) \
                          $(TOP_SLICE_LIBS) $(TOP_FAST_LIBS) $(TOP_BACKEND) FORCE
	@$(call update_stamp,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(GROUTE_ADJUSTMENTS) $(ECO_DROUTE_ITERATIONS) $(ECO_ALLOW_VIOLATIONS))

# Extraction runs in a session of its own, since it rewrites the wires of
# the database that it reads.
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco.stamp
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	free -g | tee $(TOP_BUILD)/logs/6_eco_memory.txt
	ECO_STEP=extract $(OPENROAD_ECO) flow/top/eco.tcl > $(TOP_BUILD)/logs/6_eco_extract.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_eco_extract.log; exit 1; }
	ECO_STEP=repair $(OPENROAD_ECO) flow/top/eco.tcl > $(TOP_BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_eco.log; cat $(TOP_BUILD)/reports/eco_summary.txt; exit 1; }
	cat $(TOP_BUILD)/reports/eco_summary.txt

.PHONY: top-eco
top-eco: $(TOP_BUILD)/6_eco.odb
