# Global routing of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/5_cts.odb
source [file join [file dirname [info script]] liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file join [file dirname [info script]] scan_timing.tcl]
source $platform/setRC.tcl

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# Route globally
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose

# Repair with global-route parasitics
# Setup at the slow corner and hold at the fast one, then reroute the
# nets that legalization moved.
estimate_parasitics -global_routing
report_timing_summary groute_before_repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# Slew is repaired to 20% inside the limit, since the routed wires of a
# long net came out 8% over it after a reroute (run 08).
repair_design -slew_margin 20
# The margin is 20 ps, toward sign-off's aim of +20 ps at the slow corner.
# Run 13 met setup here at +0.1 ps and signed off at +5.8 ps.
repair_timing -setup -setup_margin 20 -max_utilization 70

# Free the kit's hold buffers for hold repair alone
# Without them, hold repair after the tree ran out at 15,409 buffers with
# -25.8 ps left; with them it met hold with 9,872. Setup repair must not
# see them, or it swaps slow HB cells in for buffers on setup paths.
unset_dont_use {HB*}
# The margin is 5 ps, as in the ECO rounds. At 10 ps, 5,282 of the 6,519
# scan inputs below it after the tree were met already, by 0 to 10 ps, and
# each would have taken a buffer.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 20
set_dont_use {HB*}
global_connect
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_timing_summary groute
report_clock_summary groute
report_vt_share
report_hold_buffers groute

write_db $build/5_groute.odb
