# Clock insertion delay and port register skew
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

# Remove the last figures, so that a failed run leaves none behind
if {[info exists ::env(CLOCK_JSON)]} {
  set json_file $::env(CLOCK_JSON)
} else {
  set json_file build/checks/clock_tree.json
}
file delete $json_file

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
  return [list $low $high $mean]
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

# Leave out spare flip-flops that get no clock
set unclocked {}
foreach pin $flop_pins {
  if {[string match spare_* $pin] && ![dict exists $arrivals [list slow $pin]]} {
    lappend unclocked $pin
  }
}
if {[llength $unclocked] > 0} {
  set flop_pins [lmap pin $flop_pins {expr {$pin in $unclocked ? [continue] : $pin}}]
  puts "Clock: [llength $unclocked] spare flip-flops with a tied clock left out"
}
set figures {}
foreach corner {slow fast} {
  set flops [summarize flip-flops $corner $arrivals $flop_pins]
  if {[llength $macro_pins] > 0} {
    set macros [summarize macros $corner $arrivals $macro_pins]
  } else {
    set macros {0 0 0}
  }
  set ports [summarize "port registers" $corner $arrivals $port_pins]
  if {[llength $flops] == 0 || [llength $macros] == 0 || [llength $ports] == 0} {
    set failed 1
    continue
  }
  set insertion [tcl::mathfunc::max [lindex $flops 1] [lindex $macros 1]]
  set skew [expr {[lindex $ports 1] - [lindex $ports 0]}]
  set insertion_ok [expr {$insertion <= $insertion_limit}]
  set skew_ok [expr {$skew <= $skew_limit}]
  puts [format "Clock: %-4s insertion max %.1f ps, limit %.0f ps: %s" $corner $insertion \
    $insertion_limit [expr {$insertion_ok ? "pass" : "FAIL"}]]
  puts [format "Clock: %-4s port register skew %.1f ps, limit %.0f ps: %s" $corner $skew \
    $skew_limit [expr {$skew_ok ? "pass" : "FAIL"}]]
  if {!$insertion_ok || !$skew_ok} {
    set failed 1
  }
  foreach {group values} [list flip_flops $flops macros $macros port_registers $ports] {
    lassign $values low high mean
    dict set figures $corner $group [dict create min_ps $low mean_ps $mean max_ps $high]
  }
  dict set figures $corner insertion_ps $insertion
  dict set figures $corner insertion_pass $insertion_ok
  dict set figures $corner spread_ps $skew
  dict set figures $corner spread_pass $skew_ok
}
if {$failed && [dict size $figures] < 2} {
  puts "Clock: FAIL, the arrivals could not be measured at both corners"
  exit 1
}

# Stop with a reason when a figure can't be measured
proc give_up {message} {
  puts "Clock: FAIL, $message"
  exit 1
}

# Return the arrival of the rising clk edge at a clock network pin
# The edge may arrive inverted, so both transitions are searched. The late
# arrival is the largest of the matching paths and the early the smallest.
proc edge_arrival {pin corner min_max} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> at_corner] && $at_corner eq $corner} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    give_up "no $min_max arrival of clk at [get_full_name $pin] at $corner"
  }
  if {$min_max eq "max"} {
    return [tcl::mathfunc::max {*}$found]
  }
  return [tcl::mathfunc::min {*}$found]
}

