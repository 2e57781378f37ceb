# Spare cell groups
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "Spares: FAIL, no database $database"
  exit 1
}
puts "Spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Print one check's outcome and count it
set failed 0
proc check {name ok detail} {
  if {$ok} {
    puts "Spares: $name: pass ($detail)"
  } else {
    incr ::failed
    puts "Spares: $name: FAIL ($detail)"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Collect the spares by group
set groups {}
set spare_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
    incr spare_cells
  }
}
puts "Spares: $spare_cells spare cells in [dict size $groups] groups, $cells standard cells"
if {[dict size $groups] == 0} {
  puts "Spares: FAIL, no spare cells in $database"
  exit 1
}

# Read the change lists of a metal-only ECO, if any are given
# Each line is "cell pin net signal...", where "#" starts a comment and a net
# "-" leaves the pin open. A pin may be listed once over all the lists.
set changes {}
set change_files [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
if {[llength $change_files] > 0} {
  set unparsed 0
  foreach change_file $change_files {
    if {![file exists $change_file]} {
      puts "Spares: FAIL, no change list $change_file"
      exit 1
    }
    set number 0
    set channel [open $change_file]
    while {[gets $channel line] >= 0} {
      incr number
      regsub {#.*} $line {} line
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0} {
        continue
      }
      lassign $fields cell pin net
      if {[llength $fields] < 3 || [dict exists $changes $cell $pin]} {
        incr unparsed
        puts "Spares: change list $change_file line $number not understood or repeated: [string trim $line]"
        continue
      }
      dict set changes $cell $pin $net
    }
    close $channel
  }
  puts "Spares: change lists $change_files, [dict size $changes] cells"
  if {$unparsed > 0} {
    puts "Spares: FAIL, $unparsed lines of the change list not understood"
    exit 1
  }
}

# Return the name of a pin's net, or "-" for an open pin
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Hold every listed pin to its net
# A spare named in the list is used. Its other pins are held below to the
# rules of an unused spare.
set used {}
set absent 0
set misconnected 0
set listed_nets {}
dict for {cell pins} $changes {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    incr absent
    puts "Spares: no cell $cell"
    continue
  }
  if {[regexp {^spare_[0-9]+_[a-z0-9]+$} $cell]} {
    dict set used $cell $pins
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      incr absent
      puts "Spares: no pin $pin on $cell"
      continue
    }
    if {[net_name $iterm] ne $net} {
      incr misconnected
      puts "Spares: $cell $pin is on [net_name $iterm], listed on $net"
    }
    if {$net ne "-"} {
      dict set listed_nets $net 1
    }
  }
}

# Hold each group to its kinds, tied inputs and open outputs
set kinds {
  flop {^DFFHQNx[0-9]+_ASAP7_75t_R$}
  nand2 {^NAND2x[0-9p]+_ASAP7_75t_R$}
  nor2 {^NOR2x[0-9p]+_ASAP7_75t_R$}
  inverter1 {^INVx[0-9p]+_ASAP7_75t_R$}
  inverter2 {^INVx[0-9p]+_ASAP7_75t_R$}
  buffer {^BUFx[0-9p]+_ASAP7_75t_R$}
  ao22 {^(AO|OA)[0-9]+x[0-9p]+_ASAP7_75t_R$}
  tie {^TIELOx[0-9p]+_ASAP7_75t_R$}
}

# A used spare may have lost its dont_touch, which kept the 1.1 repairs from
# resizing, buffering or removing a cell on no timed path. The ECO must not do
# any of these either, so a used spare is held to the master that the groups
# were laid with and to exactly its listed nets instead.
set laid_masters {
  flop DFFHQNx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inverter1 INVx1_ASAP7_75t_R
  inverter2 INVx1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
set incomplete 0
set wrong_master 0
set unplaced 0
set untied 0
set unclocked 0
set loaded 0
set touchable 0
set centres {}
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  if {[lsort [dict keys $members]] ne [lsort [dict keys $kinds]]} {
    incr incomplete
    puts "Spares: group $group holds [lsort [dict keys $members]]"
    continue
  }
  set xs {}
  set ys {}
  dict for {kind inst} $members {
    set listed [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : {}}]
    set master [[$inst getMaster] getName]
    set allowed [dict get $kinds $kind]
    if {$listed ne {}} {
      set allowed "^[dict get $laid_masters $kind]\$"
    }
    if {![regexp $allowed $master]} {
      incr wrong_master
      puts "Spares: [$inst getName] is a $master"
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {$kind ne "flop" && $listed eq {} && ![$inst isDoNotTouch]} {
      incr touchable
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $listed [[$iterm getMTerm] getName]]} {
        continue
      }
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        # The flip-flop's clock must be on the clock tree
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          incr unclocked
        }
      } elseif {[$iterm isInputSignal]} {
        # A data input must hang on the group's tie net alone
        set tie [dict get $members tie]
        if {$net eq "NULL" || [$net getBTerms] ne "" || ![$net isDoNotTouch]} {
          incr untied
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [$other getInst] ne $tie} {
            incr untied
          }
        }
        if {[[$tie findITerm L] getNet] ne $net} {
          incr untied
        }
      } elseif {$kind ne "tie" && $net ne "NULL"} {
        # An output must drive nothing
        if {[llength [$net getITerms]] > 1 || [$net getBTerms] ne ""} {
          incr loaded
        }
      }
    }
  }
  dict set centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set unlisted [expr {[llength $change_files] == 0 ? "" : " not listed"}]
