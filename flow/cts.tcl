# Clock tree of market_pag
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/4_repair.odb
source [file join [file dirname [info script]] liberty.tcl]
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's, which
# makes the builder insert far more levels than the routed tree needs.
set_wire_rc -clock -layer M5

set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Buffer every port, and the scan enable tree
# buffer_ports skips scan_en because case analysis holds it, and
# repair_design leaves a constant net alone, so scan_en gets its first buffer
# by hand and its tree while it is free.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] \
  -buffer_name scan_enable_buffer -net_name scan_enable_tree

# Buffer the scan outputs
# buffer_ports leaves them alone, since the AND gate that drives each one is
# constant while scan_en is held low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ suffix
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${suffix}_buffer -net_name ${suffix}_net
}

# Clone each clock gate whose registers spread beyond one cluster
# One gate per enable drove registers up to 130 um apart, whose leaves broke
# the clock slew limit (run 09). A gate's registers are halved across their
# longer side until each group spans at most 30 um, and every group gets a
# gate of its own at its centre, on the same clock, enable and test enable.
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_sinks [lrange $sorted $half end] $span]]
}
set gate_span [expr {30 * [$block getDbUnitsPerMicron]}]
set gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_sinks $sinks $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      [$target findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    incr index
  }
  incr gates
}
puts "Clock: $gates clock gates, $clones clones added for registers over [expr {$gate_span / [$block getDbUnitsPerMicron]}] um apart"

source [file join [file dirname [info script]] scan_timing.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

# Take the macros' clock pins off the net
# The builder would give the nine SRAMs a tree of their own with a latency
# far from the registers'. They are hung on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $macro_clock_pins] macro clock pins taken off clk"

# Build the tree
# Dummy loads are left out: the builder finds no master for its own dummy
# inverter in this database (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# Give each macro a clock buffer of its own beside its clock pins
# The buffer hangs on the net that feeds the nearest ungated register leaf,
# so it stands at the leaves' depth. Only leaves that drive register clock
# pins alone and reach clk through buffers alone are taken, so the macro is
# never behind a clock gate and sees the latency of the registers around it.
# Hung on the leaf itself, as before, the macros were clocked about 60 ps
# after their registers at the slow corner.
proc ungated_leaf {net clock_net} {
  while {$net ne $clock_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only && [ungated_leaf $net $clock_net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list [[$inst findITerm A] getNet] $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "the clock tree has no ungated leaf that drives registers alone"
}
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_pins {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ suffix
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${suffix}_clock_buffer -net_name ${suffix}_clock
  puts [format "Clock: %s on %s, beside a leaf %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# Move registers off trunk nets onto the nearest leaf below
# The builder leaves a few registers on nets that also drive tree buffers
# (run 10: a merge-queue register on a level-4 net, whose BUFx12 drove six
# leaves and a macro clock buffer over 33 x 27 um, broke the clock slew
# limit at TT). Each goes to the nearest net below the same trunk, through
# buffers only, that drives registers alone, so its gate stays the same.
proc clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}
proc clock_loads {net} {
  set cells {}
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      lappend cells $inst
    } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $cells $registers $others]
}
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach cell [lindex [clock_loads $current] 0] {
      if {![string match BUF* [[$cell getMaster] getName]]} {
        continue
      }
      set below [clock_output $cell]
      lassign [clock_loads $below] cells registers others
      if {[llength $cells] > 0} {
        lappend pending $below
      } elseif {[llength $others] == 0 && [llength $registers] > 0} {
        lassign [$cell getLocation] x y
        lappend leaves [list $below $x $y]
      }
    }
  }
  return $leaves
}
proc trunk_registers {clock_net} {
  set found {}
  set pending [list $clock_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lassign [clock_loads $net] cells registers others
    foreach cell $cells {
      lappend pending [clock_output $cell]
    }
    if {[llength $cells] > 0} {
      foreach iterm $registers {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}
proc move_trunk_registers {clock_net} {
  set moved 0
  foreach item [trunk_registers $clock_net] {
    lassign $item iterm net
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach leaf [leaves_below $net] {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      puts "Clock: no leaf below [$net getName] for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Clock: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
  puts "Clock: $moved registers moved off trunk nets"
}
move_trunk_registers $clock_net

# Buffer long clock wires
# Estimated on M5, the tree left leaves of gated registers spread over up to
# 140 um, whose routed clock slew reached 90 ps at the typical corner.
repair_clock_nets -max_wire_length 80
puts "Clock: [llength [trunk_registers $clock_net]] registers on trunk nets after wire repair"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Read the constraints again with the built tree
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source [file join [file dirname [info script]] scan_timing.tcl]
estimate_parasitics -placement
report_clock_summary cts

# Stitch the chains again by clock arrival before hold repair
order_scan_chains $scan_chains 10 fast
estimate_parasitics -placement
write_db $build/5_cts_tree.odb

# Repair hold at the fast corner and setup at the slow one
# SLVT is allowed here, as in placement's repair stage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_timing -setup -setup_margin $setup_margin -max_utilization 70

# Free the kit's hold buffers for hold repair alone
# Without them, hold repair after the tree ran out at 15,409 buffers with
# -25.8 ps left; with them it met hold with 9,872. Setup repair must not
# see them, or it swaps slow HB cells in for buffers on setup paths.
unset_dont_use {HB*}
# The margin is 5 ps, as in the ECO rounds. At 10 ps, 5,282 of the 6,519
# scan inputs below it after the tree were met already, by 0 to 10 ps, and
# each would have taken a buffer.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 20
set_dont_use {HB*}
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary cts
report_vt_share
report_hold_buffers cts

write_db $build/5_cts.odb