# Find the twenty worst network endpoints as the network report does
# Each path group gives up to path_count paths, so the lists are merged
# by slack and cut.
set path_count 20
set path_skew_limit 25.0
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_cells u_network/*] \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  if {[string match u_network/* [get_full_name [get_property $path_end endpoint]]]} {
    lappend ends [list [get_property $path_end slack] $path_end]
  }
}
if {[llength $ends] < $path_count} {
  give_up "[llength $ends] setup paths end in u_network, $path_count expected"
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]

# Measure launch and capture arrival, skew and CRPR on one path end
# The skew is launch less capture less CRPR, the share of the clock paths
# that the path's slack sees. The derates on the common part of the tree are
# pessimism that the timer removes, so they are not counted as skew.
# Launch is the late arrival at the start register's clock pin, which the
# expanded path lists after the register's output, and capture the early
# arrival at the end register. CRPR is late less early arrival at the last
# pin that both clock paths share, and none where they part at the port, as
# the timing reports give it.
proc path_clock {path_end corner} {
  set path [$path_end path]
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    give_up "path from port [get_full_name $start] among the network paths"
  }
  set pins [$path pins]
  set index [lsearch -exact $pins $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
    give_up "no clock pin before [get_full_name $start]"
  }
  set launch [edge_arrival $clock_pin $corner max]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]

  set captured {}
  foreach pin [[$path_end target_clk_path] pins] {
    dict set captured [get_full_name $pin] 1
  }
  set common ""
  foreach pin [lrange $pins [expr {$index + 2}] end] {
    if {[dict exists $captured [get_full_name $pin]]} {
      set common $pin
      break
    }
  }
  if {$common eq ""} {
    give_up "no common clock pin on the path to [get_full_name [get_property $path_end endpoint]]"
  }
  if {[$common is_top_level_port]} {
    set crpr 0.0
  } else {
    set crpr [expr {[edge_arrival $common $corner max] - [edge_arrival $common $corner min]}]
  }
  set end [get_property $path_end endpoint]
  return [dict create startpoint [get_full_name $start] endpoint [get_full_name $end] \
    clock_pin $clock_pin end_pin $end \
    launch_ps $launch capture_ps $capture skew_ps [expr {$launch - $capture - $crpr}] crpr_ps $crpr \
    slack_ps [get_property $path_end slack]]
}

# Time the same start and end registers at the fast corner
# Each search frees the path ends of the last one, so the slow paths are
# measured before the first fast search.
set slow_paths [lmap entry $ends {path_clock [lindex $entry 1] slow}]
set paths {}
foreach slow $slow_paths {
  set fast_ends [find_timing_paths -path_delay max -scenes fast \
    -from [dict get $slow clock_pin] -to [dict get $slow end_pin]]
  if {[llength $fast_ends] != 1} {
    give_up "[llength $fast_ends] fast paths from [dict get $slow startpoint] to [dict get $slow endpoint]"
  }
  lappend paths [dict create slow $slow fast [path_clock [lindex $fast_ends 0] fast]]
}

# Judge the skew on each path at both corners
# A capture clock later than launch gives setup time back, so only launch
# after capture counts against the limit.
foreach corner {slow fast} {
  puts [format "Clock: %-4s %4s %7s %7s %6s %5s %7s %-4s  %s" $corner rank launch capture skew crpr slack "" \
    "startpoint -> endpoint, ps"]
  set worst ""
  set misses 0
  set rank 0
  foreach path $paths {
    incr rank
    set figure [dict get $path $corner]
    set skew [dict get $figure skew_ps]
    set ok [expr {$skew <= $path_skew_limit}]
    if {!$ok} {
      incr misses
    }
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew $rank]
    }
    puts [format "Clock: %-4s %4d %7.1f %7.1f %6.1f %5.1f %7.2f %-4s  %s -> %s" $corner $rank \
      [dict get $figure launch_ps] [dict get $figure capture_ps] $skew [dict get $figure crpr_ps] \
      [dict get $figure slack_ps] [expr {$ok ? "pass" : "FAIL"}] \
      [dict get $figure startpoint] [dict get $figure endpoint]]
  }
  lassign $worst skew rank
  set ok [expr {$misses == 0}]
  puts [format "Clock: %-4s worst-path skew %.1f ps (path %d), %d of %d paths over, limit %.0f ps: %s" \
    $corner $skew $rank $misses $path_count $path_skew_limit [expr {$ok ? "pass" : "FAIL"}]]
  dict set figures $corner path_skew_ps $skew
  dict set figures $corner path_skew_rank $rank
  dict set figures $corner path_skew_misses $misses
  dict set figures $corner path_skew_pass $ok
  if {!$ok} {
    set failed 1
  }
}

# Follow the tree from the clk port as make count-cells does
# Each net keeps the cell that drives it, its level (cells passed since the
# port) and whether a clock gate lies on the way.
set tree_net [[$block findBTerm clk] getNet]
set tree_cells {}
set net_level [dict create [$tree_net getName] [list 0 0 ""]]
set pending [list $tree_net]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lassign [dict get $net_level [$net getName]] level gated
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $tree_cells [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|HB)} $master kind]} {
      continue
    }
    dict set tree_cells [$inst getName] $master
    set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL"} {
      give_up "tree cell [$inst getName] drives nothing"
    }
    dict set net_level [$next getName] [list [expr {$level + 1}] [expr {$gated || $kind eq "ICG"}] $inst]
    lappend pending $next
  }
}

# Count the tree cells by kind and by master
set kinds {buffers 0 inverters 0 clock_gates 0 delay_cells 0}
set masters {}
dict for {name master} $tree_cells {
  dict incr masters $master
  switch -glob $master {
    BUF* {dict incr kinds buffers}
    INV* {dict incr kinds inverters}
    ICG* {dict incr kinds clock_gates}
    HB* {dict incr kinds delay_cells}
  }
}
puts [format "Clock: tree of %d cells: %d buffers, %d inverters, %d clock gates, %d delay cells" \
  [dict size $tree_cells] {*}[dict values $kinds]]
foreach master [lsort [dict keys $masters]] {
  puts [format "Clock: tree master %-24s %6d" $master [dict get $masters $master]]
}

# Sort the register clock pins by group and level
set groups {gated {} ungated {} macros {}}
set pin_level {}
set pin_object {}
foreach pin [all_registers -clock_pins] {
  dict set pin_object [get_full_name $pin] $pin
}
foreach pin [concat $flop_pins $macro_pins] {
  set net [[sta::sta_to_db_pin [dict get $pin_object $pin]] getNet]
  if {$net eq "NULL" || ![dict exists $net_level [$net getName]]} {
    give_up "$pin is not reached from clk through the tree"
  }
  lassign [dict get $net_level [$net getName]] level gated
  if {$pin in $macro_pins} {
    set group macros
  } elseif {$gated} {
    set group gated
  } else {
    set group ungated
  }
  set counts [dict get $groups $group]
  dict incr counts $level
  dict set groups $group $counts
  dict set pin_level $pin $level
}
foreach {group label} {gated "gated flip-flops" ungated "ungated flip-flops" macros "macro clock pins"} {
  set counts [dict get $groups $group]
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set line {}
  foreach level [lsort -integer [dict keys $counts]] {
    lappend line "$level: [dict get $counts $level]"
  }
  puts [format "Clock: levels of %-18s %6d pins  %s" $label $total [join $line {, }]]
}

# Print the level chain of the latest and the earliest leaf at the slow corner
# The chain is read from the leaf's own clock path, which lists every pin
# back to the port.
set latest ""
set earliest ""
foreach pin [concat $flop_pins $macro_pins] {
  set time [dict get $arrivals [list slow $pin]]
  if {$latest eq "" || $time > [lindex $latest 1]} {
    set latest [list $pin $time]
  }
  if {$earliest eq "" || $time < [lindex $earliest 1]} {
    set earliest [list $pin $time]
  }
}
set chains {}
foreach {label leaf} [list latest $latest earliest $earliest] {
  lassign $leaf pin time
  set vertex [lindex [[dict get $pin_object $pin] vertices] 0]
  set clock_pins {}
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set clock_pins [$path pins]
    }
  }
  $iterator finish
  if {[llength $clock_pins] == 0} {
    give_up "no clock path to $pin at slow"
  }
  set chain {}
  foreach node $clock_pins {
    if {[$node is_driver] && ![$node is_top_level_port]} {
      set cell [$node instance]
      set chain [linsert $chain 0 [list [get_full_name $cell] [get_property $cell ref_name] \
        [edge_arrival $node slow max]]]
    }
  }
  if {[llength $chain] != [dict get $pin_level $pin]} {
    give_up "$pin has [llength $chain] cells on its clock path and [dict get $pin_level $pin] levels in the tree"
  }
  puts [format "Clock: slow %s leaf %s at %.1f ps, level %d" $label $pin $time [llength $chain]]
  set level 0
  foreach link $chain {
    incr level
    puts [format "Clock: slow %s   %2d %7.1f  %s (%s)" $label $level [lindex $link 2] [lindex $link 0] [lindex $link 1]]
  }
  dict set chains $label [list $pin $time $chain]
}

# Write the figures for the release table
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_number {value} {
  return [format %.2f $value]
}
proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]: $value"
  }
  return "{[join $members {, }]}"
}
set corner_members {}
foreach corner {slow fast} {
  set members {}
  foreach group {flip_flops macros port_registers} {
    set values [dict get $figures $corner $group]
    lappend members $group [json_object [list min_ps [json_number [dict get $values min_ps]] \
      mean_ps [json_number [dict get $values mean_ps]] max_ps [json_number [dict get $values max_ps]]]]
  }
  foreach key {insertion_ps spread_ps path_skew_ps} {
    lappend members $key [json_number [dict get $figures $corner $key]]
  }
  lappend members path_skew_rank [dict get $figures $corner path_skew_rank]
  lappend members path_skew_misses [dict get $figures $corner path_skew_misses]
  foreach key {insertion_pass spread_pass path_skew_pass} {
    lappend members $key [expr {[dict get $figures $corner $key] ? "true" : "false"}]
  }
  lappend corner_members $corner [json_object $members]
}
set path_items {}
foreach path $paths {
  set members {}
  foreach corner {slow fast} {
    set figure [dict get $path $corner]
    set values {}
    foreach key {launch_ps capture_ps skew_ps crpr_ps slack_ps} {
      lappend values $key [json_number [dict get $figure $key]]
    }
    lappend members $corner [json_object $values]
  }
  set figure [dict get $path slow]
  lappend path_items [json_object [list startpoint [json_string [dict get $figure startpoint]] \
    endpoint [json_string [dict get $figure endpoint]] {*}$members]]
}
set level_members {}
dict for {group counts} $groups {
  set pairs {}
  foreach level [lsort -integer [dict keys $counts]] {
    lappend pairs $level [dict get $counts $level]
  }
  lappend level_members $group [json_object $pairs]
}
set chain_members {}
dict for {label chain} $chains {
  lassign $chain pin time links
  set items {}
  foreach link $links {
    lassign $link name master arrival
    lappend items [json_object [list cell [json_string $name] master [json_string $master] \
      arrival_ps [json_number $arrival]]]
  }
  lappend chain_members $label [json_object [list pin [json_string $pin] arrival_ps [json_number $time] \
    cells "\[[join $items {, }]\]"]]
}
set master_members {}
foreach master [lsort [dict keys $masters]] {
  lappend master_members $master [dict get $masters $master]
}
set document [json_object [list \
  database [json_string [file normalize $database]] \
  verdict [json_string [expr {$failed ? "FAIL" : "PASS"}]] \
  limits [json_object [list insertion_ps [json_number $insertion_limit] spread_ps [json_number $skew_limit] \
    path_skew_ps [json_number $path_skew_limit]]] \
  corners [json_object $corner_members] \
  paths "\[\n  [join $path_items ",\n  "]\n\]" \
  tree [json_object [list cells [dict size $tree_cells] kinds [json_object $kinds] \
    masters [json_object $master_members] levels [json_object $level_members] \
    chains [json_object $chain_members]]]]]
file mkdir [file dirname $json_file]
set out [open $json_file w]
puts $out $document
close $out
puts "Clock: figures in $json_file"

if {$failed} {
  puts "Clock: FAIL"
  exit 1
}
puts "Clock: PASS"
