# Detailed routing of the start flag ECO
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

read_db $::env(ROUTE_DB)
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets without wires
# The rows keep their fill, since no cell moved.
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -verbose 1
check_route_markers $build/reports/eco_drc.rpt

source [file join [file dirname [info script]] check_wires.tcl]
check_antennas

write_db $build/6_eco_routed.odb
