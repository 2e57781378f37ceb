# Functional mode

set clock_period 1000
source [file join [file dirname [info script]] common.sdc]

# Hold scan_en low, since shifting never happens in functional operation
set_case_analysis 0 $scan_enable

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Point stream, DMA alongside
set_input_delay {*}$outside -max 450 $point_inputs
set_input_delay {*}$outside -min 0 $point_inputs
set_output_delay {*}$outside -max 450 $point_ready
set_output_delay {*}$outside -min 0 $point_ready

# Voxel stream, NPU front end across the die
set_output_delay {*}$outside -max 550 $voxel_outputs
set_output_delay {*}$outside -min 0 $voxel_outputs
set_input_delay {*}$outside -max 550 $voxel_ready
set_input_delay {*}$outside -min 0 $voxel_ready

# Camera-to-NPU pass-through
set_input_delay {*}$outside -max 500 $camera_inputs
set_input_delay {*}$outside -min 0 $camera_inputs
set_output_delay {*}$outside -max 500 $camera_outputs
set_output_delay {*}$outside -min 0 $camera_outputs

# Reset
set_input_delay {*}$outside -max 500 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# Scan ports, at their shift budgets
# scan_en's delay starts no path here, since it is held at 0 above; its
# paths are timed in shift mode.
set_input_delay {*}$outside -max 2000 [concat $scan_enable $scan_inputs]
set_input_delay {*}$outside -min 0 [concat $scan_enable $scan_inputs]
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
