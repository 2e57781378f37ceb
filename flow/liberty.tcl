# Liberty views by corner

# Silence the kit's own view warnings
# Its views carry timing groups on output pins, which OpenSTA skips, and the
# fast SIMPLE views name XOR and XNOR arcs that the slow views lack.
suppress_message STA 1212
suppress_message STA 1111

# Read the slow and the fast corner, unless the caller names others
if {![info exists liberty_corners]} {
  set liberty_corners {slow SS fast FF}
}
define_corners {*}[dict keys $liberty_corners]
foreach {corner tag} $liberty_corners {
  foreach vt {L R SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
  }

  # Macros have one typical view, used at every corner
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
