# Scan chains and netlist for the shift simulation
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
file mkdir $out
if {![file exists $database]} {
  error "no database $database"
}
puts "Scan: reading $database"
read_db $database
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the pins and ports it drives
# Each end carries the parity of the inverters passed on the way.
proc ends_of {net parity} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend ends {*}[ends_of $next [expr {$parity ^ [string match INV* $master]}]]
      }
    } else {
      lappend ends [list pin $iterm $parity]
    }
  }
  return $ends
}

# Collect the nets that carry scan_en, through its buffers
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $enable_nets [$next getName]]} {
        lappend pending $next
      }
    }
  }
}

# Return the output net of an AND2 gated by scan_en, or NULL
proc scan_gate_output {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2x* [[$inst getMaster] getName]]} {
    return NULL
  }
  set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
  set other_net [$other getNet]
  if {$other_net eq "NULL" || ![dict exists $::enable_nets [$other_net getName]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

# Return the output net of a scan multiplexer whose data input this is, or NULL
# The multiplexer is an AND-OR with the pin's partner select on scan_en and the
# other select on an inverter of scan_en, as a metal-only change builds it.
proc scan_mux_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^AOI?22x} [[$inst getMaster] getName]]} {
    return NULL
  }
  switch [[$iterm getMTerm] getName] {
    A2 {
      lassign {A1 B1} select other
    }
    B2 {
      lassign {B1 A1} select other
    }
    default {
      return NULL
    }
  }
  set select_net [[$inst findITerm $select] getNet]
  if {$select_net eq "NULL" || ![dict exists $::enable_nets [$select_net getName]]} {
    return NULL
  }
  set other_net [[$inst findITerm $other] getNet]
  if {$other_net eq "NULL"} {
    return NULL
  }
  set inverted 0
  foreach driver [$other_net getITerms] {
    set driver_inst [$driver getInst]
    if {[$driver isOutputSignal] && [string match INV* [[$driver_inst getMaster] getName]]} {
      set input [[$driver_inst findITerm A] getNet]
      set inverted [expr {$input ne "NULL" && [dict exists $::enable_nets [$input getName]]}]
    }
  }
  if {!$inverted} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

# Count the flip-flops, unused spares aside
# A spare flip-flop whose D no longer comes from its tie cell has been taken
# into the design, and its scan multiplexer puts it on a chain.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$data getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
  }
  dict set flops [$inst getName] 0
}

