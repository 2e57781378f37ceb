# Market-PAG metal-only ECO sign-off configuration: release 1.1 with the start flag and the scan_en hold fix

include = ["signoff/market_pag.limits.toml", "signoff/market_pag_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# vx_tuser[1] carries the start flag from this release on
[[allow]]
what = "constant_output"
names = ["vx_tdata[126]", "vx_tdata[127]"]
reason = "a voxel beat's bits [127:126] are zero"

# Metal-only change on release 1.1's final database
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO reconnects spare cells and reroutes their nets on M1 to M7; cells, fill, pins and the supply straps above M7 stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Mutants of the start flag's logic, each caught by a named case of the bench
[[fault]]
patch = "eco/faults/first_flag_skid_not_loaded.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "eco/faults/first_flag_no_readback_term.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "eco/faults/first_flag_stall_takes_pending.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "eco/faults/first_flag_no_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "eco/faults/first_flag_hold_broken.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "eco/faults/first_flag_no_packet_term.patch"
fails = "bench:run/test=reset"
