# GDS of market_pag
source [file join [file dirname [info script]] settings.tcl]

read_db $build/6_final.odb
write_def $build/6_final.def
puts "Stream: wrote $build/6_final.def"

# List the kit's LEFs and cell layouts
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}
foreach file [concat $lef_files $gds_files] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Write the platform's technology file with absolute LEF paths
# KLayout resolves a relative LEF path from the DEF's folder, and a LEF that
# it cannot find only warns, leaving the GDS without the vias it defines.
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach file $lef_files {
  append lef_entries "<lef-files>[file normalize $file]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology] != 1} {
  error "no LEF entry in the platform's technology file"
}
set tech_file $build/klayout.lyt
set handle [open $tech_file w]
puts -nonewline $handle $technology
close $handle

# Stream the DEF, keeping cells as instances of the kit's layouts
# The fakeregfile macros have no layout, so their cells are allowed to stay
# empty. Any other empty cell fails the stream.
set ::env(GDS_ALLOW_EMPTY) "^([join $macros |])$"
puts "Stream: merging [llength $gds_files] cell libraries, empty cells allowed for $::env(GDS_ALLOW_EMPTY)"
exec klayout -zz \
  -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$tech_file \
  -rd out_file=$build/6_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Stream: wrote $build/6_final.gds"
