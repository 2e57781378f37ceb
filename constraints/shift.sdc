# Scan shift mode

set clock_period 10000
source [file join [file dirname [info script]] common.sdc]

# scan_en is timed as an input, not held by case analysis
# The tester holds it high while shifting and takes it low around each
# capture cycle, changing it within its budget after an edge of the 10 ns
# clock, so its paths to the scan multiplexers, the clock gates' test
# enables and the chain-end AND gates are timed here. With scan_en free,
# both inputs of every scan multiplexer are timed at this period.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at 20% of the shift period, from and to the tester
set shift_inputs [concat $point_inputs $voxel_ready $camera_inputs $reset_input $scan_enable $scan_inputs]
set shift_outputs [concat $point_ready $voxel_outputs $camera_outputs $scan_outputs]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
