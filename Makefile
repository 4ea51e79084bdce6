# -----------------------------------------------------------------------------
# Makefile
# Implementation flow of the ERI cluster
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE help

help:
	@echo "slice stages: slice-synth slice-floorplan slice-pdn slice-global slice-place"
	@echo "slice checks: slice-check slice-early slice-design"

# Rewrite a stamp only when the content of its inputs or the stage's
# settings change, so that an unchanged rebuild stops the chain.
# $(1): settings text
define update_stamp
mkdir -p $(@D)
{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include flow/common/settings.mk
include flow/slice/slice.mk

ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
endif
