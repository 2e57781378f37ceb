# Setup repair of the placed design
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/4_place.odb
source [file join [file dirname [info script]] liberty.tcl]
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Allow SLVT in repair only, keep the platform's cells out of use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Repair setup, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization 70
global_connect
detailed_placement
check_placement -verbose

# Report timing and the SLVT share
estimate_parasitics -placement
report_timing_summary repair
report_vt_share

write_db $build/4_repair.odb
