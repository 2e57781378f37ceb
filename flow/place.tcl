# Placement of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/3_pdn.odb
source [file join [file dirname [info script]] liberty.tcl]
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Keep SLVT for timing repair, and the platform's cells out of use
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Swap in scan flip-flops
swap_scan_flops

# Find the pass-through flops by the ports they hang on
# Stage one loads cam_npu_in[i] and stage two drives cam_npu_out[i].
proc passthrough_flop {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no flip-flop has $pin on $port"
}

# Fix one stage in the rows along an edge, each bit under its pin
# Bit i goes to row i mod rows at its pin's x, pushed east past taps, row
# ends and the flop before it in that row, so the rows keep the bit order.
proc place_passthrough_stage {port pin edge rows} {
  set block [ord::get_db_block]
  set row_ys {}
  foreach row [$block getRows] {
    lappend row_ys [[$row getBBox] yMin]
  }
  set row_ys [lsort -integer -unique $row_ys]
  if {$edge eq "north"} {
    set row_ys [lrange [lsort -integer -decreasing $row_ys] 0 [expr {$rows - 1}]]
  } else {
    set row_ys [lrange $row_ys 0 [expr {$rows - 1}]]
  }

  # Collect each row's segments and the cells already in it
  set segments {}
  set taken {}
  foreach y $row_ys {
    dict set segments $y {}
    dict set taken $y {}
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dict exists $segments [$box yMin]]} {
      dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Put each bit at the first free spot from its pin's x
  set cursor {}
  for {set i 0} {$i < 288} {incr i} {
    set port_name "$port\[$i\]"
    set inst [passthrough_flop $port_name $pin]
    set width [[$inst getMaster] getWidth]
    set bpin [lindex [[$block findBTerm $port_name] getBPins] 0]
    set pin_box [$bpin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [lindex $row_ys [expr {$i % $rows}]]
    set x [expr {$pin_x - $width / 2}]
    if {[dict exists $cursor $y]} {
      set x [expr {max($x, [dict get $cursor $y])}]
    }
    set placed 0
    foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
      lassign $segment x_min x_max orient site
      set x [expr {max($x, $x_min)}]
      set x [expr {$x_min + int(ceil(double($x - $x_min) / $site)) * $site}]
      set moved 1
      while {$moved && $x + $width <= $x_max} {
        set moved 0
        foreach interval [dict get $taken $y] {
          lassign $interval left right
          if {$x < $right && $left < $x + $width} {
            set x [expr {$x_min + int(ceil(double($right - $x_min) / $site)) * $site}]
            set moved 1
          }
        }
      }
      if {$x + $width <= $x_max} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room for [$inst getName] in the $edge row at y [expr {$y / 1000.0}] um"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict set cursor $y [expr {$x + $width}]
  }
  puts "Scan: pass-through flops on $port fixed in the $rows $edge rows"
}

# Place the pass-through stages before the rest
# Left to the placer, 169 of 288 second-stage flops sat by the north edge
# (run 08), and the output nets ran 150 um to their pins.
place_passthrough_stage cam_npu_in D north $passthrough_rows
place_passthrough_stage cam_npu_out QN south $passthrough_rows

# Place globally, driven by timing and routability
# The placer may not buffer scan_en while SI hangs on it: buffers that fed
# only SI would lose their loads at stitching, and removing them leaves the
# resizer with stale pins (ORD-2018).
# CI's quick placement (PLACE_PASSES=quick) leaves both passes out. It only
# feeds the floorplan, scan and early sign-off checks, and takes about 3
# minutes instead of 40.
set place_passes [expr {[info exists ::env(PLACE_PASSES)] ? $::env(PLACE_PASSES) : "full"}]
set scan_enable_net [get_nets scan_en]
set_dont_touch $scan_enable_net
if {$place_passes eq "full"} {
  global_placement -timing_driven -routability_driven -density $place_density
} elseif {$place_passes eq "quick"} {
  global_placement -density $place_density
} else {
  error "PLACE_PASSES is '$place_passes', not full or quick"
}
unset_dont_touch $scan_enable_net

# Stitch the chains by location and check the constraints on the final netlist
stitch_scan_chains $scan_chains
check_constraints

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner, and hold at the fast corner
estimate_parasitics -placement
report_timing_summary place

write_db $build/4_place.odb
write_sdc -no_timestamp $build/4_place.sdc
