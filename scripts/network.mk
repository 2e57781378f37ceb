# Network path report

.PHONY: network-report

# Twenty worst network paths on the routed wires, wire and cell delay apart
network-report: $(FLOW_BUILD)/reports/network_paths.txt
$(FLOW_BUILD)/6_network.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call input_key,flow/network_report.tcl flow/timing.tcl flow/settings.tcl flow/liberty.tcl constraints/*.sdc $< $(FLOW_BUILD)/6_final.spef,$(FLOW_HOME))
$(FLOW_BUILD)/reports/network_paths.txt: $(FLOW_BUILD)/6_network.key
	$(call run_stage,6_network,$(OPENROAD) flow/network_report.tcl)
