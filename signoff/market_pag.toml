# Market-PAG sign-off configuration

include = ["signoff/market_pag.limits.toml", "signoff/market_pag_common.toml"]
design = "design.json"

# The final database by default; -D layout=NAME judges another stage's
[vars]
layout = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

[[allow]]
what = "constant_output"
names = ["vx_tdata[126]", "vx_tdata[127]", "vx_tuser[1]"]
reason = "a voxel beat's bits [127:126] are zero, and the block sends beat types 0 and 1 only"

