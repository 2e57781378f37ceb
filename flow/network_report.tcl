# Network path report of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set database $build/6_final.odb
set spef $build/6_final.spef
set path_count 20
set tolerance 0.1

# Remove the last reports, so that a failed run leaves none behind
set report_dir $build/reports
file delete $report_dir/network_summary.txt $report_dir/network_paths.txt

# Check that both inputs exist
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "network report: no $file"
  }
}

# Read the routed database and the functional constraints
read_db $database
source [file join [file dirname [info script]] liberty.tcl]
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Read the extracted wires back for each corner, failing on any warning
sta::redirect_string_begin
set failed [catch {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error "network report: reading $spef failed: $message"
}
if {[regexp -line {^\[WARNING .*$} $output warning]} {
  error "network report: $spef: $warning"
}
puts "Timing: network report on $database with $spef"

# List the drivers that the SPEF leaves without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# Find the worst endpoints in the network
# Each path group gives up to path_count paths, so the lists are merged
# by slack and cut.
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_cells u_network/*] \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  if {[string match u_network/* [get_full_name [get_property $path_end endpoint]]]} {
    lappend ends [list [get_property $path_end slack] $path_end]
  }
}
if {[llength $ends] < $path_count} {
  error "network report: [llength $ends] paths end in u_network, $path_count expected"
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]

# Return a pin's location in microns
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "network report: no location for [get_full_name $pin]"
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the arrival in seconds of a clock edge at a register clock pin
proc clock_arrival {pin scene clock mark} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) [v^]max (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> at_scene at_clock at_mark]
          && $at_scene eq $scene && $at_clock eq $clock && $at_mark eq $mark} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $found] != 1} {
    error "network report: [llength $found] arrivals of $clock $mark at [get_full_name $pin], one expected"
  }
  return [lindex $found 0]
}

set scene [sta::find_scene slow]
set summary {}
set details {}
set total_cell 0.0
set total_wire 0.0
set total_wire_cap 0.0
set total_cap 0.0
set rank 0
foreach entry $ends {
  lassign $entry slack path_end
  incr rank
  set path [$path_end path]
  set points [get_property $path_end points]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]

  # Find the launch time: a port launches at its input delay, a register or
  # macro at its clock pin, which the expanded path lists after the output.
  set first [lindex $points 0]
  if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$first tag] -> launch_scene clock mark]} {
    error "network report: no launch clock in tag '[$first tag]'"
  }
  set stages {}
  if {[$start is_top_level_port]} {
    set launch [expr {[$first arrival] * 1e12}]
    set previous $start
  } else {
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
      error "network report: no clock pin before [get_full_name $start]"
    }
    set launch [expr {[clock_arrival $clock_pin $launch_scene $clock $mark] * 1e12}]
    set previous $clock_pin
  }
  set previous_arrival $launch

  # Split the path into cell arcs and driver-to-load wires
  set cell 0.0
  set wire 0.0
  set cells 0
  set wire_cap_sum 0.0
  set total_cap_sum 0.0
  set length 0.0
  set longest 0.0
  foreach point $points {
    set pin [$point pin]
    if {$pin eq $previous} {
      continue
    }
    set time [expr {[$point arrival] * 1e12}]
    set delay [expr {$time - $previous_arrival}]
    if {[$previous is_load] && [$pin is_driver] && ![$pin is_top_level_port] \
        && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
      set cell [expr {$cell + $delay}]
      incr cells
      set name [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
      lappend stages [format "  cell %8.2f %8.2f  %s %s -> %s (%s)" $delay $time $name \
        [get_property $previous lib_pin_name] [get_property $pin lib_pin_name] $master]
    } elseif {[$previous is_driver] && [$pin is_load] && [$pin net] eq [$previous net]} {
      set net [$pin net]
      set driver [get_full_name $previous]
      if {[dict exists $unannotated $driver]} {
        error "network report: no parasitics for the net of $driver"
      }
      lassign [pin_location $previous] x1 y1
      lassign [pin_location $pin] x2 y2
      set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set length [expr {$length + $distance}]
      set longest [expr {max($longest, $distance)}]
      set wire [expr {$wire + $delay}]
      set fanout [llength [get_pins -quiet -of_objects $net -filter direction==input]]
      set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
      set net_cap [expr {[$net capacitance $scene max] * 1e15}]
      set wire_cap_sum [expr {$wire_cap_sum + $wire_cap}]
      set total_cap_sum [expr {$total_cap_sum + $net_cap}]
      lappend stages [format "  wire %8.2f %8.2f  %s fanout %d, (%.2f, %.2f) to (%.2f, %.2f) um, %.2f um apart, %.2f of %.2f fF wire" \
        $delay $time [get_full_name $net] $fanout $x1 $y1 $x2 $y2 $distance $wire_cap $net_cap]
    } else {
      error "network report: [get_full_name $previous] to [get_full_name $pin] is neither a cell arc nor a wire"
    }
    set previous $pin
    set previous_arrival $time
  }

  # Check that the split adds up to the arrival
  set sum [expr {$launch + $cell + $wire}]
  if {abs($sum - $arrival) > $tolerance} {
    error [format "network report: path %d: launch %.2f + cell %.2f + wire %.2f = %.2f ps, arrival %.2f ps" \
      $rank $launch $cell $wire $sum $arrival]
  }
  set total_cell [expr {$total_cell + $cell}]
  set total_wire [expr {$total_wire + $wire}]
  set total_wire_cap [expr {$total_wire_cap + $wire_cap_sum}]
  set total_cap [expr {$total_cap + $total_cap_sum}]
  set share [expr {100.0 * $wire / ($cell + $wire)}]
  set cap_share [expr {100.0 * $wire_cap_sum / $total_cap_sum}]

  lappend summary [format "%4d %6.2f %8.2f %6.1f %7.1f %6.1f %5.1f %5.1f %5d %5.1f %6.1f %6.1f  %s -> %s" \
    $rank $slack $arrival $launch $capture $cell $wire $share $cells $cap_share $length $longest \
    [get_full_name $start] [get_full_name $end]]
  lappend details "Path $rank"
  lappend details "  Startpoint: [get_full_name $start]"
  lappend details "  Endpoint:   [get_full_name $end] ([$path_end check_role] check)"
  lappend details [format "  Slack %.2f ps, required %.2f ps, arrival %.2f ps" $slack $required $arrival]
  lappend details [format "  Launch %.2f ps (clock %s %s edge and network latency), capture latency %.2f ps" \
    $launch $clock [expr {$mark eq "^" ? "rise" : "fall"}] $capture]
  lappend details [format "  Cell %.2f ps in %d arcs, wire %.2f ps (%.1f%%)" $cell $cells $wire $share]
  lappend details "  stage   delay  arrival  cell arc or net"
  lappend details {*}$stages
  lappend details ""
}

# Write the summary table and the stages of each path
if {[catch {exec git -C [file dirname [info script]] describe --always --dirty} commit]} {
  set commit "outside a git checkout"
}
set heading [list \
  "Network paths of market_pag" \
  "Generated by flow/network_report.tcl (checkout $commit); rerun the script rather than edit." \
  "Database [file normalize $database]" \
  "Parasitics [file normalize $spef]" \
  [format "Setup at the slow corner in functional mode (constraints/func.sdc), design WNS %.2f ps." \
    [sta::worst_slack -max -corner slow]] \
  "" \
  "The $path_count worst endpoints whose cells begin with u_network/. Delays are in ps and include" \
  "the 5% late derate. Launch is the clock edge and latency at the start register, capture the" \
  "latency at the end register. A wire is the net delay from driver pin to load pin, a cell the" \
  "arc through the cell, arcs the number of those. Wire% is the wire's share of the delay after" \
  "launch, wcap% its share of the capacitance on the path's nets. Length is the sum, longest" \
  "the largest, of the driver-to-load distances in um." \
  ""]
set columns [format "%4s %6s %8s %6s %7s %6s %5s %5s %5s %5s %6s %6s  %s" \
  rank slack arrival launch capture cell wire wire% arcs wcap% length longest "startpoint -> endpoint"]
set share [expr {100.0 * $total_wire / ($total_cell + $total_wire)}]
set totals [format "All %d paths: cell %.1f ps, wire %.1f ps, wire %.1f%% of the delay after launch and %.1f%% of the capacitance" \
  $path_count $total_cell $total_wire $share [expr {100.0 * $total_wire_cap / $total_cap}]]
set table [join [list {*}$heading $columns {*}$summary "" $totals] "\n"]
file mkdir $report_dir

set out [open $report_dir/network_summary.txt w]
puts $out $table
close $out

set out [open $report_dir/network_paths.txt w]
puts $out $table
puts $out ""
puts $out [join $details "\n"]
close $out

puts $columns
puts [join $summary "\n"]
puts [format "Timing: network report: %d paths, worst slack %.2f ps, wire %.1f%% of the delay after launch" \
  $path_count [lindex $ends 0 0] $share]
puts "Timing: summary in $report_dir/network_summary.txt, stages in $report_dir/network_paths.txt"
