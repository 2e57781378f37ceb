# Flow settings by stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_128x64 fakeregfile_64x64}
set_thread_count 4

# Floorplan
# The die is frozen at the outline of RTL freeze, which the starting
# utilization gave for the frozen netlist.
set die_size {190.134 159.300}
set utilization 0.46
set core_margin 2.16
set macro_halo 2.16
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set supply_layer M9

# Placement and scan
set scan_chains 16
set place_density 0.60
set passthrough_rows 3
set passthrough_column_tolerance 10.0

# Setup repair
set setup_margin 0
