# Deliberate faults for the checks' failure runs
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(FAULT_DB)
set kind $::env(FAULT_KIND)
set output $::env(FAULT_OUT)
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Pick the scan flop in the middle of the sorted names
proc middle_flop {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort $names]
  return [[ord::get_db_block] findInst [lindex $names [expr {[llength $names] / 2}]]]
}

switch $kind {
  scan_cut {
    # Open the chain at one flop's scan input
    set flop [middle_flop]
    [$flop findITerm SI] disconnect
    puts "Fault: scan input of [$flop getName] left open"
  }
  scan_enable {
    # Tie one flop's scan enable low, so it loads D while the chain shifts
    set flop [middle_flop]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
    set low [odb::dbNet_create $block fault_scan_enable_low]
    [$tie findITerm L] connect $low
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $low
    puts "Fault: scan enable of [$flop getName] tied low"
  }
  slvt {
    # Swap every LVT and RVT cell for its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "Fault: $swapped cells swapped to SLVT"
  }
  passthrough {
    # Swap two first-stage pass-through flops, far apart along the north rows
    set names {}
    foreach bit {20 260} {
      set net [[$block findBTerm "cam_npu_in\[$bit\]"] getNet]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend names [$iterm getInst]
        }
      }
    }
    if {[llength $names] != 2} {
      error "pass-through flops of bits 20 and 260 not found"
    }
    lassign $names first second
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    set first_location [$first getLocation]
    set first_orient [$first getOrient]
    $first setOrient [$second getOrient]
    $first setLocation {*}[$second getLocation]
    $second setOrient $first_orient
    $second setLocation {*}$first_location
    puts "Fault: [$first getName] and [$second getName] swap places"
  }
  outline {
    # Stretch the die east by half its width
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
      [expr {[$die xMax] + [$die dx] / 2}] [$die yMax]]
    puts "Fault: die stretched to [expr {[$die dx] * 3 / 2}] x [$die dy] dbu"
  }
  utilization {
    # Shrink the core to its south half
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
    puts "Fault: core cut to its south half, [$core dx] x [expr {$middle - [$core yMin]}] dbu"
  }
  spares {
    # Lay the spare groups as the clock tree stage does, then remove the middle one
    source [file join [file dirname [info script]] .. flow spares.tcl]
    set removed [expr {$group / 2}]
    set tie_net [$block findNet spare_${removed}_low]
    $tie_net setDoNotTouch 0
    foreach inst [$block getInsts] {
      if {[string match spare_${removed}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $tie_net
    puts "Fault: spare group $removed removed, [expr {$group - 1}] of $group left"
  }
  default {
    error "unknown fault $kind"
  }
}

write_db $output
puts "Fault: wrote $output"
