# Floorplan and scan checks
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
puts "Check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Print one check's outcome and count it
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "Check: $name: pass ($detail)"
  } else {
    incr ::failed
    puts "Check: $name: FAIL ($detail)"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline and utilization
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
check "outline aspect 1.0 to 1.3, east-west longer" [expr {$aspect >= 1.0 && $aspect <= 1.3}] \
  [format "%.1f x %.1f um, %.3f" $die_width $die_height $aspect]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {$used / $core_area}]
check "starting utilization setting 46%" [expr {abs($utilization - 0.46) < 1e-6}] "$utilization"
check "placed utilization near the start, 40% to 60%" \
  [expr {$placed_utilization >= 0.40 && $placed_utilization <= 0.60}] \
  [format "%.1f%% of %.0f um2" [expr {100 * $placed_utilization}] $core_area]

# Macros by master
set pose_table {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend pose_table $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
check "one pose table and banks 0 to 7" \
  [expr {[llength $pose_table] == 1 && [lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] \
  "[llength $pose_table] pose table, banks [lsort -integer [dict keys $banks]]"

# Orientation and columns
set west_x {}
set east_x {}
set column_ok 1
for {set i 0} {$i < 8} {incr i} {
  if {![dict exists $banks $i]} {
    set column_ok 0
    continue
  }
  set bank [dict get $banks $i]
  set orient [$bank getOrient]
  if {$i < 4} {
    lappend west_x [[$bank getBBox] xMin]
    set column_ok [expr {$column_ok && $orient eq "MY"}]
  } else {
    lappend east_x [[$bank getBBox] xMin]
    set column_ok [expr {$column_ok && $orient eq "R0"}]
  }
  lappend orientations "$i:$orient"
}
check "banks 0 to 3 MY, banks 4 to 7 R0" $column_ok [join $orientations " "]
set west_column [lsort -unique $west_x]
set east_column [lsort -unique $east_x]
check "banks stacked in a west and an east column" \
  [expr {[llength $west_column] == 1 && [llength $east_column] == 1 && $west_column < $east_column}] \
  "west x [lmap x $west_column {microns $x}], east x [lmap x $east_column {microns $x}]"
if {[llength $pose_table] == 1} {
  set pose [lindex $pose_table 0]
  check "pose table MY in the west strip" \
    [expr {[$pose getOrient] eq "MY" && [[$pose getBBox] xMax] < [lindex $west_column 0]}] \
    "[$pose getOrient] at x [microns [[$pose getBBox] xMin]]"
}

# Keep-outs around the macros
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
check "no cell within the $macro_halo um macro halo" [expr {$intruders == 0}] "$intruders cells inside"

# Taps in every row
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set rows 0
set rows_without_taps 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr rows_without_taps
  }
}
check "every row holds a tap" [expr {$rows_without_taps == 0}] "$rows rows, $rows_without_taps without taps"

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc pins_on_edge {pattern edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [pin_box $name] x0 y0 x1 y1
    switch $edge {
      west { set ok [expr {$x0 == [$die xMin]}] }
      east { set ok [expr {$x1 == [$die xMax]}] }
      south { set ok [expr {$y0 == [$die yMin]}] }
      north { set ok [expr {$y1 == [$die yMax]}] }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  check "$pattern on the $edge edge" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}
foreach {pattern edge} {pt_* west vx_* east cam_npu_in* north cam_npu_out* south
                        clk west rst_n west scan_en west scan_in* west scan_out* east} {
  pins_on_edge $pattern $edge
}
lassign [pin_box clk] -> clk_y0 -> clk_y1
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check "clk at the middle of the west edge" \
  [expr {abs(($clk_y0 + $clk_y1) / 2 - $middle) < 0.05 * [$die dy]}] \
  [format "y %.2f um" [microns [expr {($clk_y0 + $clk_y1) / 2}]]]
set misaligned 0
set previous -1
for {set i 0} {$i < 288} {incr i} {
  lassign [pin_box "cam_npu_in\[$i\]"] in_x0 - in_x1
  lassign [pin_box "cam_npu_out\[$i\]"] out_x0 - out_x1
  if {$in_x0 != $out_x0 || $in_x1 != $out_x1 || $in_x0 <= $previous} {
    incr misaligned
  }
  set previous $in_x0
}
check "pass-through bit i at one x, bit 0 westmost" [expr {$misaligned == 0}] "$misaligned bits out of order or line"

# Pass-through stages in their rows, each bit under its pin
# A stage's flop is found from its port through any buffers.
proc passthrough_flop {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $name eq $pin} {
        return $inst
      }
      if {[string match BUF* $master]} {
        if {$pin eq "D" && $name eq "A"} {
          set next [[$inst findITerm Y] getNet]
        } elseif {$pin eq "QN" && $name eq "Y"} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set north_floor [lindex $row_ys end-[expr {$passthrough_rows - 1}]]
set south_ceiling [lindex $row_ys [expr {$passthrough_rows - 1}]]
set tolerance [expr {round($passthrough_column_tolerance * $dbu)}]
foreach {port pin edge} {cam_npu_in D north cam_npu_out QN south} {
  set missing 0
  set off_row 0
  set off_column 0
  set out_of_order 0
  set worst 0
  set last_x {}
  for {set i 0} {$i < 288} {incr i} {
    set inst [passthrough_flop "$port\[$i\]" $pin]
    if {$inst eq {}} {
      incr missing
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {($edge eq "north" && $y < $north_floor) || ($edge eq "south" && $y > $south_ceiling)} {
      incr off_row
    }
    set pin_box [lindex [[$block findBTerm "$port\[$i\]"] getBPins] 0]
    set pin_x [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $tolerance} {
      incr off_column
    }
    if {[dict exists $last_x $y] && [$box xMin] < [dict get $last_x $y]} {
      incr out_of_order
    }
    dict set last_x $y [$box xMin]
  }
  check "$port flops in the $passthrough_rows $edge rows, within $passthrough_column_tolerance um of their pins, in bit order" \
    [expr {$missing + $off_row + $off_column + $out_of_order == 0}] \
    [format "%d not found, %d off the rows, %d off the column, %d out of order, worst offset %.1f um" \
      $missing $off_row $off_column $out_of_order [microns $worst]]
}

# Layers
set tech [ord::get_db_tech]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
check "signals routed on M1 or M2 to M7" [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] "$min_layer to $max_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set layer [lindex [pin_box [$bterm getName]] 4]
    if {$layer ni {M4 M5 M6 M7}} {
      incr high_pins
    }
  }
}
check "signal pins on M4 to M7" [expr {$high_pins == 0}] "$high_pins pins elsewhere"
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check "$net pins on $supply_layer" [expr {$layers eq $supply_layer}] "layers $layers"
}

# Scan chains
# Follow a net through buffers to the input pins that it finally drives
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[sinks_of $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    dict set flops [$inst getName] 0
  }
}
set chains_found 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set next "NULL"
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        dict incr flops [$inst getName]
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[string match scan_*_gate_$i [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {[string match scan_out_gate_* [$inst getName]]} {
          set ended [expr {[$out getBTerms] ne "" && [[lindex [$out getBTerms] 0] getName] eq "scan_out\[$i\]"}]
          break
        }
        set next $out
      }
    }
    set net $next
  }
  if {$ended && $length > 0} {
    incr chains_found
  }
  puts "Check: chain $i: $length flops, [expr {$ended ? "ends on scan_out\[$i\]" : "open"}]"
}
check "$scan_chains chains from scan_in to scan_out" [expr {$chains_found == $scan_chains}] "$chains_found found"
set off_chain 0
set repeated 0
set plain 0
dict for {name visits} $flops {
  if {$visits == 0} {
    incr off_chain
  } elseif {$visits > 1} {
    incr repeated
  }
  if {![string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
    incr plain
  }
}
check "every flop a scan flop on exactly one chain" \
  [expr {$off_chain == 0 && $repeated == 0 && $plain == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] flops, $plain not scan, $off_chain off chain, $repeated on several"

# Legal placement
check "legal placement" [expr {![catch {check_placement} message]}] \
  [expr {[info exists message] && $message ne "" ? $message : "check_placement clean"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
