# Outline aspect
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "Outline: FAIL, no database $database"
  exit 1
}
puts "Outline: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the die, east-west over north-south
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {$width <= 0 || $height <= 0} {
  puts "Outline: FAIL, empty die area"
  exit 1
}
set aspect [expr {$width / $height}]
puts [format "Outline: die %.3f x %.3f um, aspect %.3f" $width $height $aspect]

if {$aspect >= 1.0 && $aspect <= 1.3} {
  puts [format "Outline: PASS, aspect %.3f within 1.0 to 1.3" $aspect]
} else {
  puts [format "Outline: FAIL, aspect %.3f outside 1.0 to 1.3" $aspect]
  exit 1
}
