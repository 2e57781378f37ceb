# Market-PAG sign-off settings shared by release 1.1 and the 1.2 ECO

patience = 4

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

# ports that the interface specification leaves unused (Point stream beats, Voxel stream beats)
[[allow]]
what = "unread_input"
names = ["pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[60]", "pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "bits [63:56] of each point record are ignored; record 1's top byte [127:120] is also configuration data, so only record 0's is unread"

[[allow]]
what = "unread_input"
names = ["pt_tkeep[1]", "pt_tkeep[2]", "pt_tkeep[3]", "pt_tkeep[4]", "pt_tkeep[5]", "pt_tkeep[6]", "pt_tkeep[7]", "pt_tkeep[9]", "pt_tkeep[10]", "pt_tkeep[11]", "pt_tkeep[12]", "pt_tkeep[13]", "pt_tkeep[14]", "pt_tkeep[15]"]
reason = "record r is present when pt_tkeep[8r] is 1, and the other enable bits are ignored"

[[allow]]
what = "unread_input"
names = ["pt_tlast"]
reason = "end of packet is not used by the block; the column header delimits columns"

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

# coverage exclusions for code that no legal input reaches

[[coverage.exclude]]
module = "market_pag_pose_table"
text = ["if (!rst && rd_en && wr_en)"]
reason = "The table is never read and written in one cycle. A pose-table write waits until no header is held or was handed over in the last cycle, which covers the interpolator's four reads, and a host read holds the point stream until its word is captured."

[[coverage.exclude]]
module = "market_pag_fill"
text = ["end else if (lw_close) begin"]
reason = "The lane passes on only entries that carry a point or a close, so every lane beat that the fill takes has lw_word_valid or lw_close set and the implicit else is never taken."
