# Placed cells by kind

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "Cells: FAIL, no database $database"
  exit 1
}
puts "Cells: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the clock tree cells
# Buffers, inverters, clock gates and the port leaves' delay cells (HB),
# reached from clk through clock pins.
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      dict set tree [$inst getName] 1
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend pending [[$inst findITerm $output] getNet]
    }
  }
}

# Sort every standard cell into one kind
# Synthesis names its cells after their unit or with a bare number; every
# other name is a cell that the flow added.
set kinds {logic 0 scan_flops 0 scan_gates 0 clock_tree 0 clock_gates 0 hold_buffers 0 repair_buffers 0 spares 0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  } elseif {[regexp {^spare_} $name]} {
    dict incr kinds spares
  } elseif {[dict exists $tree $name]} {
    dict incr kinds clock_tree
    if {[string match ICG* [$master getName]]} {
      dict incr kinds clock_gates
    }
  } elseif {[string match SDFH* [$master getName]]} {
    dict incr kinds scan_flops
  } elseif {[regexp {^hold[0-9]+$|_hold$} $name]} {
    dict incr kinds hold_buffers
  } elseif {[regexp {^scan_} $name]} {
    dict incr kinds scan_gates
  } elseif {[regexp {^(\\?u_|_[0-9]+_$)} $name]} {
    dict incr kinds logic
  } else {
    dict incr kinds repair_buffers
  }
}

# Print the split
set total 0
dict for {kind count} $kinds {
  if {$kind ne "clock_gates"} {
    incr total $count
  }
  puts [format "Cells: %-16s %6d" $kind $count]
}
puts [format "Cells: %-16s %6d" placed $total]
puts "Cells: $physical taps, fill cells and macros not counted"
