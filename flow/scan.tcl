# Scan insertion by odb

# Swap every DFFHQNx* for the SDFHx* of the same drive and threshold
# Both cells store D on the rising edge of CLK and drive only QN, the inverse
# of the stored bit, so D, CLK and QN keep their nets and the function holds
# while SE is low. SE goes to scan_en, and SI joins it until the chains are
# stitched, which holds SI at 0 in functional mode.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "Scan: swapped $swapped flip-flops for scan flip-flops"
  return $swapped
}

# Return the net of a top-level port, creating it if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie cell, and the buffers after it, that drive a net
proc free_tied_net {net} {
  set current $net
  while {[llength [$current getITerms]] == 1} {
    set driver [[lindex [$current getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {[string match TIE* $master]} {
      set upstream "NULL"
    } else {
      return
    }
    odb::dbInst_destroy $driver
    if {$current ne $net} {
      odb::dbNet_destroy $current
    }
    if {$upstream eq "NULL"} {
      return
    }
    set current $upstream
  }
}

# Add an AND2 that passes a scan signal only while scan_en is high
# The gate keeps the 2 ns scan port budgets out of functional timing: with
# scan_en held at 0, neither scan_in nor scan_out toggles or is timed.
proc add_scan_gate {name input output location} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $output
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $gate
}

# Stitch the scan flops into chains of equal length by location
# Flops are split into bands from south to north and each band runs west to
# east, from scan_in[i] on the west edge to scan_out[i] on the east edge.
# The tie cell that held scan_out[i] low is removed, with its buffer.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set report [open $::build/reports/scan_chains.txt w]
  for {set i 0} {$i < $chains} {incr i} {
    set first [expr {$i * $count / $chains}]
    set last [expr {($i + 1) * $count / $chains - 1}]
    set chain [lsort -integer -index 1 [lrange $by_height $first $last]]

    # Free scan_out from its tie cell
    set out_net [port_net "scan_out\[$i\]"]
    free_tied_net $out_net
    if {[llength [$out_net getITerms]] > 0} {
      error "scan_out\[$i\] has a driver or load besides its tie cell"
    }

    # Link scan_in, the flops in order, and scan_out
    set head [lindex $chain 0 0]
    set tail [lindex $chain end 0]
    set in_net [odb::dbNet_create $block "scan_in_gated_$i"]
    add_scan_gate "scan_in_gate_$i" [port_net "scan_in\[$i\]"] $in_net [$head getLocation]
    set previous $in_net
    foreach entry $chain {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    add_scan_gate "scan_out_gate_$i" $previous $out_net [$tail getLocation]
    puts $report "chain $i: [llength $chain] flops, from [$head getName] to [$tail getName]"
    foreach entry $chain {
      puts $report "  [[lindex $entry 0] getName]"
    }
  }
  close $report
  global_connect
  puts "Scan: stitched $count flops into $chains chains"
}


# Stitch the chains again in order of clock arrival
# Most hold buffers sat on scan hops between clock leaves far apart in
# arrival (run 09: about 8,500 of 10,000). In each band the flops are grouped
# by clock leaf, and the leaves are cut into windows of arrival and walked
# from the latest window down, snaking west and east within a window. Within
# a leaf the flops run from the latest to the earliest, so no hop inside a
# leaf reaches a flop clocked later than the one that launched it. The bands,
# and so the chain lengths, are those of the first stitching.
proc order_scan_chains {chains window corner} {
  set block [ord::get_db_block]

  # Read each scan flop's clock arrival
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      dict set arrival $inst [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $arrival $inst]} {
      error "scan flop [$inst getName] has no clock arrival"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [dict get $arrival $inst] [[$inst findITerm CLK] getNet]]
  }
  set count [llength $flops]
  set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

  # Take every scan input off its net
  set old_nets {}
  foreach entry $flops {
    set si [[lindex $entry 0] findITerm SI]
    dict set old_nets [$si getNet] 1
    $si disconnect
  }

  set report [open $::build/reports/scan_chains.txt w]
  set window_count 0
  for {set i 0} {$i < $chains} {incr i} {
    set first [expr {$i * $count / $chains}]
    set last [expr {($i + 1) * $count / $chains - 1}]
    set band [lrange $by_height $first $last]

    # Group by clock leaf, latest flop first within a leaf
    set leaves {}
    foreach entry $band {
      dict lappend leaves [lindex $entry 4] $entry
    }
    set windows {}
    dict for {net members} $leaves {
      set members [lsort -real -decreasing -index 3 $members]
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 3}]] / [llength $members]}]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
      dict lappend windows [expr {int(floor($mean / $window))}] [list $x $members]
    }

    # Walk the windows from the latest, snaking by leaf within a window
    set chain {}
    set east 1
    foreach key [lsort -integer -decreasing [dict keys $windows]] {
      if {$east} {
        set groups [lsort -real -index 0 [dict get $windows $key]]
      } else {
        set groups [lsort -real -decreasing -index 0 [dict get $windows $key]]
      }
      foreach group $groups {
        lappend chain {*}[lindex $group 1]
      }
      set east [expr {!$east}]
    }

    # Link the scan_in gate, the flops in order and the scan_out gate
    set in_gate [$block findInst "scan_in_gate_$i"]
    set out_gate [$block findInst "scan_out_gate_$i"]
    if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
      error "chain $i has no scan_in or scan_out gate"
    }
    set previous [[$in_gate findITerm Y] getNet]
    foreach entry $chain {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr window_count [dict size $windows]
    set tail_input [$out_gate findITerm A]
    dict set old_nets [$tail_input getNet] 1
    $tail_input disconnect
    $tail_input connect $previous
    puts $report [format "chain %d: %d flops, from %s to %s, arrival %.1f to %.1f ps at %s" $i \
      [llength $chain] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName] \
      [lindex $chain 0 3] [lindex $chain end 3] $corner]
    foreach entry $chain {
      puts $report [format "  %s %.1f" [[lindex $entry 0] getName] [lindex $entry 3]]
    }
  }
  close $report

  # Remove the buffers left without loads on the old scan nets
  set removed 0
  set nets [dict keys $old_nets]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  puts "Scan: stitched $count flops again in $window_count windows of $window ps at $corner,\
    $removed unloaded buffers removed"
}
