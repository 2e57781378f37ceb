# Clock tree of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/4_repair.odb
source [file join [file dirname [info script]] liberty.tcl]
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Lay the spare cell groups
source [file join [file dirname [info script]] spares.tcl]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's, which
# makes the builder insert far more levels than the routed tree needs.
set_wire_rc -clock -layer M5

set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Buffer every port, and the scan enable tree
# buffer_ports skips scan_en because case analysis holds it, and
# repair_design leaves a constant net alone, so scan_en gets its first buffer
# by hand and its tree while it is free.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] \
  -buffer_name scan_enable_buffer -net_name scan_enable_tree

# Buffer the scan outputs
# buffer_ports leaves them alone, since the AND gate that drives each one is
# constant while scan_en is held low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ suffix
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${suffix}_buffer -net_name ${suffix}_net
}

# Split a group of sinks across its longer side until each part is small
# Each sink is {iterm x y}. A part stops splitting once it spans at most
# $span dbu and holds at most $count sinks.
proc split_sinks {sinks span count} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {(max($dx, $dy) <= $span && [llength $sinks] <= $count) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [split_sinks [lrange $sorted $half end] $span $count]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc place_at_centre {inst sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Pick a leaf driver by the size of its group
proc leaf_master {masters count} {
  set db [ord::get_db]
  if {$count <= $::leaf_small_sinks} {
    return [$db findMaster [lindex $masters 0]]
  }
  return [$db findMaster [lindex $masters 1]]
}

# Size the leaves and the trunk
# Every clock cell is SLVT, which takes about 5 ps off each of the eight
# levels from the pin to a register at the slow corner.
set leaf_span 24
set leaf_sinks 24
set leaf_small_sinks 8
set leaf_gates {ICGx4DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set leaf_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_port_buffer BUFx24_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_cluster_sinks 10
set trunk_cluster_diameter 30
set clock_max_wire 120

set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set span [expr {round($leaf_span * $units)}]
set clock_net [[$block findBTerm clk] getNet]

# Split and size the clock gates
# Each gate drives its registers directly, so a gate is cloned for every
# leaf group of its registers and sized for the group.
set gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [sinks_of $gated_net]
  if {[llength $sinks] == 0} {
    continue
  }
  set index 0
  foreach group [split_sinks $sinks $span $leaf_sinks] {
    set master [leaf_master $leaf_gates [llength $group]]
    if {$index == 0} {
      set target $gate
      $target swapMaster $master
    } else {
      set target [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      [$target findITerm GCLK] connect $net
      move_sinks $group $net
      incr clones
    }
    place_at_centre $target $group
    incr index
  }
  incr gates
}
puts "Clock: $gates clock gates, $clones clones for leaf groups of at most $leaf_sinks registers over $leaf_span um"

# Give each group of ungated registers a leaf buffer
set registers {}
set macro_pins {}
foreach sink [sinks_of $clock_net] {
  set inst [[lindex $sink 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $sink
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $sink
  }
}
set leaves 0
foreach group [split_sinks $registers $span $leaf_sinks] {
  set buffer [odb::dbInst_create $block [leaf_master $leaf_buffers [llength $group]] clock_leaf_$leaves]
  set net [odb::dbNet_create $block clock_leaf_net_$leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  move_sinks $group $net
  place_at_centre $buffer $group
  incr leaves
}
puts "Clock: $leaves leaf buffers for [llength $registers] ungated registers"

# Give each macro a leaf buffer beside its clock pins
dict for {macro sinks} $macro_pins {
  regsub -all {[^A-Za-z0-9]+} [$macro getName] _ suffix
  set buffer [odb::dbInst_create $block [$db findMaster $macro_leaf_buffer] ${suffix}_clock_buffer]
  set net [odb::dbNet_create $block ${suffix}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  move_sinks $sinks $net
  place_at_centre $buffer $sinks
}
puts "Clock: [dict size $macro_pins] macro leaf buffers"

# Put the port buffer beside the clk pin
# It drives the trunk to the tree's root in the middle of the core. Left to
# the builder, the root's driver moved next to the root and the electrical
# repair put a BUFx4f on the long port net (38 ps at the slow corner).
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clock_port_buffer]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
move_sinks [sinks_of $clock_net] $trunk_net
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $trunk_net
$port_buffer setLocation [expr {max([$pin_box xMax], [[$block getCoreArea] xMin]) + $units}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$port_buffer setPlacementStatus PLACED

# Repair slew with the clock nets held
source [file join [file dirname [info script]] scan_timing.tcl]
estimate_parasitics -placement
set clock_nets [get_nets [list [$clock_net getName] clock_trunk]]
set_dont_touch $clock_nets
repair_design
unset_dont_touch $clock_nets
detailed_placement
$port_buffer setPlacementStatus FIRM

# Build the trunk over the leaf drivers
# Only the trunk net is given, so the builder balances every leaf driver
# alike and leaves the nets below them as they are.
unset_dont_use [list $clock_root_buffer $clock_trunk_buffer]
clock_tree_synthesis \
  -clk_nets clock_trunk \
  -root_buf $clock_root_buffer \
  -buf_list $clock_trunk_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $trunk_cluster_sinks \
  -sink_clustering_max_diameter $trunk_cluster_diameter \
  -dont_use_dummy_load \
  -apply_ndr none
set_dont_use [list $clock_root_buffer $clock_trunk_buffer]

# Buffer long clock wires
# The trunk from the port buffer to the root is about 95 um, and a buffer on
# it would add a level to every register.
repair_clock_nets -max_wire_length $clock_max_wire

# Check that every register hangs below a leaf driver
set pending [list $trunk_net]
set trunk_buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach sink [sinks_of $net] {
    set inst [[lindex $sink 0] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^clock_leaf_|_clock_buffer$} $name]} {
      continue
    }
    if {![string match BUF* $master]} {
      error "$name ($master) is on the clock trunk"
    }
    lappend pending [[$inst findITerm Y] getNet]
    incr trunk_buffers
  }
}
puts "Clock: $trunk_buffers trunk buffers"

# Hang each macro leaf buffer one level higher
# Below a cluster buffer the macros came about 20 ps after the latest
# registers, since their clock pins lie at the macro's edge. One level up
# they are early, and the leaf balancing below brings them to the rest.
foreach inst [$block getInsts] {
  if {![string match *_clock_buffer [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set cluster [[$input getNet] getFirstOutput]
  if {$cluster eq "NULL" || ![string match BUF* [[[$cluster getInst] getMaster] getName]]} {
    continue
  }
  set above [[[$cluster getInst] findITerm A] getNet]
  $input disconnect
  $input connect $above
  puts "Clock: [$inst getName] moved up to [$above getName]"
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Read the constraints again with the built tree
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file join [file dirname [info script]] scan_timing.tcl]
estimate_parasitics -placement
report_clock_summary trunk

# Delay the early leaves to the median
# The latest arrival at a leaf's registers is compared with the median over
# all leaves at the slow corner. A leaf more than $leaf_tolerance ps early
# gets BUFx6f cells in front of its driver, one for each 18 ps it is early,
# and a second pass mends what the first left. Without this the registers
# of the early leaves were the capture ends of the worst setup paths, 30 to
# 50 ps ahead of their launch registers. A BUFx2 in front of a gate's 5.7 fF
# clock pin added about 30 ps and overshot the median.
set leaf_tolerance 9
set leaf_delay_cell BUFx6f_ASAP7_75t_SL
set leaf_delay_step 18.0
proc leaf_drivers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves [list $inst CLK GCLK]
    } elseif {[regexp {^clock_leaf_|_clock_buffer$} [$inst getName]]} {
      lappend leaves [list $inst A Y]
    }
  }
  return $leaves
}
proc leaf_arrival {inst output} {
  set latest 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival below [$inst getName]"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
set arrivals [lsort -real [lmap leaf [leaf_drivers] {leaf_arrival [lindex $leaf 0] [lindex $leaf 2]}]]
set leaf_target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set delays 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set delayed 0
  foreach leaf [leaf_drivers] {
    lassign $leaf inst input output
    set gap [expr {$leaf_target - [leaf_arrival $inst $output]}]
    if {$gap <= $leaf_tolerance} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set step 0} {$step < max(1, round($gap / $leaf_delay_step))} {incr step} {
      insert_buffer -buffer_cell $leaf_delay_cell -load_pins [get_pins [$inst getName]/$input] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
      [[$inst findITerm $input] getNet] setSigType CLOCK
      incr delays
    }
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "Clock: pass %d, %d leaves delayed to the median %.1f ps, %d delay buffers in all" \
    $pass $delayed $leaf_target $delays]
}
check_placement -verbose
report_clock_summary cts

# Stitch the chains again by clock arrival before hold repair
order_scan_chains $scan_chains 10 fast
estimate_parasitics -placement
write_db $build/5_cts_tree.odb

# Repair hold at the fast corner and setup at the slow one
# SLVT is allowed here, as in placement's repair stage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_timing -setup -setup_margin $setup_margin -max_utilization 70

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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary cts
report_vt_share
report_hold_buffers cts

write_db $build/5_cts.odb
