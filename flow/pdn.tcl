# Power grid of market_pag
source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_floorplan.odb

# Connect the supply pins of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Halve the pitch of the upper straps
# At pitches of 10.8 um on M7 and 21.6 um on M8 and M9, static drop reached
# 2.22% at the pose table (run 08). With these pitches the same currents on
# the same routed design gave 1.43%. M7 carried 2.3% of the signal demand.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias as the deck wants
# The default arrays put V6 cuts 34 nm apart and V8 cuts too close for the
# layout check, while the deck asks for 45 nm on V6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply stripes through M5 straps over them
define_pdn_grid -name macro -voltage_domains Core -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Fail on a supply pin left off its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Power grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}

write_db $build/3_pdn.odb
