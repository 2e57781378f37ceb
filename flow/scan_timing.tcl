# Scan enable during repair

# Time the shift paths in repair
# The functional constraints hold scan_en at 0, which leaves every path from
# a flip-flop into the next one's scan input untimed, so that shift mode
# would get no hold repair. Repair sees scan_en free instead. Paths from the
# scan_en port, and setup at the chain ends, are left to shift mode, since
# their 2 ns budgets do not fit the 1 ns functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
