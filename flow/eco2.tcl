# Second ECO round of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $build/6_eco.odb
set_thread_count 8
source [file join [file dirname [info script]] liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file join [file dirname [info script]] scan_timing.tcl]
source $platform/setRC.tcl

# Time the rerouted wires at both corners
extract_routed_parasitics $build/6_eco.spef
report_timing_summary eco2_before

set block [ord::get_db_block]

# Note every cell's master and place, and lock the placed cells
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Start the router's incremental mode
# Outside it, the global router's watch on the database crashed on the first
# cell swap (signal 11 in addDirtyNet).
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Swap threshold flavours on setup paths
# The swapped cells' nets are routed globally again before further repair,
# since repair_design stopped on their stale routes (RSZ-0074).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
global_route -end_incremental -allow_congestion
global_route -start_incremental

# Repair slew, then hold with the kit's hold buffers
repair_design
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5 -max_utilization 75
set_dont_use {HB*}

# Mend the hold endpoints that repair left
# repair_timing -hold can stop short of a few endpoints (RSZ-0064), as it did
# on pass-through inputs in run 08. A delay cell in front of each such pin
# mends it where the pin's setup slack leaves room.
set mended 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set setup_slack [get_property [get_pins $name] slack_max]
  if {$setup_slack < 150} {
    puts "Timing: eco2: $name keeps its hold miss, setup slack $setup_slack ps"
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ suffix
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name] \
    -buffer_name ${suffix}_hold -net_name ${suffix}_hold_net
  incr mended
}
puts "Timing: eco2: $mended hold endpoints mended with a delay cell"

# Legalize new and resized cells around the locked ones
# A flavour swap keeps the cell's layout, so only other resized cells move.
proc base_cell {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
set swapped 0
foreach inst $locked {
  set master [[$inst getMaster] getName]
  set old_master [lindex [dict get $before $inst] 0]
  if {[base_cell $master] ne [base_cell $old_master]} {
    $inst setPlacementStatus PLACED
  } elseif {$master ne $old_master} {
    incr swapped
  }
}
puts "Timing: eco2: $swapped cells swapped to another threshold flavour"
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, swapped, resized or moved cell
# The global router gives each of those nets a new guide, which a kept wire
# would miss.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]
      && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
dict for {net unused} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Timing: eco2: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco2.rpt

# Route the changed nets and fill the rows again
detailed_route \
  -output_drc $build/reports/eco2_drc.rpt \
  -verbose 1
source [file join [file dirname [info script]] fill.tcl]

write_db $build/6_eco2.odb
