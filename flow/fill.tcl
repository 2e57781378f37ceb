# Row fill of market_pag

# Fill every gap in the rows with the kit's fillers
# The filler placer takes each gap's fill from the threshold flavour of the
# cells beside it, and stops with DPL-0050 when that flavour has no fillers.
# Decaps are left out, since they would be added after routing.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells

# Tie the new cells' supply pins and check the rows
global_connect
check_placement -verbose
