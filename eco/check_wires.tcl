# Wire check of the ECO's routed database

# Fail on any signal net with two or more pins and no wire
# The ECO's first route left its new nets without a global route, and the
# detailed router then left them open without a marker.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
}
puts "Route: every net with two or more pins has a wire"
