# Utilization against the starting utilization
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
set netlist $::env(SYNTH_NETLIST)
foreach file [list $database $netlist] {
  if {![file exists $file]} {
    puts "Utilization: FAIL, no file $file"
    exit 1
  }
}
puts "Utilization: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Count the cells of each module in the synthesized netlist
puts "Utilization: reading $netlist"
set contents {}
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+(\\\S+|\w+)} $line -> module]} {
    dict set contents $module {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(} $line -> type]} {
    set number 0
    if {[dict exists $contents $module $type]} {
      set number [dict get $contents $module $type]
    }
    dict set contents $module $type [expr {$number + 1}]
  }
}
close $channel
if {![dict exists $contents market_pag]} {
  puts "Utilization: FAIL, no module market_pag in $netlist"
  exit 1
}

# Sum cell and macro area down the hierarchy, with the kit's LEF sizes
proc module_area {module} {
  set cells 0.0
  set macros 0.0
  dict for {type number} [dict get $::contents $module] {
    if {[dict exists $::contents $type]} {
      lassign [module_area $type] sub_cells sub_macros
      set cells [expr {$cells + $number * $sub_cells}]
      set macros [expr {$macros + $number * $sub_macros}]
      continue
    }
    set master [$::db findMaster $type]
    if {$master eq "NULL"} {
      error "no LEF master $type in the database"
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + $number * [area_of $master]}]
    } else {
      set cells [expr {$cells + $number * [area_of $master]}]
    }
  }
  return [list $cells $macros]
}
if {[catch {module_area market_pag} result]} {
  puts "Utilization: FAIL, $result"
  exit 1
}
lassign $result synth_cells synth_macros

# Sum the placed area, leaving out fill and decaps
set placed_cells 0.0
set placed_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + [area_of $master]}]
  } else {
    set placed_cells [expr {$placed_cells + [area_of $master]}]
  }
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set synthesized [expr {($synth_cells + $synth_macros) / $core_area}]
set placed [expr {($placed_cells + $placed_macros) / $core_area}]
puts [format "Utilization: core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "Utilization: synthesized %.1f um2 cells and %.1f um2 macros, %.2f%% of the core" \
  $synth_cells $synth_macros [expr {100 * $synthesized}]]
puts [format "Utilization: placed %.1f um2 cells with taps and %.1f um2 macros, %.2f%% of the core" \
  $placed_cells $placed_macros [expr {100 * $placed}]]

# Hold the synthesized utilization to the starting 46%
# The core is sized from the synthesized cell and macro area at 46%, with the
# height rounded up to a whole row of 0.270 um and the width to a whole site
# of 0.054 um. Rounding only adds area, and at a core over 100 um on a side
# it costs under 0.5% of the area, so the figure lies between 45.7% and 46%.
# A lower figure means that the bank column's minimum height or the square
# limit set the core instead of the synthesis.
set low 0.457
set high 0.460
set failed 0
if {$synthesized >= $low && $synthesized <= $high + 1e-6} {
  puts [format "Utilization: synthesized %.2f%% within %.1f%% to %.1f%%: pass" \
    [expr {100 * $synthesized}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  puts [format "Utilization: synthesized %.2f%% outside %.1f%% to %.1f%%: FAIL" \
    [expr {100 * $synthesized}] [expr {100 * $low}] [expr {100 * $high}]]
  set failed 1
}

# Hold the placed utilization under the repair limit
# Taps, repair buffers and the clock tree add to the start. Timing repair in
# the flow stops at 70% of the core, so a higher figure means that the design
# has outgrown the floorplan that the starting utilization set.
set placed_limit 0.70
if {$placed <= $placed_limit} {
  puts [format "Utilization: placed %.2f%% at most %.0f%%: pass" \
    [expr {100 * $placed}] [expr {100 * $placed_limit}]]
} else {
  puts [format "Utilization: placed %.2f%% above %.0f%%: FAIL" \
    [expr {100 * $placed}] [expr {100 * $placed_limit}]]
  set failed 1
}

if {$failed} {
  puts "Utilization: FAIL"
  exit 1
}
puts "Utilization: PASS"
