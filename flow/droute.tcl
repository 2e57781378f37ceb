# Detailed routing of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/5_groute.odb
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the global routes kept in the database
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
check_route_markers $build/reports/route_drc.rpt

# Fill every row
source [file join [file dirname [info script]] fill.tcl]

# Check antennas by the technology's rules
check_antennas

write_db $build/6_route.odb
