# Final database, extraction and reports of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/6_eco2.odb
source [file join [file dirname [info script]] liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Write the database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and report both corners
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_routed_parasitics $build/6_final.spef
report_timing_summary final
report_clock_summary final
report_vt_share
report_hold_buffers final
report_design_area
