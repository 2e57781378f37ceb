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
# The first round's SPEF is read, since extraction here would drop the
# router's patches from wires that this round keeps.
read_routed_parasitics $build/6_eco.spef
report_timing_summary eco2_before

set block [ord::get_db_block]

# Keep the global routes that the routed wires follow
# The router's incremental mode writes new routes for every net. A net that
# keeps its wire must keep its route too, or the detailed router rejects the
# wire (checkConnectivity break, pin not visited).
set guides {}
foreach net [$block getNets] {
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides $net $kept
}

# Note every cell's master and place, and lock the placed cells
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
set locked [lock_placed_cells]

# Start the router's incremental mode
# Outside it, the global router's watch on the database crashed on the first
# cell swap (signal 11 in addDirtyNet).
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Swap threshold flavours on setup paths
# The swapped cells' nets are routed globally again before the next edits.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*}
# The margin is 25 ps, for sign-off's aim of +20 ps at the slow corner. In
# run 11 the swaps met setup by +0.5 ps here, and the reroute of the swapped
# cells' nets left -0.9 ps at a clock gate's enable.
repair_timing -setup -setup_margin 25 -sequence vt_swap -skip_last_gasp
global_route -end_incremental -allow_congestion
global_route -start_incremental

# Put a delay cell in front of each hold endpoint left
# repair_design and repair_timing -hold stopped at once on this database
# (RSZ-0074, a stale global route on a net that no edit touched), so hold is
# mended pin by pin. One HB4xp67 takes 34 to 45 ps at the fast corner in the
# kit's table (RVT, slews of 5 to 20 ps, loads of 0.36 to 1.44 fF), well over
# the misses left after the reroute of run 08 (at most 11 ps), and it goes
# only where the pin's setup slack leaves room.
# The names are taken first, since an edit frees the found paths.
# The margin is 10 ps, for sign-off's aim of +6 ps at the fast corner.
set hold_margin 10
set names {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend names [get_full_name [[$path_end path] pin]]
}
set mended 0
foreach name $names {
  if {[llength [get_ports -quiet $name]] > 0} {
    puts "Timing: eco2: output $name keeps its hold miss"
    continue
  }
  set setup_slack [get_property [get_pins $name] slack_max]
  if {![string is double -strict $setup_slack] || $setup_slack < 150} {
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
set swapped [legalize_around_locked $locked]
puts "Timing: eco2: $swapped cells swapped to another threshold flavour"

# Take the wires off every net of a new, swapped, resized or moved cell
# The global router gives each of those nets a new guide, which a kept wire
# would miss.
set changed {}
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend changed $inst
    lappend placed $inst
  } elseif {[dict get $before $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
    if {[lindex [dict get $before $inst] 1] ne [$inst getLocation]} {
      lappend placed $inst
    }
  }
}

# Take them off the nets of each new or moved cell's neighbours too
# A kept wire on a neighbour's pin can lose its access point beside the new
# cell, which stopped the detailed router (DRT-1231 on a flip-flop's SE pin).
# Neighbours are the cells of the same row within 0.5 um.
set bucket_size 5000
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bucket_size}]} {$column <= [$box xMax] / $bucket_size} {incr column} {
    for {set row [expr {[$box yMin] / $bucket_size}]} {$row <= [$box yMax] / $bucket_size} {incr row} {
      dict lappend buckets "$column $row" $inst
    }
  }
}
set margin 500
foreach inst $placed {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $margin}]
  set x_max [expr {[$box xMax] + $margin}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  for {set column [expr {$x_min / $bucket_size}]} {$column <= $x_max / $bucket_size} {incr column} {
    for {set row [expr {$y_min / $bucket_size}]} {$row <= $y_max / $bucket_size} {incr row} {
      if {![dict exists $buckets "$column $row"]} {
        continue
      }
      foreach other [dict get $buckets "$column $row"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max
            && [$other_box yMax] > $y_min && [$other_box yMin] < $y_max} {
          lappend changed $other
        }
      }
    }
  }
}

set touched {}
foreach inst $changed {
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

# Give every untouched net its old routes back
set restored 0
dict for {net kept} $guides {
  if {[dict exists $touched $net]} {
    continue
  }
  $net clearGuides
  foreach entry $kept {
    lassign $entry layer via_layer x_min y_min x_max y_max congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  incr restored
}
puts "Timing: eco2: routes of $restored nets restored"

# Route the changed nets, each attempt in a session of its own
# A second detailed_route in one session starts from the first one's state:
# in run 09 the retry after DRT-1231 carried 74 markers through 60
# iterations that were in neither the database nor the GDS. When the router
# stops on a pin of an untouched net that has lost its access point beside a
# new cell (DRT-1231), that net's wire is taken off here and a new session
# routes again.
set edited $build/6_eco2_edited.odb
set route_script [file join [file dirname [info script]] eco2_route.tcl]
for {set attempt 1} {1} {incr attempt} {
  write_db $edited
  set log $build/logs/6_eco2_route_$attempt.log
  puts "Route: eco2: attempt $attempt, log in $log"
  set failed [catch {
    exec env ROUTE_DB=$edited openroad -no_init -no_splash -exit $route_script >& $log
  } message]
  set handle [open $log]
  set route_log [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^(?:Route:|\[INFO DRT-0199\]).*$} $route_log] {
    puts $line
  }
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 4 || [llength $pins] == 0} {
    error "detailed routing failed in attempt $attempt, see $log: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Route: eco2: attempt $attempt stopped at $pin, net [$net getName] to route again"
  }
}
