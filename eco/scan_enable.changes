# Hold margin on scan_en's tree: two spare buffers ahead of its port buffer
#
# cell  pin  net  RTL signal that the net carries
# A net named eco_* is new. The lines follow the start flag's list.
#
# In shift mode scan_en reaches the select pins of the stream-in skid
# buffer's flip-flops beside its pin through the port buffer alone, about
# 25 ps after the clock edge at the mean clock arrival, while their clocks
# arrive later than the mean; hold at FF misses there (the specification's
# Start flag ECO section, Scan enable hold). Two spare buffers between the
# pin and the port buffer delay the whole tree, whose setup slack in shift
# mode is over 3 ns.

# Group 56, north-east of the pin: the new port buffer
spare_56_buffer          A   scan_en          scan_en
spare_56_buffer          Y   eco_scan_en_1    scan_en

# Group 45, south-east of the pin: the second delay
spare_45_buffer          A   eco_scan_en_1    scan_en
spare_45_buffer          Y   eco_scan_en_2    scan_en

# The released port buffer, now behind both
scan_enable_buffer12557  A   eco_scan_en_2    scan_en
