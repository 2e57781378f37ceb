# Hand-off views

VIEWS := $(FLOW_BUILD)/views
VIEW_DESIGN := market_pag
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl flow/timing.tcl
VIEW_FAULTS := $(FLOW_BUILD)/views_faults
PYTHON_EXE ?= python3

VIEW_NETLISTS := $(VIEWS)/$(VIEW_DESIGN).v $(VIEWS)/$(VIEW_DESIGN)_physical.v
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_DESIGN)_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_DESIGN)_$(corner).spef)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_DESIGN)_$(mode).sdc)
VIEW_FILES := $(VIEWS)/$(VIEW_DESIGN).gds $(VIEWS)/$(VIEW_DESIGN).lef $(VIEW_NETLISTS) \
  $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

.PHONY: views check-views check-views-fail-demo

views: $(VIEW_FILES)

# Run one session at a time, since each holds the whole routed database
.NOTPARALLEL: views check-views check-views-fail-demo

# Show the views' own progress lines
$(VIEW_FILES): PROGRESS := { grep --line-buffered -E '^(View|Error|ERROR|\[ERROR)' || true; }

# Hash the final database and its parasitics once for every view
$(FLOW_BUILD)/views.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call input_key,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef,$(FLOW_HOME))

# Layout, copied as streamed
$(VIEWS)/$(VIEW_DESIGN).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# LEF abstract
$(FLOW_BUILD)/views_lef.key: $(FLOW_BUILD)/views.key FORCE
	$(call input_key,$(VIEW_SCRIPTS) $<,lef)
$(VIEWS)/$(VIEW_DESIGN).lef: $(FLOW_BUILD)/views_lef.key
	$(call run_stage,views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)

# Netlists with and without supplies and physical-only cells
$(FLOW_BUILD)/views_netlist.key: $(FLOW_BUILD)/views.key FORCE
	$(call input_key,$(VIEW_SCRIPTS) $<,netlist)
$(VIEW_NETLISTS) &: $(FLOW_BUILD)/views_netlist.key
	$(call run_stage,views_netlist,VIEW=netlist $(OPENROAD) flow/views.tcl)

# Timing models, one corner per session
$(VIEW_LIBERTY:$(VIEWS)/$(VIEW_DESIGN)_%.lib=$(FLOW_BUILD)/views_liberty_%.key): \
  $(FLOW_BUILD)/views_liberty_%.key: $(FLOW_BUILD)/views.key FORCE
	$(call input_key,$(VIEW_SCRIPTS) flow/liberty.tcl constraints/*.sdc $<,liberty $*)
$(VIEW_LIBERTY): $(VIEWS)/$(VIEW_DESIGN)_%.lib: $(FLOW_BUILD)/views_liberty_%.key
	$(call run_stage,views_liberty_$*,VIEW=liberty VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# Parasitics by corner
# The kit has one set of extraction rules, so every corner gets the same SPEF.
$(VIEW_SPEF): $(VIEWS)/$(VIEW_DESIGN)_%.spef: $(FLOW_BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final.spef $@

# Constraints by mode, as written back after reading
$(VIEW_SDC:$(VIEWS)/$(VIEW_DESIGN)_%.sdc=$(FLOW_BUILD)/views_sdc_%.key): \
  $(FLOW_BUILD)/views_sdc_%.key: $(FLOW_BUILD)/views.key FORCE
	$(call input_key,$(VIEW_SCRIPTS) flow/liberty.tcl constraints/*.sdc $<,sdc $*)
$(VIEW_SDC): $(VIEWS)/$(VIEW_DESIGN)_%.sdc: $(FLOW_BUILD)/views_sdc_%.key
	$(call run_stage,views_sdc_$*,VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl)

# Pins, directions and outline compared across the views
check-views: $(VIEW_FILES)
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS) 2>&1 | tee $(FLOW_BUILD)/logs/check_views.log

# The same check on copies with one fault each, which it must fail
# Each copy links the good views and replaces one file: the LEF with the
# direction of vx_tvalid flipped, or the fast Liberty with cam_npu_out one
# bit narrower.
check-views-fail-demo: $(VIEW_FILES)
	@rm -rf $(VIEW_FAULTS)
	@for fault in lef liberty; do \
	  mkdir -p $(VIEW_FAULTS)/$$fault; \
	  for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS))/$$file $(VIEW_FAULTS)/$$fault/$$file; done; \
	done
	rm $(VIEW_FAULTS)/lef/$(VIEW_DESIGN).lef
	sed '/PIN vx_tvalid$$/,/END vx_tvalid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(VIEWS)/$(VIEW_DESIGN).lef > $(VIEW_FAULTS)/lef/$(VIEW_DESIGN).lef
	rm $(VIEW_FAULTS)/liberty/$(VIEW_DESIGN)_fast.lib
	sed '/type ("cam_npu_out")/,/}/{s/bit_width : 288;/bit_width : 287;/;s/bit_from : 287;/bit_from : 286;/}' \
	  $(VIEWS)/$(VIEW_DESIGN)_fast.lib > $(VIEW_FAULTS)/liberty/$(VIEW_DESIGN)_fast.lib
	@for fault in lef liberty; do \
	  file=$$(find $(VIEW_FAULTS)/$$fault -type f); \
	  if cmp -s $$file $(VIEWS)/$$(basename $$file); then echo "Demo: $$fault: FAIL, the fault changed nothing"; exit 1; fi; \
	  echo "Demo: $$fault: checking $$file"; \
	  if $(PYTHON_EXE) scripts/check_views.py $(VIEW_FAULTS)/$$fault; then \
	    echo "Demo: $$fault: FAIL, the check passed a bad view"; exit 1; \
	  fi; \
	  echo "Demo: $$fault: the check failed, as it must"; \
	done
