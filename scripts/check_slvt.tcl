# SLVT share of the standard cells
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
set limit 0.25
if {![file exists $database]} {
  puts "SLVT: FAIL, no database $database"
  exit 1
}
puts "SLVT: reading $database"
read_db $database
set block [ord::get_db_block]

# Count standard cells by threshold
# Taps, fill and decaps are physical only, and macros have no threshold.
set count {L 0 R 0 SL 0}
set area {L 0.0 R 0.0 SL 0.0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight]}]
}
if {[llength $unknown] > 0} {
  puts "SLVT: FAIL, no threshold in the names [lsort -unique $unknown]"
  exit 1
}

# Report the shares
set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  puts "SLVT: FAIL, no standard cells in $database"
  exit 1
}
puts "SLVT: $cells standard cells counted; $skipped taps, fill, decaps and macros left out"
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "SLVT: %-4s %6d cells  %5.1f%% of cells  %5.1f%% of cell area" $label \
    [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}] \
    [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
set share [expr {double([dict get $count SL]) / $cells}]
if {$share <= $limit} {
  puts [format "SLVT: PASS, %.1f%% of cells are SLVT, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
} else {
  puts [format "SLVT: FAIL, %.1f%% of cells are SLVT, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