# Trace every chain from scan_in to scan_out
set faults 0
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set parity 0
  set gates 0
  set muxes 0
  set after_mux 0
  set ended ""
  set problem ""
  while {$ended eq "" && $problem eq ""} {
    if {$net eq "NULL"} {
      set problem "unconnected after $length flops"
      break
    }
    if {$length > [dict size $flops]} {
      set problem "loops after $length flops"
      break
    }
    set steps {}
    foreach end [ends_of $net $parity] {
      lassign $end kind target end_parity
      if {$kind eq "port"} {
        if {[string match scan_out* $target]} {
          lappend steps [list port $target $end_parity]
        }
        continue
      }
      set master [[$target getInst] getMaster]
      set pin [[$target getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend steps [list flop $target $end_parity]
      } elseif {$after_mux && [string match DFFHQN* [$master getName]] && $pin eq "D"} {
        lappend steps [list flop $target $end_parity]
      } elseif {[scan_gate_output $target] ne "NULL"} {
        lappend steps [list gate $target $end_parity]
      } elseif {[scan_mux_output $target] ne "NULL"} {
        lappend steps [list mux $target $end_parity]
      }
    }
    if {[llength $steps] != 1} {
      set problem "[llength $steps] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $steps 0] kind target parity

    # Require a multiplexer to feed a flip-flop's D and nothing else
    if {$after_mux && ($kind ne "flop" || [[$target getMTerm] getName] ne "D")} {
      set problem "scan multiplexer output [$net getName] drives no flip-flop's D after $length flops"
      break
    }
    set after_mux 0
    switch $kind {
      port {
        set ended $target
      }
      gate {
        incr gates
        set net [scan_gate_output $target]
      }
      mux {
        incr muxes
        set after_mux 1
        set parity [expr {$parity ^ [string match AOI* [[[$target getInst] getMaster] getName]]}]
        set net [scan_mux_output $target]
      }
      flop {
        set inst [$target getInst]
        dict incr flops [$inst getName]
        incr length
        if {[string match spare_* [$inst getName]]} {
          puts "Scan: chain $i: [$inst getName] is flop $length"
        }
        # QN drives the inverse of the stored bit
        set parity [expr {$parity ^ 1}]
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  if {$problem eq "" && $ended ne "scan_out\[$i\]"} {
    set problem "ends on $ended"
  }
  if {$problem ne ""} {
    incr faults
    puts "Scan: chain $i: FAIL, $problem"
  } else {
    puts [format "Scan: chain %2d: %d flops, %d scan_en gates%s, %s" $i $length $gates \
      [expr {$muxes == 0 ? "" : $muxes == 1 ? ", 1 scan multiplexer" : ", $muxes scan multiplexers"}] [expr {$parity ? "inverted" : "true"}]]
  }
  lappend chains [list $i $length $parity $problem]
}

# Check that every flip-flop lies on exactly one chain
set off_chain 0
set repeated 0
dict for {name visits} $flops {
  if {$visits == 0} {
    incr off_chain
  } elseif {$visits > 1} {
    incr repeated
  }
}
puts "Scan: [dict size $flops] flip-flops, $off_chain off every chain, $repeated on several"
if {$off_chain > 0 || $repeated > 0} {
  incr faults
}
if {$faults > 0} {
  puts "Scan: FAIL, chains do not trace from scan_in to scan_out"
  exit 1
}

# Write the chain figures for the testbench
set figures [open $out/scan_chains.svh w]
foreach chain $chains {
  lassign $chain i length parity
  puts $figures "chain_length\[$i\] = $length;"
  puts $figures "chain_inverted\[$i\] = $parity;"
}
close $figures

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/market_pag.v
puts "Scan: netlist in $out/market_pag.v"

# Split a model file into its primitives and modules
proc read_models {file} {
  set models {}
  set name ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$name eq "" && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
      set text ""
    }
    if {$name ne ""} {
      append text $line "\n"
      if {[regexp {^\s*end(module|primitive)\M} $line]} {
        dict set models $name [list $kind $text]
        set name ""
      }
    }
  }
  close $channel
  return $models
}

# Gather the kit's models, typical RVT, and the project's own
set library {}
foreach file [glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
  set library [dict merge $library [read_models $file]]
}
foreach file [concat [glob sim/*.v] [glob sram/*.v]] {
  set library [dict merge $library [read_models $file]]
}

# Write a model for every master in the netlist
# The kit has Verilog for RVT only, so an LVT or SLVT cell takes the RVT
# model of the same function under its own name. Each flip-flop output gets
# 10 ps of delay. The clock tree's buffers and gates have zero delay but still
# take delta cycles, and the delay keeps a flop whose clock passes more of
# them from sampling its neighbour's new bit.
set models [open $out/cells.v w]
puts $models "`timescale 1ns/1ps"
dict for {name entry} $library {
  lassign $entry kind text
  if {$kind eq "primitive"} {
    puts -nonewline $models $text
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set model $name
  if {![dict exists $library $model]} {
    regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} model
  }
  if {![dict exists $library $model]} {
    lappend missing $name
    continue
  }
  set text [lindex [dict get $library $model] 1]
  regsub "module\\s+$model\\M" $text "module $name" text
  if {[regexp {^(SDF|DFF)} $name]} {
    regsub -all -line {^(\s*)buf \((QN?), } $text {\1buf #0.01 (\2, } text
  }
  puts -nonewline $models $text
}
close $models
if {[llength $missing] > 0} {
  puts "Scan: FAIL, no Verilog model for [join $missing {, }]"
  exit 1
}
puts "Scan: models of [dict size $masters] masters in $out/cells.v"
