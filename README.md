# Market-PAG

Market-PAG is the lidar point aggregator of an automotive SoC. It moves each
point of a stream of firing columns into the current frame by a pose
interpolated for its column, keys it by voxel, collects 256 points into a
tile, sorts the tile by key with a bitonic row sorter and a two-run stream
merger over eight SRAM banks, and collapses equal keys into one voxel record.
It is one flat hard macro, `market_pag`, in ASAP7 at 1.0 GHz, with nine SRAM
macros (one 64x64 pose table and eight 128x64 tile banks). A 288-bit
camera-to-NPU bus crosses it through exactly two flip-flop stages.

![Placed layout: pose table in the north-west corner, the west bank column (MY) and the east bank column (R0) facing the network corridor, M9 supply mesh](doc/layout_placed.png)

Placed layout from run 03: the pose table in the north-west corner, the two bank columns facing the network corridor, and the M8 and M9 supply mesh. The picture is made by `scripts/layout_picture.py` from the placed database's DEF.

## Status

The testbench and sign-off figures below come from commit 06e3fef
(`signoff run --only lock,design,bench,mutants`, all PASS). The placement
figures come from run 03 in `runs/`, which placed the work tree while the
network edits of commit 563649b were in progress, and have not yet been
repeated at a commit. Nothing has been routed, so timing is at placement,
with estimated parasitics and an ideal clock.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | placed setup WNS -267 ps, -6.5 ps after `make repair` | run 03 |
| sustained rate at W = 8 | 1.0 point per cycle | 1.0000 (`bench_points_per_cycle` 1) | `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | `+test=workload` |
| testbench | every run passes | 12 of 12 at W = 8 and at W = 4 | `make ci`, `make test-w4` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | passed (before the merger rework) | sign-off coverage |
| cells | about 50,000 placed, 100,000 at most | 74,026 after synthesis (a443bfe); 72,817 placed in run 03 | runs 03, 04 |
| SLVT share | at most 25% of cells | 596 cells, 0.8% | run 03 |
| outline aspect | 1:1 to 1.3:1 | 1.19 (die 186.9 x 156.9 um) | run 03 |
| starting utilization | 46% | 46.0% from synthesis, 51.2% placed | run 03 |
| scan | full scan, 16 chains | every flip-flop on one of 16 chains | run 03 |
| uncertainty, port budgets, derates | as specified | `signoff run --early` on the placed database: PASS | run 03 |
| routing, IR drop, DRC, LVS, hold, clock tree | as specified | not run yet | |

Closed: the specification, interface specification and review table; the
reference model; the full-size RTL of every unit at W = 8 (W = 4 builds and
passes the testbench); the self-checking testbench with its twelve runs; the
constraints for both modes; the flow through placement with scan swap and
stitching; CI.

Open:
- Clock tree, routing, GDS and a whole sign-off run have not been made.
- Cells are about 48% over the planned 50,000, mostly in the network
  (45,930 cells, 9,512 flip-flops, against 24,500 planned); see runs/.
- At W = 4 the rate is 0.52 points per cycle, under the 0.571 that the
  requirements give for W = 4; this build is at W = 8, where the rate is met.
- One mutant survivor (compare of a refill word in lane 5) has no test yet.
- Coverage was last measured before the merger rework.
- The pose interpolator's arithmetic stage is about 280 ps too deep for the
  period before repair; setup repair (`make repair`, SLVT allowed) meets it
  at placement, but it should get another pipeline stage.
- Setup repair runs as its own stage because, inside the placement session,
  `repair_timing` made no progress in fifteen minutes; the cause is not
  known. CI runs the flow through placement without it.

The design is not signed off: only a whole `signoff run` that ends in
SIGNOFF PASS signs it off, and none has been made yet.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command of this
workplace, which judges every check), Yosys with `read_slang`, OpenROAD,
Verilator 5, GNU make, Python 3 and Tcl. The ASAP7 platform is read where
OpenROAD-flow-scripts installs it (`FLOW_HOME`, by default
`/opt/orfs/flow`); no kit file is copied into the repository.

## Test command

    make ci

This is what CI runs: `signoff run signoff/market_pag.toml --only
lock,design,bench,mutants`, the flow from synthesis through placement
(`make ci-flow`, with the floorplan and scan checks of
`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
database. `make repair` adds the setup repair stage. `tb/run.sh w4` runs the testbench at W = 4.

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