check "every group holds [join [dict keys $kinds] {, }]" [expr {$incomplete == 0 && $wrong_master == 0}] \
  "$incomplete groups incomplete, $wrong_master cells of another master"
check "every spare placed" [expr {$unplaced == 0}] "$unplaced unplaced"
check "every data input$unlisted tied low by its group's tie cell" [expr {$untied == 0}] "$untied inputs otherwise"
check "every spare flip-flop clocked from the tree" [expr {$unclocked == 0}] "$unclocked on no clock net"
check "every output$unlisted open" [expr {$loaded == 0}] "$loaded outputs with loads"
check "every [expr {[llength $change_files] == 0 ? "" : "unused "}]spare but the flip-flops dont_touch" \
  [expr {$touchable == 0}] "$touchable free"
if {[llength $change_files] > 0} {
  check "every listed cell and pin present" [expr {$absent == 0}] "$absent missing"
  check "every listed pin on its listed net" [expr {$misconnected == 0}] "$misconnected otherwise"

  # Count the drivers of each listed net
  set wrong_drivers 0
  foreach name [dict keys $listed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      incr wrong_drivers
      puts "Spares: net $name has $drivers drivers"
    }
  }
  check "every listed net driven once" [expr {$wrong_drivers == 0}] "$wrong_drivers otherwise"

  # Report what the change leaves for the next one
  set idle_groups 0
  set left {}
  foreach group [dict keys $groups] {
    set idle 1
    dict for {kind inst} [dict get $groups $group] {
      if {[dict exists $used [$inst getName]]} {
        set idle 0
      } elseif {$kind ne "tie"} {
        dict incr left $kind
      }
    }
    incr idle_groups $idle
  }
  foreach kind [dict keys $kinds] {
    if {$kind ne "tie"} {
      puts "Spares: groups with an unused $kind: [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}] of [dict size $groups]"
    }
  }
  puts "Spares: groups wholly unused: $idle_groups of [dict size $groups], [dict size $used] spares used"
}
if {[dict size $centres] == 0} {
  puts "Spares: FAIL, no complete group"
  exit 1
}

# Measure the share of the standard cells
set share [expr {double($spare_cells) / $cells}]
check "spares 0.8% to 1.2% of the standard cells" [expr {$share >= 0.008 && $share <= 0.012}] \
  [format "%d of %d, %.2f%%" $spare_cells $cells [expr {100 * $share}]]

# Lay the grid points outside the macro keep-outs, as the flow does
source [file join [file dirname [info script]] .. flow spare_grid.tcl]
lassign [spare_grid $block $spare_pitch $macro_halo] columns rows pitch_x pitch_y grid
set points {}
foreach point $grid {
  lassign $point x y blocked
  if {!$blocked} {
    lappend points [list $x $y]
  }
}

# Return the distance from a point to the nearest group centre, leaving one group out
proc nearest {x y centres {skip ""}} {
  set best Inf
  dict for {group centre} $centres {
    if {$group eq $skip} {
      continue
    }
    lassign $centre cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}

# Find a group at every grid point
set grid_tolerance 5.0
set empty 0
set offset 0.0
foreach point $points {
  set distance [microns [nearest {*}$point $centres]]
  set offset [expr {max($offset, $distance)}]
  if {$distance > $grid_tolerance} {
    incr empty
    puts [format "Spares: no group within %.1f um of the grid point at %.2f %.2f um" $grid_tolerance \
      [microns [lindex $point 0]] [microns [lindex $point 1]]]
  }
}
check "one group at each of the $columns x $rows grid points outside keep-outs" \
  [expr {$empty == 0 && [dict size $groups] == [llength $points]}] \
  [format "%d groups for %d points, %d without a group, farthest %.2f um" \
    [dict size $groups] [llength $points] $empty $offset]

# Measure the distance from each group to its nearest neighbour
set neighbour_limit 20.0
set farthest_neighbour 0.0
dict for {group centre} $centres {
  set farthest_neighbour [expr {max($farthest_neighbour, [microns [nearest {*}$centre $centres $group]])}]
}
check "nearest neighbour of every group within $neighbour_limit um" \
  [expr {$farthest_neighbour <= $neighbour_limit}] [format "farthest %.2f um" $farthest_neighbour]

# Measure the reach over the rows, every micron along each row
# Only groups within twice the limit north or south are searched, so a
# reach beyond that reads as infinite.
set reach_limit 16.0
set reach 0.0
set reach_point {}
set step [expr {round($dbu)}]
set band [expr {2 * $reach_limit * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  dict for {group centre} $centres {
    if {abs([lindex $centre 1] - $y) <= $band} {
      dict set near $group $centre
    }
  }
  for {set x [$box xMin]} {1} {incr x $step} {
    set x [expr {min($x, [$box xMax])}]
    set distance [microns [nearest $x $y $near]]
    if {$distance > $reach} {
      set reach $distance
      set reach_point [list [microns $x] [microns $y]]
    }
    if {$x == [$box xMax]} {
      break
    }
  }
}
check "every row site within $reach_limit um of a group" [expr {$reach <= $reach_limit}] \
  [format "farthest %.2f um, at %.2f %.2f um" $reach {*}$reach_point]

if {$failed > 0} {
  puts "Spares: FAIL, $failed checks failed"
  exit 1
}
puts "Spares: PASS"
