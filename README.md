# Market-PAG

Market-PAG is the lidar point aggregator of an automotive SoC. It moves each
point of a stream of firing columns into the current frame by a pose
interpolated for its column, keys it by voxel, collects 256 points into a
tile, sorts the tile by key with a bitonic row sorter and a two-run stream
merger over eight SRAM banks, and collapses equal keys into one voxel record.
It is one flat hard macro, `market_pag`, in ASAP7 at 1.0 GHz, with nine SRAM
macros (one 64x64 pose table and eight 128x64 tile banks). A 288-bit
camera-to-NPU bus crosses it through exactly two flip-flop stages.

![Routed layout: M4 (green), M6 (red) and M7 (blue) over the whole die, with the pose table in the north-west corner and the two bank columns facing the network corridor](doc/layout_routed.png)

Routed layout of run 08, drawn by `scripts/gds_picture.py`
from the streamed GDS: M4 green, M6 red, M7 blue. The placed layout of run 03
is in `doc/layout_placed.png`.

## Status

The design is not signed off. A whole `signoff run` (both modes, every
group) has been made on the routed database of run 08, built by `make
signoff`'s stages at commit 02d0b4d (run 07's stages, unchanged since
commit a0f38c9, then the ECO stage), and ends in SIGNOFF OPEN: 24 checks
pass and four are open, each listed in `signoff/pending` with its figure.
The figures below come from that run unless the row names another; run 07
is the same layout before the ECO.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup -19.9 ps at SS (31 endpoints); hold -10.9 ps at FF (13 endpoints) | sign-off slack, open |
| sustained rate at W = 8 | 1.0 point per cycle | 1.0000 | `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | `+test=workload` |
| testbench | every run passes | 12 of 12 on RTL; on the synthesized and the final netlist from four starts each | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | sign-off coverage |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass (53 of 52,236 rtl points rest on random cycles) | sign-off equiv, rtl |
| cells | about 50,000 placed, 100,000 at most | 76,232 after synthesis; 90,412 placed (about 10,100 of them hold buffers) | sign-off size, placement |
| SLVT share | at most 25% of cells | 0.6% | `make check-slvt` |
| outline aspect | 1:1 to 1.3:1 | 1.194 (die 190.1 x 159.3 um) | sign-off goals, `make check-outline` |
| starting utilization | 46% | 46.0% from synthesis; 58.1% routed | `make check-utilization`, sign-off placement |
| clock insertion | about 300 ps | 356 ps mean at SS; 499 ps latest, at the SRAMs' clock buffers | sign-off clocks, `make check-clock-tree`, open |
| port-register skew | within 30 ps of the mean | sign-off's rule passes; own spread 49.8 ps (SS), 40.5 ps (FF) | sign-off clocks, `make check-clock-tree`, open |
| clock slew | 60 ps at TT | 90.4 ps on 36 pins | sign-off clocks, open |
| slew, capacitance, fanout | Liberty's and the SDC's | 1 pin over the slew limit (0.346 ns); every port buffered | sign-off electrical, open |
| IR drop | at most 2% | 2.22% (VDD), 2.01% (VSS) at the pose table | sign-off ir, open |
| routing, DRC, LVS | no marker, no open or short | pass (0 router markers; DRC only in the stock classes) | sign-off routing, drc, lvs |
| scan | full scan, 16 chains | every flip-flop on one of 16 chains; shift through all 16 passes | `make check-scan-shift` |
| reset | no control output unknown after reset | pass | `make check-reset-outputs` |
| power | reported | 110 mW on the workload, about 71 mW of it the SRAMs' estimate | sign-off power |

Figures that rest on the SRAMs' typical-only views (paths through them,
their power and the IR drop) are estimates.

RTL freeze is declared from commit 22afc8d, after run 07:
the one RTL change that the whole run's checks called for has landed, and
the misses left are answered in the flow and the power grid. The die is
190.134 x 159.300 um (core 185.814 x 154.980 um), from the 46% starting
utilization. From here an RTL change needs a reason from a report, a review
or a failing test, and coverage runs in CI.

Closed: the specification, interface specification and review table; the
reference model; the full-size RTL at W = 8 (W = 4 builds and passes the
testbench); the testbench; constraints for both modes; the flow from
synthesis through placement, clock tree, global and detailed routing, fill,
extraction and GDS; the project's own checks (`make checks`); CI.

Open (each in `signoff/pending` where sign-off judges it):
- Setup and hold misses of a few tens of endpoints, one slew miss on the
  pass-through (finding R9) and clock slew on long register leaves. The ECO
  stage (`flow/eco.tcl`, run 08) buffered the scan outputs and cut the
  other misses except setup, which it made worse by rerouting every net
  after repairing on the old wires.
- IR drop at the pose table, which needs a denser supply mesh there.
- Clock insertion over the 300 ps aim. The tree builder makes separate trees
  for the 160 clock gates and for the registers, which part at the port, so
  hold repair takes about 10,000 hold buffers (run 06).
- Cells are well over the planned 50,000, mostly in the network and in hold
  buffers.
- At W = 4 the rate is 0.52 points per cycle, under the 0.571 that the
  requirements give for W = 4; this build is at W = 8, where the rate is met.
- One mutant survives: bit 0 of lane 3's compare, argued redundant (sort
  and pad words have bits [2:0] at 0) but not proved.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command of this
workplace, which judges every check), Yosys with `read_slang`, OpenROAD,
Verilator 5, GNU make, Python 3 and Tcl. The ASAP7 platform is read where
OpenROAD-flow-scripts installs it (`FLOW_HOME`, by default
`/opt/orfs/flow`); no kit file is copied into the repository.

## Test command

    make ci

This is what CI runs: `signoff run signoff/market_pag.toml --only
lock,design,bench,mutants,coverage`, the flow from synthesis through placement
(`make ci-flow`, with the floorplan and scan checks of
`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
database. `tb/run.sh w4` runs the testbench at W = 4.

`make signoff` rebuilds every stage from a clean checkout (synthesis,
floorplan, power grid, placement, setup repair, clock tree, global route,
detailed route and fill, final extraction, GDS), runs the project's own
checks (`make checks`: scan shift, four-state reset, SLVT share,
utilization, clock insertion and skew, outline aspect) and then the whole
`signoff run`. It takes about two hours on eight threads and fails while
any check fails. `make check-fail-demos` shows each own check failing on a
deliberate bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `market_pag.sv` is the top |
| `sram/` | behavioural models of the two SRAM macros, with the pins of their LEF |
| `sim/` | behavioural model of the clock-gate cell, for local simulation |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit testbenches and the model's self-test |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration; `market_pag.limits.toml` is locked |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |
