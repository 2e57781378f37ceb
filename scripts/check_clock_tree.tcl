# Clock insertion delay and port register skew
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "Clock: FAIL, no database $database"
  exit 1
}
puts "Clock: reading $database"
read_db $database
set block [ord::get_db_block]

# Time the design with propagated clocks at both corners
# The functional constraints propagate clk once the tree is marked as built.
source [file join [file dirname [info script]] .. flow liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Extract a routed database, and estimate clock wires on M5 before routing
# as the clock tree stage does
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Clock: extracting the routed wires"
  file mkdir build/checks
  extract_routed_parasitics build/checks/clock_tree.spef
} else {
  puts "Clock: no routed wires, clock wires estimated on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts [format "Clock: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set clock_net [[$block findBTerm clk] getNet]
puts "Clock: the clk port drives [llength [$clock_net getITerms]] pins"

# register_of and port_registers come from the flow's timing procedures,
# which the balancing of port register leaves uses too.

# Collect the late arrival of the rising clock at each register clock pin
# The arrival includes the 5% late derate of the constraints.
proc clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      set key [list $corner [get_full_name $pin]]
      if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
        dict set arrivals $key $time
      }
    }
    $paths finish
  }
  return $arrivals
}

# Print min, mean and max of one group at one corner, returning min and max
proc summarize {label corner arrivals names} {
  set times {}
  set lowest ""
  set highest ""
  foreach name $names {
    if {![dict exists $arrivals [list $corner $name]]} {
      continue
    }
    set time [dict get $arrivals [list $corner $name]]
    lappend times $time
    if {$lowest eq "" || $time < [dict get $arrivals [list $corner $lowest]]} {
      set lowest $name
    }
    if {$highest eq "" || $time > [dict get $arrivals [list $corner $highest]]} {
      set highest $name
    }
  }
  if {[llength $times] != [llength $names]} {
    puts "Clock: $corner: [expr {[llength $names] - [llength $times]}] $label pins have no propagated clock"
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Clock: %-4s %-15s %6d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
    $corner $label [llength $times] $low $mean $high [expr {$high - $low}]]
  puts "Clock: $corner $label earliest $lowest, latest $highest"
  return [list $low $high]
}

# Sort the register clock pins into flip-flops and macros
set flop_pins {}
set macro_pins {}
set pin_of {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set pin_of [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $name
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
    lappend macro_pins $name
  } else {
    lappend flop_pins $name
  }
}
set port_pins {}
foreach register [port_registers] {
  if {[dict exists $pin_of $register]} {
    lappend port_pins [dict get $pin_of $register]
  }
}
puts "Clock: [llength $flop_pins] flip-flop and [llength $macro_pins] macro clock pins,\
  [llength $port_pins] port registers"
set units {}
foreach pin $port_pins {
  dict incr units [lindex [split $pin /] 0]
}
puts "Clock: port registers by unit: [join [lmap {unit number} $units {list $unit $number}] {, }]"
if {[llength $flop_pins] == 0 || [llength $port_pins] == 0} {
  puts "Clock: FAIL, no registers found"
  exit 1
}

# Measure at both corners against the targets
set insertion_limit 300.0
set skew_limit 30.0
set arrivals [clock_arrivals [all_registers -clock_pins]]
set failed 0
foreach corner {slow fast} {
  set flops [summarize flip-flops $corner $arrivals $flop_pins]
  if {[llength $macro_pins] > 0} {
    set macros [summarize macros $corner $arrivals $macro_pins]
  } else {
    set macros {0 0}
  }
  set ports [summarize "port registers" $corner $arrivals $port_pins]
  if {[llength $flops] == 0 || [llength $macros] == 0 || [llength $ports] == 0} {
    set failed 1
    continue
  }
  set insertion [tcl::mathfunc::max [lindex $flops 1] [lindex $macros 1]]
  set skew [expr {[lindex $ports 1] - [lindex $ports 0]}]
  set insertion_ok [expr {$insertion < $insertion_limit}]
  set skew_ok [expr {$skew < $skew_limit}]
  puts [format "Clock: %-4s insertion max %.1f ps, limit %.0f ps: %s" $corner $insertion \
    $insertion_limit [expr {$insertion_ok ? "pass" : "FAIL"}]]
  puts [format "Clock: %-4s port register skew %.1f ps, limit %.0f ps: %s" $corner $skew \
    $skew_limit [expr {$skew_ok ? "pass" : "FAIL"}]]
  if {!$insertion_ok || !$skew_ok} {
    set failed 1
  }
}

if {$failed} {
  puts "Clock: FAIL"
  exit 1
}
puts "Clock: PASS"
