# Market-PAG build

include scripts/common.mk

PLACE_PASSES ?= full
export PLACE_PASSES

# RTL from design.json's file list, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)
export RTL_FILES
ifdef W
export W
endif

.PHONY: all synth floorplan pdn place repair cts groute route eco eco2 final gds signoff ci-flow check-floorplan bench formal-compare-bit0 signoff-bench signoff-eco-bench signoff-early test-w4 ci clean
all: place

# Synthesis
synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.key: FORCE
	$(call input_key,flow/synth.tcl $(RTL_FILES),$(RTL_FILES) W=$(W) $(FLOW_HOME))
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.key
	$(call run_stage,1_synth,yosys -q -c flow/synth.tcl)

# Floorplan, macros, pins and taps
floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.key: $(FLOW_BUILD)/1_synth.v FORCE
	$(call input_key,flow/floorplan.tcl flow/settings.tcl flow/liberty.tcl $<,$(FLOW_HOME))
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.key
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/3_pdn.key: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call input_key,flow/pdn.tcl flow/settings.tcl $<,$(FLOW_HOME))
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.key
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# Scan swap, placement, scan stitching and electrical repair
place: $(FLOW_BUILD)/4_place.odb
$(FLOW_BUILD)/4_place.key: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call input_key,flow/place.tcl flow/scan.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME) PLACE_PASSES=$(PLACE_PASSES))
$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.key
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

