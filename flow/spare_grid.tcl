# Spare cell grid

set spare_pitch 16.0

# Return the grid over the core
# The result is {columns rows pitch_x pitch_y points}, with each point
# {x y blocked} in dbu, row by row from the south-west corner. A point inside
# a macro or its halo is blocked.
proc spare_grid {block pitch halo_um} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / ($pitch * $dbu)))}]
  set rows [expr {int(ceil([$core dy] / ($pitch * $dbu)))}]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]

  set halo [expr {round($halo_um * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set blocked 0
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set blocked 1
        }
      }
      lappend points [list $x $y $blocked]
    }
  }
  return [list $columns $rows $pitch_x $pitch_y $points]
}
