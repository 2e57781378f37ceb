# Instance boxes for the unit picture
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build/6_final.odb
set dump $build/reports/unit_picture.txt
if {![file exists $database]} {
  puts "Picture: FAIL, no database $database"
  exit 1
}
puts "Picture: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the die, then each instance's master type, name and box
file mkdir [file dirname $dump]
set out [open $dump w]
set die [$block getDieArea]
puts $out "DATABASE $database"
puts $out "DIE [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[[$inst getMaster] getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $out
puts "Picture: wrote $count instances to $dump"
