# Metal-only ECO on release 1.1: start flag on vx_tuser[1], scan_en hold

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/start_flag_rtl.patch $(wildcard eco/start_flag_bench.patch)
ECO_CHANGES := eco/start_flag.changes eco/scan_enable.changes

.PHONY: eco-sources eco-bench

# Patched copy of the sources
# The copy holds everything that the testbench and sign-off read, and its
# design.json names the copied files.
eco-sources: $(ECO_BUILD)/design.json
$(ECO_BUILD)/sources.key: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_PATCHES) design.json rtl/*.sv model/*.sv tb/*.sv tb/run.sh sram/*.v sim/*.v scripts/eco_design.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.key
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb sram sim design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $@

# Testbench on the patched copy
eco-bench: eco-sources
	$(ECO_SOURCES)/tb/run.sh w8

# Stages of the ECO, each with a key over its inputs' content
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null)
ECO_BASE := $(FLOW_BUILD)/6_final.odb

define eco_key
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define eco_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(ECO_BUILD)/logs/$(1).log | $(PROGRESS) || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/$(1).log
endef

.PHONY: eco-synth eco-layout eco-final eco-gds eco-build eco-checks eco-views eco-network-report eco-fail-demos

eco-build: eco-synth eco-gds

# The patched RTL synthesised, which equivalence compares the ECO with
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.key: $(ECO_BUILD)/design.json FORCE
	$(call eco_key,flow/synth.tcl $(ECO_RTL))
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.key
	$(call eco_stage,eco_synth,FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" yosys -q -c flow/synth.tcl)

# Spare cells connected from the change list, touched nets routed again
eco-layout: $(ECO_BUILD)/6_eco_routed.odb
$(ECO_BUILD)/6_eco.key: $(ECO_BASE) FORCE
	$(call eco_key,eco/start_flag.tcl eco/route.tcl eco/check_wires.tcl $(ECO_CHANGES) flow/settings.tcl flow/timing.tcl flow/liberty.tcl constraints/*.sdc $(ECO_BASE))
$(ECO_BUILD)/6_eco_routed.odb: $(ECO_BUILD)/6_eco.key
	$(call eco_stage,eco_layout,FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_CHANGES="$(ECO_CHANGES)" $(OPENROAD) eco/start_flag.tcl)

# Final database, netlist, DEF, parasitics and reports
eco-final: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.key: $(ECO_BUILD)/6_eco_routed.odb FORCE
	$(call eco_key,eco/final.tcl flow/settings.tcl flow/timing.tcl flow/liberty.tcl constraints/*.sdc $<)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.key
	$(call eco_stage,eco_final,FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) eco/final.tcl)

# GDS by the release's own script, reading the ECO's folder
eco-gds: $(ECO_BUILD)/6_final.gds
$(ECO_BUILD)/6_gds.key: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_key,flow/gds.tcl flow/settings.tcl $<)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_gds.key
	$(call eco_stage,eco_gds,FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) flow/gds.tcl)

# The project's own checks on the ECO's database, into a folder of their own
# The starting utilization is the release's synthesized netlist's, which set
# the die. The ECO adds no cell, and its patched netlist is synthesised only
# for the equivalence check.
eco-checks: eco-gds
	$(MAKE) -k check-scan-shift check-slvt check-utilization check-clock-tree check-outline check-spares \
	  check-reset-outputs-eco mask-changes \
	  CHECK_DB=$(ECO_BUILD)/6_final.odb CLOCK_DB=$(ECO_BUILD)/6_final.odb \
	  CHECKS=build/checks/eco ECO_CHANGES="$(ECO_CHANGES)"

# Hand-off views from the ECO's database
# The views' own rules are run on the ECO's folder, without the release's
# stage rules, so that nothing of release 1.1 is rebuilt there.
eco-views: eco-gds
	$(MAKE) -f scripts/common.mk -f scripts/views.mk views check-views FLOW_BUILD=$(ECO_BUILD)

# Network path report on the ECO's database
eco-network-report: eco-final
	$(MAKE) -f scripts/common.mk -f scripts/network.mk network-report FLOW_BUILD=$(ECO_BUILD)

# The ECO's checks on deliberate faults, which they must fail
eco-fail-demos: eco-final eco-sources
	@mkdir -p build/checks
	DEMO_DB=$(FLOW_BUILD)/4_repair.odb SYNTH_NETLIST=$(FLOW_BUILD)/1_synth.v ECO_DB=$(ECO_BUILD)/6_final.odb \
	  scripts/check_fail_demos.sh reset_first eco_spares eco_scan_select 2>&1 | tee build/checks/eco_fail_demos.log
