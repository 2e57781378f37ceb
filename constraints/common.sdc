# Clock and interfaces of market_pag

# Fail on a pattern that matches no port
proc ports_of {args} {
  set found {}
  foreach pattern $args {
    if {[catch {get_ports -quiet $pattern} ports] || [llength $ports] == 0} {
      error "no port matches '$pattern'"
    }
    lappend found {*}$ports
  }
  return $found
}

# Clock
create_clock -name clk -period $clock_period [ports_of clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with a typical view only
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only] == 0} {
  error "no Liberty cell matches */fakeregfile_*"
}
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Interfaces
set point_inputs [ports_of {pt_tdata[*]} {pt_tkeep[*]} {pt_tuser[*]} pt_tlast pt_tvalid]
set point_ready [ports_of pt_tready]
set voxel_outputs [ports_of {vx_tdata[*]} {vx_tuser[*]} vx_tlast vx_tvalid]
set voxel_ready [ports_of vx_tready]
set camera_inputs [ports_of {cam_npu_in[*]}]
set camera_outputs [ports_of {cam_npu_out[*]}]
set reset_input [ports_of rst_n]
set scan_enable [ports_of scan_en]
set scan_inputs [ports_of {scan_in[*]}]
set scan_outputs [ports_of {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [ports_of clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat $point_inputs $voxel_ready $camera_inputs $reset_input $scan_enable $scan_inputs]
set_load 10 [concat $point_ready $voxel_outputs $camera_outputs $scan_outputs]
