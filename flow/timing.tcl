# Constraint checks and timing reports

# Read an SDC and fail on any warning, such as a name that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $output]
  if {[llength $warnings] > 0} {
    error "$file: [lindex $warnings 0]"
  }
  set ::constraints_file $file
}

# Fail on an unconstrained endpoint, a port without delays, an unclocked register or a loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
  puts "Timing: constraints from $::constraints_file cover every endpoint"
}

# Write setup at the slow corner and hold at the fast corner
proc report_timing_summary {stage} {
  set file $::build/reports/${stage}_timing.txt
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast" \
    $stage $wns $tns $hold]
  sta::redirect_file_begin $file
  sta::report_line $summary
  report_checks -path_delay max -scenes slow -group_path_count 20 \
    -fields {slew capacitance input_pin fanout} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1
  sta::redirect_file_end
  puts "Timing: $summary"
  puts "Timing: 20 worst paths at each corner in $file"
}

# Print the share of SLVT cells, taps and fill aside
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts [format "Timing: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Print the clock latency at register clock pins, by corner
# Latencies are midway between early and late, as the port budgets count them.
proc report_clock_summary {stage} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    error "no register is clocked by clk"
  }
  set by_corner {}
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner $seconds
    }
  }
  dict for {corner values} $by_corner {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
    }
    puts [format "Clock: %s %s: %d sinks, latency min %.1f mean %.1f max %.1f ps" $stage $corner \
      [llength $sorted] [expr {[lindex $sorted 0] * 1e12}] [expr {$sum / [llength $sorted] * 1e12}] \
      [expr {[lindex $sorted end] * 1e12}]]
  }
}

# Extract the routed wires and read them back for each corner
# Taken from the extractor directly, setup read 55 to 90 ps better than
# after a SPEF read, as sign-off times it.
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_routed_parasitics $spef
}

# Read one SPEF for both corners
# The kit has one set of extraction rules.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Lock the placed cells, noting each one's master
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [[$inst getMaster] getName]]
    }
  }
  return $locked
}

# Legalize new and resized cells around the locked ones, then free them
# A cell swapped to another threshold flavour keeps its footprint, so it
# stays where it is. Returns the number of such swaps.
proc legalize_around_locked {locked} {
  set swapped 0
  foreach entry $locked {
    lassign $entry inst master
    set now [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $now {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      $inst setPlacementStatus PLACED
    } elseif {$now ne $master} {
      incr swapped
    }
  }
  global_connect
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  check_placement -verbose
  return $swapped
}

# Fail when the detailed router leaves markers in its report
proc check_route_markers {report} {
  if {![file readable $report]} {
    error "no router report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$markers > 0} {
    error "detailed routing left $markers markers, listed in $report"
  }
  puts "Route: no marker left in $report"
}

# Count the hold buffers, split by what they finally feed
# A buffer is counted for scan when its chain of buffers ends on a scan input.
proc report_hold_buffers {stage} {
  set scan 0
  set functional 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$|_hold$} $name]} {
      continue
    }
    set pending [list [[$inst findITerm Y] getNet]]
    set to_scan 0
    while {[llength $pending] > 0 && !$to_scan} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set to_scan 1
        } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
    if {$to_scan} {
      incr scan
    } else {
      incr functional
    }
  }
  puts "Timing: $stage: [expr {$scan + $functional}] hold buffers, $functional on functional paths, $scan on scan paths"
}

# Return the flip-flop or macro behind a pin, or an empty string
proc register_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    return $name
  }
  if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] in {D QN Q}} {
    return $name
  }
  return ""
}

# Find the registers that reach a port through logic only
# The search runs forward from each input and backward from each output
# through combinational cells and stops at clock gates. The scan ports,
# scan_en and clk are left out because they reach only the scan gates and the
# clock tree.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set visited {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|scan_en|scan_in|scan_out)} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set register [register_of $iterm]
        if {$register ne ""} {
          dict set found $register 1
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [regexp {^(SDF|DFF)} $master]} {
          continue
        }
        set key "[$inst getName] $forward"
        if {[dict exists $visited $key]} {
          continue
        }
        dict set visited $key 1
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND} || $forward == [$other isInputSignal]} {
            continue
          }
          if {[$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Delay the clock of leaves whose port registers are clocked early
# The specification holds each register on a port path within 5% of the
# period (50 ps) of the mean clock arrival at every corner. In run 11 the
# registers at the ports sat on ungated leaves of the tree, and once routed
# the earliest was 50.9 ps before the mean at the slow corner; 47 were more
# than 40 ps early. The clock tree stage's estimate was off by up to 28 ps
# from the routed arrivals, so the leaves are judged here, on routed wires.
# Each leaf whose earliest port register is more than $threshold ps before
# the mean of all registers at the slow corner gets one buffer in front of its
# driver's clock input, which moves the whole leaf later by that buffer's
# delay. Timing repair of this round follows and sees the new arrivals.
proc balance_port_registers {threshold buffer_cell} {
  set block [ord::get_db_block]
  set ports {}
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set total 0.0
  set count 0
  set early {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    set total [expr {$total + $arrival}]
    incr count
    if {[dict exists $ports [string map {\\ ""} [$inst getName]]]} {
      set net [$iterm getNet]
      if {![dict exists $early $net] || $arrival < [dict get $early $net]} {
        dict set early $net $arrival
      }
    }
  }
  set mean [expr {$total / $count}]
  puts [format "Clock: mean arrival %.1f ps at slow over %d registers, %d of them at ports" \
    $mean $count [dict size $ports]]
  set index 0
  dict for {net arrival} $early {
    if {$arrival >= $mean - $threshold} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      error "leaf [$net getName] is driven by $master"
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$driver getName]/$input] \
      -buffer_name port_delay_$index -net_name port_delay_net_$index
    set delayed [[$driver findITerm $input] getNet]
    $delayed setSigType CLOCK
    puts [format "Clock: %s, earliest port register %.1f ps before the mean, %s before %s" \
      [$net getName] [expr {$mean - $arrival}] [$delayed getName] [$driver getName]]
    incr index
  }
  puts "Clock: $index leaves delayed for port registers"
  return $index
}
