# Timing repair on the routed database of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/6_route.odb
set_thread_count 8
source [file join [file dirname [info script]] liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file join [file dirname [info script]] scan_timing.tcl]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires at both corners
# Parasitics go through a SPEF read for each corner: taken from the
# extractor directly, setup read 63 ps better than sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}
report_timing_summary eco_before

set block [ord::get_db_block]

# Lock the placed cells, so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst [[$inst getMaster] getName]]
  }
}

# Buffer the scan outputs
# buffer_ports in the clock tree stage left them alone, since the AND gate
# that drives each one is constant while scan_en is held low.
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ suffix
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${suffix}_buffer -net_name ${suffix}_net
}

# Give each macro's clock pins a buffer of their own beside them
# Hung straight on a register leaf, the macro pins stretched the leaf's
# wire over up to 42 um, and its registers' clock slew reached 99 ps at the
# typical corner, against 60.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ suffix
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name ${suffix}_clock_buffer -net_name ${suffix}_clock
}

# Repair slew, then setup, then hold with the kit's hold buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*}
repair_design
# Buffers are kept, since a removed cell would leave a stale entry in the
# list of locked cells.
repair_timing -setup -setup_margin $setup_margin -max_utilization 75 -skip_buffer_removal
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5 -max_utilization 75
set_dont_use {HB*}
# Legalize new and resized cells around the locked ones
foreach entry $locked {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every signal net
# With only the changed nets' wires removed, the detailed router found 77
# nets whose kept wires no longer met their new guides (checkConnectivity
# break, pin not visited), so every signal net is routed again on its guide.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "Timing: eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# Route the changed nets and fill the rows again
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -verbose 1
source [file join [file dirname [info script]] fill.tcl]

write_db $build/6_eco.odb
