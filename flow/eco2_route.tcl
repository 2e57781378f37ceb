# Detailed routing of the second ECO round
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(ROUTE_DB)
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets without wires and fill the rows again
detailed_route \
  -output_drc $build/reports/eco2_drc.rpt \
  -verbose 1
check_route_markers $build/reports/eco2_drc.rpt
source [file join [file dirname [info script]] fill.tcl]

write_db $build/6_eco2.odb
