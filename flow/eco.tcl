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
extract_routed_parasitics $build/6_route.spef
report_timing_summary eco_before

set block [ord::get_db_block]

# Lock the placed cells, so that only new and resized cells move
remove_fillers
set locked [lock_placed_cells]

# Start the router's incremental mode
global_route -start_incremental

# Take the wires off every signal net
# With only the changed nets' wires removed, the detailed router found 77
# nets whose kept wires no longer met their new guides (checkConnectivity
# break, pin not visited), so every signal net is routed again on its guide.
# The wires come off before the repairs, because repair_timing sets its own
# parasitics source for a routed design, in place of the estimate below.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "Timing: eco: $rerouted nets to route again"

# Delay the leaves of early port registers, on the routed arrivals
# The cell is a BUFx2. Run 12 put the kit's delay cell HB1xp67 there: routed,
# it took 38 ps at the fast corner before a stream-out leaf, and 12 hold
# misses into the stream-out registers kept their miss in the second round,
# since their setup slack (41 to 62 ps) was under its 150 ps guard. On the
# first round's database of run 12, with a BUFx2 swapped in for each delay
# cell, every port register stayed within 38.4 ps of the mean (derated, slow
# corner) and the worst of those endpoints went from -3.9 to +0.3 ps of
# hold slack. The threshold is on the arrival with the constraints' 5% late
# derate, which put run 11's earliest port register at 57 ps before the mean
# against sign-off's 50.9 ps. The port delays of the constraints stay as
# read: the mean moves by under 1 ps.
balance_port_registers 30 BUFx2_ASAP7_75t_R

# Delay every early leaf, on the routed arrivals
# The clock tree stage balances its leaves on estimated wires. Routed, in
# preview 14c, the registers of the earliest leaves were about 20 ps ahead
# of the mean at the slow corner, and they were the capture ends of all
# twenty worst setup paths (skew less CRPR up to 44.7 ps). Each leaf whose
# earliest register is more than 12 ps before the mean gets one BUFx6f for
# each 18 ps, in front of its driver.
set arrivals {}
set earliest {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  set net [[$inst findITerm CLK] getNet]
  lappend arrivals $arrival
  if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
    dict set earliest $net $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set units [$block getDbUnitsPerMicron]
set delayed 0
set delays 0
dict for {net arrival} $earliest {
  if {$arrival >= $mean - 12.0} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lassign [$driver getLocation] x y
  for {set step 0} {$step < max(1, round(($mean - $arrival) / 18.0))} {incr step} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins [$driver getName]/$input] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name leaf_delay_$delays -net_name leaf_delay_net_$delays
    [[$driver findITerm $input] getNet] setSigType CLOCK
    incr delays
  }
  incr delayed
}
puts [format "Clock: %d leaves more than 12 ps before the mean %.1f ps delayed by %d buffers" \
  $delayed $mean $delays]

# Estimate each net that the repairs make or change
# Without a source the repairs timed a new net on its pin loads alone. In
# run 13 hold15763 (HB4xp67) drove 1.0 fF in 120 ps there and 5.0 fF in
# 148 ps once routed, and u_network/u_merger/b_pop[5] went from +14.9 to
# -53.9 ps. The estimate is from placement, because the global routes kept
# in the routed database do not reach every pin (RSZ-0074). Nets that no
# repair changes keep their extracted wires, and so do the clock nets of the
# leaf delays above: estimated, they moved hold at the fast corner from
# -6.4 to -21.0 ps on run 13's database.
est::set_parasitics_src placement

# Repair slew, then setup, then hold with the kit's hold buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*}
# Slew is repaired to 20% inside the limit, since the routed wires of a
# long net came out 8% over it after a reroute (run 08).
repair_design -slew_margin 20
# Buffers are kept, since a removed cell would leave a stale entry in the
# list of locked cells.
# The margin is 30 ps, for sign-off's aim of +20 ps at the slow corner: in
# run 11 this repair ended at +0.2 ps and the reroute below left -8.5 ps.
repair_timing -setup -setup_margin 30 -max_utilization 75 -skip_buffer_removal
# Hold repair keeps 20 ps of setup slack, so that it does not take back what
# the setup repair left for the reroute. Its own margin is 10 ps, for
# sign-off's aim of +6 ps at the fast corner.
unset_dont_use {HB*}
repair_timing -hold -setup_margin 20 -hold_margin 10 -max_utilization 75
set_dont_use {HB*}

# Report timing as the repair saw it
report_timing_summary eco_repair

# Legalize new and resized cells around the locked ones
legalize_around_locked $locked

# Route the new and changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# Route the changed nets and fill the rows again
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -verbose 1
check_route_markers $build/reports/eco_drc.rpt
source [file join [file dirname [info script]] fill.tcl]

write_db $build/6_eco.odb

# Extract the rerouted wires for the second round
# Extraction drops the router's patches from the wires in memory, so it
# follows the database write.
extract_routed_parasitics $build/6_eco.spef
report_timing_summary eco
