# Final database of the start flag ECO
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

read_db $build/6_eco_routed.odb
set_thread_count 4
source [file join [file dirname [info script]] .. flow liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Write the database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and report both corners
extract_routed_parasitics $build/6_final.spef
report_timing_summary eco_final
report_clock_summary eco_final

# Report the new paths: vx_tready into the port flag, and the flag to its pin
set file $build/reports/eco_new_paths.txt
sta::redirect_file_begin $file
foreach {corner kind} {slow max fast min} {
  report_checks -path_delay $kind -scenes $corner -from [get_ports vx_tready] \
    -to [get_pins spare_98_flop/D] -fields {slew capacitance input_pin fanout} -digits 1
  report_checks -path_delay $kind -scenes $corner -to [get_ports {vx_tuser[1]}] \
    -fields {slew capacitance input_pin fanout} -digits 1
  report_checks -path_delay $kind -scenes $corner -to [get_pins {spare_98_flop/D spare_77_flop/D}] \
    -group_path_count 4 -fields {slew capacitance input_pin fanout} -digits 1
  report_checks -path_delay $kind -scenes $corner -from [get_pins {spare_98_flop/CLK spare_77_flop/CLK}] \
    -group_path_count 6 -fields {slew capacitance input_pin fanout} -digits 1
}
sta::redirect_file_end
foreach {corner kind label} {slow max setup fast min hold} {
  foreach {name from to} [list \
      "vx_tready to the port flag" [get_ports vx_tready] [get_pins spare_98_flop/D] \
      "port flag to vx_tuser\[1\]" [get_pins spare_98_flop/CLK] [get_ports {vx_tuser[1]}]] {
    set path [find_timing_paths -path_delay $kind -scenes $corner -from $from -to $to]
    puts [format "Timing: eco: %s %s slack %.1f ps at %s" $name $label [get_property $path slack] $corner]
  }
}
puts "Timing: eco: new paths in $file"
