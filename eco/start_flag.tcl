# Metal-only ECO on release 1.1's final database, from its change lists
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set base $::env(ECO_BASE)
set change_files $::env(ECO_CHANGES)
read_db $base
set_thread_count 4
source [file join [file dirname [info script]] .. flow liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
puts "Eco: base database $base, change lists $change_files"

# Read the change lists, in their order
# Each line is a cell, a pin, a net and the RTL signal that the net carries.
set entries {}
foreach changes $change_files {
  set handle [open $changes]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)(?:\s+(.*))?$} $line -> cell pin net signal]} {
      error "$changes:$number: cannot read '$line'"
    }
    lappend entries [list "$changes:$number" $cell $pin $net]
  }
  close $handle
}
puts "Eco: [llength $entries] pin connections listed"

# Note every cell's master, place and orientation
# No cell may be added, removed, resized or moved.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find a net by name, or a port's net
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
    }
  }
  return $net
}

# Keep the global routes that the routed wires follow
# The router's incremental mode writes new routes for every net. A net that
# keeps its wire must keep its route too, or the detailed router rejects it.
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

# Start the global router's incremental mode
# Every net that the edits below create or change is routed again when the
# mode ends. A net created before it starts would get no route.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Connect each listed pin, creating the new nets
# Spare cells and their tie nets are dont_touch, which refuses any change,
# so the mark is lifted for the edit and put back after it.
set touched {}
set created 0
set used_cells {}
foreach entry $entries {
  lassign $entry number cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "$number: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$number: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  if {$net_name eq "-"} {
    set net NULL
  } else {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "$number: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      incr created
    } elseif {[string match eco_* $net_name] && ![dict exists $touched $net_name]} {
      error "$number: net $net_name is in the base database"
    }
  }
  dict set used_cells $cell $inst
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
dict for {cell inst} $used_cells {
  if {[string match spare_* $cell]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Eco: [dict size $used_cells] cells reconnected, $created nets created, [dict size $touched] nets touched"

# Check that no cell changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "cell $name was resized or moved"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "cells were removed"
}
write_db $build/6_eco_connected.odb
write_verilog $build/6_eco_connected.v
puts "Eco: connected database in $build/6_eco_connected.odb"

# Take the wires off the touched nets and route them globally
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Check that every touched net with a driver and a load has a global route
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    error "net $name has no global route"
  }
}

# Give every untouched net its old routes back
set restored 0
dict for {net kept} $guides {
  if {[dict exists $touched [$net getName]]} {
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
puts "Eco: routes of $restored nets restored"

# Route the touched nets, each attempt in a session of its own
# When the router stops on a pin of an untouched net that has lost its
# access point beside a new wire (DRT-1231), that net's wire is taken off
# and a new session routes again.
set edited $build/6_eco_edited.odb
set route_script [file join [file dirname [info script]] route.tcl]
for {set attempt 1} {1} {incr attempt} {
  write_db $edited
  set log $build/logs/6_eco_route_$attempt.log
  puts "Route: eco: attempt $attempt, log in $log"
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
    dict set touched [$net getName] $net
  }
}
puts "Eco: [dict size $touched] nets routed again"