# Setup repair with SLVT allowed, in a session of its own
# In the placement session the same repair made no progress in fifteen
# minutes; read back from the database it took under one.
repair: $(FLOW_BUILD)/4_repair.odb
$(FLOW_BUILD)/4_repair.key: $(FLOW_BUILD)/4_place.odb FORCE
	$(call input_key,flow/repair.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/4_repair.odb: $(FLOW_BUILD)/4_repair.key
	$(call run_stage,4_repair,$(OPENROAD) flow/repair.tcl)

# Clock tree, with hold and setup repair
cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/5_cts.key: $(FLOW_BUILD)/4_repair.odb FORCE
	$(call input_key,flow/cts.tcl flow/spares.tcl flow/spare_grid.tcl flow/scan.tcl flow/scan_timing.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.key
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)

# Global routing, with repair on its parasitics
groute: $(FLOW_BUILD)/5_groute.odb
$(FLOW_BUILD)/5_groute.key: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call input_key,flow/groute.tcl flow/scan_timing.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/5_groute.odb: $(FLOW_BUILD)/5_groute.key
	$(call run_stage,5_groute,$(OPENROAD) flow/groute.tcl)

# Detailed routing and fill
route: $(FLOW_BUILD)/6_route.odb
$(FLOW_BUILD)/6_route.key: $(FLOW_BUILD)/5_groute.odb FORCE
	$(call input_key,flow/droute.tcl flow/fill.tcl flow/timing.tcl flow/settings.tcl $<,$(FLOW_HOME))
$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.key
	$(call run_stage,6_route,$(OPENROAD) flow/droute.tcl)

# Slew, setup and hold repair on the routed wires, then a reroute
eco: $(FLOW_BUILD)/6_eco.odb
$(FLOW_BUILD)/6_eco.key: $(FLOW_BUILD)/6_route.odb FORCE
	$(call input_key,flow/eco.tcl flow/fill.tcl flow/scan_timing.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.key
	$(call run_stage,6_eco,$(OPENROAD) flow/eco.tcl)

# Second ECO round on the rerouted wires: flavour swaps, slew and hold
eco2: $(FLOW_BUILD)/6_eco2.odb
$(FLOW_BUILD)/6_eco2.key: $(FLOW_BUILD)/6_eco.odb FORCE
	$(call input_key,flow/eco2.tcl flow/eco2_route.tcl flow/fill.tcl flow/scan_timing.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/6_eco2.odb: $(FLOW_BUILD)/6_eco2.key
	$(call run_stage,6_eco2,$(OPENROAD) flow/eco2.tcl)

# Final database, netlist, DEF and reports
final: $(FLOW_BUILD)/6_final.odb
$(FLOW_BUILD)/6_final.key: $(FLOW_BUILD)/6_eco2.odb FORCE
	$(call input_key,flow/final.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $<,$(FLOW_HOME))
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.key
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)

# GDS from the final database, with the kit's cell layouts merged in
gds: $(FLOW_BUILD)/6_final.gds
$(FLOW_BUILD)/6_gds.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call input_key,flow/gds.tcl flow/settings.tcl $<,$(FLOW_HOME))
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.key
	$(call run_stage,6_gds,$(OPENROAD) flow/gds.tcl)

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

ci-flow: place check-floorplan

# Testbench at W = 8 and W = 4, outside sign-off
bench:
	tb/run.sh w8

test-w4:
	tb/run.sh w4

# Proof that the surviving compare mutant changes no output
formal-compare-bit0:
	formal/compare_bit0/run.sh

# Sign-off's function checks on the sources, coverage since RTL freeze
signoff-bench:
	signoff run signoff/market_pag.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# The same checks on the ECO's patched copy, with its planted faults
signoff-eco-bench: eco-sources
	signoff run signoff/market_pag_eco.toml --only lock,design,bench,faults --out build/signoff/eco_bench

# Sign-off's early checks on the placed database
signoff-early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/market_pag.toml --early $(FLOW_BUILD)/4_place.odb

# What CI runs
# CI places without the timing- and routability-driven passes, in a build
# folder of its own, so that no later stage starts from its placement. The
# function checks run beside the flow, and their output follows it. The
# ECO's checks wait for release 1.1's, since its planted faults copy the
# build folder, which the other sign-off run is still writing until then.
ci:
	@mkdir -p build; \
	echo "CI: sign-off function checks running, output in build/signoff_bench.log"; \
	echo "CI: the ECO's function checks follow them, output in build/signoff_eco_bench.log"; \
	{ bench_status=0; \
	  $(MAKE) signoff-bench > build/signoff_bench.log 2>&1 || bench_status=1; \
	  $(MAKE) signoff-eco-bench > build/signoff_eco_bench.log 2>&1 || bench_status=1; \
	  exit $$bench_status; } & bench=$$!; \
	status=0; \
	$(MAKE) ci-flow signoff-early FLOW_BUILD=build/ci PLACE_PASSES=quick || status=1; \
	wait $$bench || status=1; \
	cat build/signoff_bench.log; \
	cat build/signoff_eco_bench.log; \
	exit $$status

# Every stage to GDS, the project's own checks, and the whole sign-off run,
# for release 1.1's design and then for the metal-only ECO on it
# The own checks and the ECO's build run beside the first sign-off run, which
# reads nothing of theirs, and their output follows it. The ECO's own checks
# run beside its sign-off run. A failing check does not stop the others; the
# target fails if any did.
signoff: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	@mkdir -p build/checks/eco; \
	echo "Checks: own checks running, output in build/checks/make_checks.log"; \
	$(MAKE) -k checks > build/checks/make_checks.log 2>&1 & checks=$$!; \
	echo "Eco: ECO build running, output in build/checks/eco/make_eco.log"; \
	$(MAKE) eco-build > build/checks/eco/make_eco.log 2>&1 & eco=$$!; \
	status=0; \
	signoff run signoff/market_pag.toml || status=1; \
	wait $$checks || status=1; \
	cat build/checks/make_checks.log; \
	eco_status=0; \
	wait $$eco || eco_status=1; \
	cat build/checks/eco/make_eco.log; \
	if [ $$eco_status -ne 0 ]; then exit 1; fi; \
	echo "Checks: ECO's own checks running, output in build/checks/eco/make_checks.log"; \
	$(MAKE) -k eco-checks > build/checks/eco/make_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/market_pag_eco.toml || status=1; \
	wait $$checks || status=1; \
	cat build/checks/eco/make_checks.log; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)

# The project's own checks beside sign-off
include scripts/checks.mk

# Layout picture by unit
include scripts/picture.mk

# Network path report on the routed design
include scripts/network.mk

# Hand-off views from the final database
include scripts/views.mk

# Metal-only ECO on the final database
include scripts/eco.mk

# Mask changes of the ECO and its reset check
include scripts/mask.mk
