# Placement of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/3_pdn.odb
source [file join [file dirname [info script]] liberty.tcl]
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Keep SLVT for timing repair, and the platform's cells out of use
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Swap in scan flip-flops
swap_scan_flops

# Place globally, driven by timing and routability
# The placer may not buffer scan_en while SI hangs on it: buffers that fed
# only SI would lose their loads at stitching, and removing them leaves the
# resizer with stale pins (ORD-2018).
set scan_enable_net [get_nets scan_en]
set_dont_touch $scan_enable_net
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $scan_enable_net

# Stitch the chains by location and check the constraints on the final netlist
stitch_scan_chains $scan_chains
check_constraints

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner, and hold at the fast corner
estimate_parasitics -placement
report_timing_summary place

write_db $build/4_place.odb
write_sdc -no_timestamp $build/4_place.sdc
