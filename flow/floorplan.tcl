# Floorplan of market_pag
source [file join [file dirname [info script]] settings.tcl]

# Read the kit, the macros and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
source [file join [file dirname [info script]] liberty.tcl]
read_verilog $build/1_synth.v
link_design market_pag

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Sum the cell area of each region of the data flow
# Cells outside these units (pass-through, reset, ties) spread over all regions.
set unit_region {
  u_stream_in west u_interp west u_lane west
  u_network corridor u_reducer corridor
  u_stream_out east
}
set region_area {west 0.0 corridor 0.0 east 0.0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $unit_region $unit]} {
    set region [dict get $unit_region $unit]
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  }
}
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Find the macros by master
set pose_table {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend pose_table $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "bank macro [$inst getName] has no bank index"
    }
    dict set banks $index $inst
  }
}
if {[llength $pose_table] != 1 || [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected one pose table and banks 0 to 7, found [llength $pose_table] and [dict keys $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pose_master [[lindex $pose_table 0] getMaster]
set pose_width [microns [$pose_master getWidth]]
set pose_height [microns [$pose_master getHeight]]

# Take the frozen die and check that the core holds the macros and rows
# The core is no lower than a bank column and its halos plus six rows at
# either end, which hold the pass-through stages along the north and south edges.
set site_width 0.054
set row_height 0.270
lassign $die_size die_width die_height
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set column_height [expr {4 * $bank_height}]
set min_height [expr {$column_height + 2 * ($macro_halo + 6 * $row_height)}]
if {$core_height < $min_height} {
  error [format "core height %.3f um is below the %.3f um that the bank columns need" $core_height $min_height]
}
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error [format "core %.3f x %.3f um is not a whole number of rows and sites" $core_width $core_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Split the core width among the regions by their cell area
# The pose table joins the west strip at the utilization. A strip is at
# least 16 um wide so that its rows carry taps.
set column_width [expr {$bank_width + 2 * $macro_halo}]
set cell_width [expr {$core_width - 2 * $column_width}]
set west_weight [expr {[dict get $region_area west] + $utilization * $pose_width * $pose_height}]
set corridor_weight [dict get $region_area corridor]
set east_weight [dict get $region_area east]
set total_weight [expr {$west_weight + $corridor_weight + $east_weight}]
set min_strip 16.0
set west_strip [expr {max($cell_width * $west_weight / $total_weight, $pose_width + 2 * $macro_halo + $min_strip)}]
set east_strip [expr {max($cell_width * $east_weight / $total_weight, $min_strip)}]
set west_strip [expr {round($west_strip / $site_width) * $site_width}]
set east_strip [expr {round($east_strip / $site_width) * $site_width}]
set corridor [expr {$cell_width - $west_strip - $east_strip}]
if {$corridor < 2 * $min_strip} {
  error "network corridor of $corridor um is too narrow"
}
puts [format "Floorplan: west strip %.3f um, corridor %.3f um, east strip %.3f um" \
  $west_strip $corridor $east_strip]

# Place the pose table flush with the north-west corner, pins east
# Macro origins lie on the 48 nm M4 grid, which puts their pins on tracks.
set macro_grid 0.048
set pose_inst [lindex $pose_table 0]
set pose_bottom [expr {floor(($core_top - $pose_height) / $macro_grid) * $macro_grid}]
place_macro -macro_name [$pose_inst getName] -orientation MY \
  -location [list $core_left $pose_bottom]

# Stack four banks in each column, facing the corridor
# Bank i of the west column and bank i + 4 of the east column share a height.
set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2}]
set column_bottom [expr {round($column_bottom / $macro_grid) * $macro_grid}]
set west_column [expr {$core_left + $west_strip + $macro_halo}]
set east_column [expr {$core_right - $east_strip - $macro_halo - $bank_width}]
set west_column [expr {round($west_column / $macro_grid) * $macro_grid}]
set east_column [expr {round($east_column / $macro_grid) * $macro_grid}]
for {set i 0} {$i < 4} {incr i} {
  set y [expr {$column_bottom + $i * $bank_height}]
  place_macro -macro_name [[dict get $banks $i] getName] -orientation MY \
    -location [list $west_column $y]
  place_macro -macro_name [[dict get $banks [expr {$i + 4}]] getName] -orientation R0 \
    -location [list $east_column $y]
}

# Lock the macros and check that each lies in the core and overlaps none
set core [$block getCoreArea]
set placed {}
foreach inst [concat $pose_table [dict values $banks]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Floorplan: %-22s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Cut rows under the macros and their halos, and insert taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# Spread pins evenly along one edge between two offsets from the core's corner
proc place_edge_pins {pins layer edge from to} {
  global die_width die_height core_left core_bottom
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {$edge in {west east}} {
    set size [list 0.240 $width]
  } else {
    set size [list $width 0.240]
  }
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {$from + $i * $step}]
    switch $edge {
      west { set location [list 0 [expr {$core_bottom + $offset}]] }
      east { set location [list $die_width [expr {$core_bottom + $offset}]] }
      south { set location [list [expr {$core_left + $offset}] 0] }
      north { set location [list [expr {$core_left + $offset}] $die_height] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Name the bits of a bus from bit 0 up
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Point stream on the west edge below the pose table, from bit 0 up
set point_pins [concat [bus_bits pt_tdata 128] [bus_bits pt_tkeep 16] [bus_bits pt_tuser 2] \
  pt_tlast pt_tvalid pt_tready]
set west_top [expr {$core_height - $pose_height - 2 * $macro_halo}]
place_edge_pins $point_pins M4 west 2.0 $west_top

# Voxel stream on the east edge, from bit 0 up
set voxel_pins [concat [bus_bits vx_tdata 128] [bus_bits vx_tuser 2] vx_tlast vx_tvalid vx_tready]
place_edge_pins $voxel_pins M4 east 2.0 [expr {$core_height - 2.0}]

# Scan chains in 16 bands from south to north, in on the west and out on the east
set band [expr {$core_height / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set offset [expr {($i + 0.5) * $band}]
  place_edge_pins [list "scan_in\[$i\]"] M6 west $offset $offset
  place_edge_pins [list "scan_out\[$i\]"] M6 east $offset $offset
}

# Clock, reset and scan enable at the middle of the west edge
set middle [expr {$core_height / 2}]
place_edge_pins {rst_n clk scan_en} M6 west [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Pass-through bus north to south, bit 0 westmost, each bit on one x
set track 0.048
set camera_step [expr {floor(($core_width - 4.0) / 287 / $track) * $track}]
set camera_from [expr {($core_width - 287 * $camera_step) / 2}]
set camera_to [expr {$camera_from + 287 * $camera_step}]
place_edge_pins [bus_bits cam_npu_in 288] M5 north $camera_from $camera_to
place_edge_pins [bus_bits cam_npu_out 288] M5 south $camera_from $camera_to

# Route signals on M2 to M7, leaving M8 and M9 to power
set_routing_layers -signal $signal_layers -clock $clock_layers

# Write the floorplan
write_db $build/2_floorplan.odb
