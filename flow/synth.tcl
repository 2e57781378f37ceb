# Synthesis of market_pag
yosys -import

set top market_pag
set build $::env(FLOW_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/reports

# Slow-corner LVT and RVT views
set cell_libs {}
foreach vt {L R} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
set macros {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
}

# Read cells and macros as black boxes
read_liberty -lib -overwrite {*}$cell_libs {*}$macro_libs

# Elaborate the RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
if {[info exists ::env(W)] && $::env(W) ne ""} {
  lappend slang_args -G W=$::env(W)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the units and the network's blocks as hierarchy
# Each instance is its own module after elaboration, so the kept modules give
# every cell and net of a unit its instance path as a name prefix.
set units {u_reset u_stream_in u_interp u_lane u_network u_reducer u_stream_out u_passthru}
foreach unit $units {
  select -assert-any $top/c:$unit
  setattr -mod -set keep_hierarchy 1 $top/c:$unit %M
}
foreach block {u_sorter u_merger u_sched} {
  setattr -mod -set keep_hierarchy 1 */c:$block %M
}
synth -run :fine -booth
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost 2000
synth -flatten -run coarse:fine -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run fine:check -noabc

# Drop what simulation alone uses
chformal -remove
delete t:\$print

# Name each flip-flop after the register bit that it holds
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops to DFFHQNx1, the flop with a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
# Sort the design's objects, since splitnets leaves them in an order that
# differed between runs of the same input, and the names given from here on
# (tie cells, buffers) with it. Sorted, two syntheses of one input wrote
# the same netlist byte for byte.
sort
opt_clean -purge

# Tie constants and buffer feed-through wires
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and write the netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat -top $top {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Report cells by unit
proc count_cells {modules type} {
  set selection {}
  foreach module $modules {
    lappend selection $module/t:$type
  }
  set result [tee -q -s result.string select -count {*}$selection]
  return [lindex $result 0]
}
set table [format "%-14s %9s %9s\n" unit cells flops]
foreach unit $units {
  set modules [list "*\$$top.$unit" "*\$$top.$unit.*"]
  append table [format "%-14s %9d %9d\n" $unit \
    [count_cells $modules *_ASAP7_75t_*] [count_cells $modules DFF*]]
}
append table [format "%-14s %9d %9d\n" total \
  [count_cells * *_ASAP7_75t_*] [count_cells * DFF*]]
append table [format "%-14s %9d\n" macros [count_cells * fakeregfile_*]]
set report [open $build/reports/synth_cells.txt w]
puts -nonewline $report $table
close $report
foreach line [split [string trimright $table] \n] {
  puts "Synthesis: $line"
}
