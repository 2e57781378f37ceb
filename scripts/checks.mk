# Project checks beside sign-off

CHECK_DB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_DB ?= $(FLOW_BUILD)/6_final.odb
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v
DEMO_DB ?= $(FLOW_BUILD)/4_repair.odb
CHECKS := build/checks

.PHONY: checks check-scan-shift check-reset-outputs check-slvt check-utilization \
  check-clock-tree check-outline check-spares check-fail-demos count-cells

checks: check-scan-shift check-reset-outputs check-slvt check-utilization check-clock-tree check-outline \
  check-spares

# Scan shift through every chain of the netlist
check-scan-shift:
	@mkdir -p $(CHECKS)
	scripts/check_scan_shift.sh $(CHECK_DB) $(CHECKS)/scan 2>&1 | tee $(CHECKS)/scan_shift.log

# Control outputs known after reset, four-state RTL simulation
check-reset-outputs:
	@mkdir -p $(CHECKS)
	scripts/check_reset_outputs.sh $(CHECKS)/reset 2>&1 | tee $(CHECKS)/reset_outputs.log

# SLVT share of the cells
check-slvt:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(CHECKS)/slvt.log

# Synthesized and placed utilization
check-utilization:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) scripts/check_utilization.tcl 2>&1 \
	  | tee $(CHECKS)/utilization.log

# Placed cells by kind, a report beside the checks
count-cells:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/count_cells.tcl 2>&1 | tee $(CHECKS)/cells.log

# Insertion delay and port register skew after the clock tree
check-clock-tree:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 \
	  | grep -v '^\[WARNING STA-1140\]' | tee $(CHECKS)/clock_tree.log

# Outline aspect
check-outline:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(CHECKS)/outline.log

# Spare cell groups, their grid and spacing
check-spares:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(CHECKS)/spares.log

# Every check on a deliberate fault, which it must fail
check-fail-demos:
	@mkdir -p $(CHECKS)
	DEMO_DB=$(DEMO_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) scripts/check_fail_demos.sh 2>&1 \
	  | tee $(CHECKS)/fail_demos.log
