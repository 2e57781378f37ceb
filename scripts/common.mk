# Shell, tools and stage macros of the Market-PAG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
export FLOW_HOME FLOW_BUILD

OPENROAD := openroad -no_init -no_splash -exit
PROGRESS := { grep --line-buffered -E '^(Synthesis|Eco|Floorplan|Power grid|Scan|Timing|Clock|Route|Stream|Check|Error|ERROR|\[ERROR)' || true; }

# Write a stage's key, a hash of its inputs' content, and touch it only when
# the hash changes, so that a stage reruns on new content and never on dates.
define input_key
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one stage, keeping its log and printing its progress and run time
define run_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | $(PROGRESS) || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/$(1).log
endef

.PHONY: FORCE
FORCE:
