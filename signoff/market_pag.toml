# Market-PAG sign-off configuration

include = "signoff/market_pag.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the flow after placement"

# reset from the SoC's reset register beside the block (specification, Port budgets)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

# scan ports in functional mode, timed as in shift (specification, Port budgets)
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

# every port in scan shift, 20% of the 10 ns period (specification, Port budgets)
[[timing.port]]
name = ["pt_tdata*", "pt_tkeep*", "pt_tuser*", "pt_tlast", "pt_tvalid", "vx_tready", "cam_npu_in*", "rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["pt_tready", "vx_tdata*", "vx_tuser*", "vx_tlast", "vx_tvalid", "cam_npu_out*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10
