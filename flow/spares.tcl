# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# List the cells of a group, west to east
# The tie cell sits in the middle, since it drives every input of the group.
set spare_cells {
  flop DFFHQNx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  inverter1 INVx1_ASAP7_75t_R
  inverter2 INVx1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
}
set group_width 0
dict for {kind master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the spare $kind"
  }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}

# Lay the grid over the core
source [file join [file dirname [info script]] spare_grid.tcl]
lassign [spare_grid $block $spare_pitch $macro_halo] columns rows pitch_x pitch_y points

# Collect the row segments
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Create the groups row by row from the south-west corner
# The flip-flop's clock pin goes on clk, so a change that uses it needs no
# clock wiring and the timer sees no unclocked register. The clock tree stage
# gives it a leaf like any ungated register.
set clock_port_net [[$block findBTerm clk] getNet]
set group 0
set skipped 0
set targets {}
foreach point $points {
  lassign $point x y blocked
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {$blocked} {
    incr skipped
    continue
  }

  # Find the row segment under the grid point
  set found {}
  foreach segment [expr {[dict exists $segments $row_y] ? [dict get $segments $row_y] : {}}] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1 && $x1 - $x0 >= $group_width} {
      set found $segment
    }
  }
  if {$found eq {}} {
    error [format "no row under the spare grid point at %.2f %.2f um" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign $found x0 x1 orient site
  set left [expr {min(max($x - $group_width / 2, $x0), $x1 - $group_width)}]
  set left [expr {$x0 + ($left - $x0) / $site * $site}]

  # Place the cells side by side and tie every data input low
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  dict for {kind master} $spare_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_port_net
      } elseif {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    dict set targets $inst [list $left $row_y]
    incr left [$master getWidth]
  }
  incr group
}
global_connect
puts [format "Spares: %d groups of %d cells, pitch %.2f x %.2f um, %d grid points in macro keep-outs" \
  $group [dict size $spare_cells] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $skipped]

# Legalize, then report how far the spares moved
detailed_placement
set farthest 0
dict for {inst target} $targets {
  lassign [$inst getLocation] x y
  lassign $target target_x target_y
  set farthest [expr {max($farthest, abs($x - $target_x) + abs($y - $target_y))}]
}
puts [format "Spares: legalization moved a spare cell by at most %.2f um" [expr {double($farthest) / $dbu}]]

# Keep the spares out of every repair
# The flip-flop is left free, since the clock tree stage moves its clock pin
# onto a leaf, which a dont_touch cell refuses (ODB-0370). With its data
# input tied and its output open it lies on no timed path, so no repair
# takes it up.
set_dont_touch [get_cells -filter "ref_name !~ DFF*" spare_*]
set_dont_touch [get_nets spare_*]
