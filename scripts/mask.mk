# Release 1.2 mask changes and reset check

ECO_BUILD ?= build/eco
PYTHON_EXE ?= python3
MASK_BEFORE ?= $(FLOW_BUILD)/6_final.gds
MASK_AFTER ?= $(ECO_BUILD)/6_final.gds
MASK_REPORT ?= $(ECO_BUILD)/reports/mask_changes.txt

.PHONY: mask-changes check-reset-outputs-eco

# Shapes and instances that the ECO changes, by GDS layer
mask-changes: eco-gds
	$(PYTHON_EXE) scripts/mask_changes.py $(MASK_BEFORE) $(MASK_AFTER) $(MASK_REPORT)

# Control outputs known after reset, on the patched RTL
check-reset-outputs-eco: eco-sources
	@mkdir -p build/checks/eco
	scripts/check_reset_outputs.sh build/checks/eco/reset $(ECO_BUILD)/src/rtl 2>&1 \
	  | tee build/checks/eco/reset_outputs.log
