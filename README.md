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

Routed layout of run 09, drawn by `scripts/gds_picture.py`
from the streamed GDS: M4 green, M6 red, M7 blue. The placed layout of run 03
is in `doc/layout_placed.png`.

## Status

The design is not signed off. Run 09 rebuilt every stage with one `make
signoff` in a clean clone: stages through detailed routing at commit
6d41a58, the first ECO round at 3cee1ce and the second at 7a8f936 (the
clone was brought forward while it ran, before each of those stages
started). Its whole `signoff run` ends in SIGNOFF FAIL with 24 checks
passed. Slack and IR drop now pass, and their failures are only the
pending rows that no longer have a miss under them (removed since). Two
checks stay open, each in `signoff/pending` with its figure: one slew pin
and clock slew on ten pins. `record` failed because setup slack moved from
run 08's figure, and `runs/signoff.csv` was then renewed with `--record`.
The figures below come from run 09 unless the row names another.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +0.4 ps at SS; hold +2.8 ps at FF, +15.1 ps at SS | sign-off slack |
| sustained rate at W = 8 | 1.0 point per cycle | 1.0000 | `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | `+test=workload` |
| testbench | every run passes | 15 of 15 bench items; gate-level runs on the synthesized and the final netlist pass | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is shown harmless by `make formal-compare-bit0`, under two power-up assumptions | sign-off mutants, `formal/compare_bit0` |
| coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | sign-off coverage |
| equivalence | final netlist equal to synthesis and RTL | equiv and rtl pass | sign-off equiv, rtl |
| cells | about 50,000 placed, 100,000 at most | 76,232 after synthesis; 89,464 placed, about 10,000 of them hold buffers (mostly on scan paths, count of run 08) | sign-off size, placement |
| SLVT share | at most 25% of cells | 0.7% | `make check-slvt`, final stage |
| outline aspect | 1:1 to 1.3:1 | 1.194 (die 190.1 x 159.3 um) | sign-off goals, `make check-outline` |
| starting utilization | 46% | 46.0% from synthesis; 58.0% routed | `make check-utilization`, sign-off placement |
| clock insertion | about 300 ps | 359 ps mean at SS; 462 ps latest at SS, 280 ps at FF | sign-off clocks, `make check-clock-tree`, open |
| port-register skew | within 30 ps of the mean | sign-off's rule passes (35 ps, limit 50); own spread 53.6 ps (SS), 41.4 ps (FF) | sign-off clocks, `make check-clock-tree`, open |
| clock slew | 60 ps at TT | 70.9 ps on 10 pins | sign-off clocks, open |
| slew, capacitance, fanout | Liberty's and the SDC's | 1 pin over the slew limit at SS (0.325 ns, limit 0.32); every port buffered | sign-off electrical, open |
| IR drop | at most 2% | 1.31% (VDD), 1.01% (VSS) | sign-off ir |
| routing, DRC, LVS | no marker, no open or short | pass; DRC only in the stock classes | sign-off routing, drc, lvs |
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
two ECO rounds, extraction and GDS; setup and hold slack; IR drop; the
project's own checks (`make checks`); CI.

Open (each in `signoff/pending` where sign-off judges it):
- One slew pin at SS on a pass-through output buffer (finding R9). Placement
  leaves much of the second pass-through stage by the north edge, against
  the floorplan's rows along the south edge (169 of 288 flip-flops in run
  08), so some output nets cross the die.
- Clock slew on ten pins of merge-queue head registers, whose gated leaves
  spread across the corridor.
- Clock insertion and port-register spread over their aims, by the own
  check. The tree builder makes separate trees for the 160 clock gates and
  for the registers, so hold repair adds about 10,000 hold buffers, most on
  scan paths between branches.
- After the second ECO round the detailed router's own report lists 74
  markers (44 of them shorts) on rerouted nets, while sign-off's routing
  (0 shorts, 0 router violations), drc and lvs checks pass. The markers have
  not been examined one by one.
- At W = 4 the rate is 0.52 points per cycle, under the 0.571 that the
  requirements give for W = 4; this build is at W = 8, where the rate is met.
- The assertions in the bank and pose-table wrappers are not gated by
  reset, so an RTL simulation from an all-ones start stops on them at the
  first edge.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command of this
workplace, which judges every check), Yosys with `read_slang`, OpenROAD,
Verilator 5, GNU make, Python 3 and Tcl. The proof in `formal/compare_bit0`
also needs SymbiYosys (`sby`) with Yices. The ASAP7 platform is read where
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
detailed route and fill, two ECO rounds on the routed wires, final
extraction, GDS), runs the project's own checks (`make checks`: scan
shift, four-state reset, SLVT share, utilization, clock insertion and skew,
outline aspect) and then the whole `signoff run`. It takes about three
hours on four to eight threads, needs about 20 GB of memory in detailed
routing, and fails while any check fails. `make check-fail-demos` shows
each own check failing on a deliberate bad input.

`make formal-compare-bit0` runs the proof that the one surviving mutant
changes no output (`formal/compare_bit0`, about three minutes).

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
| `formal/` | formal proofs beside the testbench |
