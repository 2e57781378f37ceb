# Market-PAG

Market-PAG is the lidar point aggregator of an automotive SoC. It moves each
point of a stream of firing columns into the current frame by a pose
interpolated for its column, keys it by voxel, collects 256 points into a
tile, sorts the tile by key with a bitonic row sorter and a two-run stream
merger over eight SRAM banks, and collapses equal keys into one voxel record.
It is one flat hard macro, `market_pag`, in ASAP7 at 1.0 GHz, with nine SRAM
macros (one 64x64 pose table and eight 128x64 tile banks). A 288-bit
camera-to-NPU bus crosses it through exactly two flip-flop stages.

![Standard cells of run 16's routed database coloured by top-level unit, with the nine SRAM macros outlined and named and the pass-through rows along the north and south edges](doc/layout_units.png)

Routed layout of run 16 (commit d456035), drawn by
`scripts/unit_picture.tcl` and `scripts/unit_picture.py` (`make picture`)
from the final database:
standard cells coloured by top-level unit, the flow's own cells in greys,
the SRAM macros outlined. The pass-through flip-flops form the rows along
the north and south edges.

## Status

Release 1.3 is signed off. It is release 1.1's layout with two metal-only
changes on its final database, each a change list in `eco/` that connects
spare cells and routes only their nets again:

- the start flag of release 1.2 (`eco/start_flag.changes`, the
  specification's Start flag ECO section): `vx_tuser[1]`, a constant 0 in
  release 1.1, flags the first beat of each tile's packet (the interface
  specification's Voxel stream beats);
- hold on `scan_en` in scan shift (`eco/scan_enable.changes`, the
  specification's Scan enable hold section): the spare buffers of groups
  56 and 45 are connected between the `scan_en` pin and its port buffer.

The RTL, model and testbench change of the start flag is a patch in `eco/`,
applied to a copy in the build folder, so release 1.1's sources and flow
are unchanged. Run 20 is the release run of 1.3: one `make signoff` in a
clean clone of commit 1625d2f, untouched while it ran. It rebuilt release
1.1, whose final DEF and netlist are byte-equal to runs 16 and 18's,
then built the ECO, and `signoff run signoff/market_pag_eco.toml` ends in
SIGNOFF PASS with 31 checks passed, among them the frozen table
against release 1.1's database, the six planted faults in the flag's logic
and the goals of no cell added, removed, moved or resized. Release 1.3 is
commit 1625d2f, the commit of its release run; its record
(`runs/20_release.rst`, `doc/release_notes.rst`) came later. The
repository carries no tags.

Shift mode times `scan_en` at its budget of 0 to 2000 ps (the
specification's Port budgets). Releases 1.1 and 1.2 were signed off under
constraints that held it at 1 in shift mode, and they miss hold on it:
release 1.1 by 7.0 ps at FF and 1.9 ps at TT, release 1.2 by 6.5 ps at FF
and 3.4 ps at TT, at select pins of flip-flops beside the `scan_en` pin.
So release 1.1's configuration (`signoff/market_pag.toml`) on run 20's
layout ends in SIGNOFF OPEN: 28 checks passed, and slack open on the two
rows of `signoff/pending`. On releases 1.1 and 1.2 the tester must not
change `scan_en` earlier than 10 ps after the clock edge (integration
notes, Scan).

Run 20's figures, printed by `scripts/eco_table.py` from its two sign-off
reports, the ECO's final-stage log and its mask change report. The new
paths' slack is the ECO final stage's own timing, with the same derates.

| Figure | 1.1, run 20 | 1.3, run 20 |
|---|---|---|
| Setup slack, func, SS | +25.3 ps | +25.3 ps |
| Hold slack, func, FF | +8.4 ps | +8.9 ps |
| Setup slack, shift, SS | +3455.5 ps | +3355.4 ps |
| Hold slack, shift, FF | -7.0 ps | +8.9 ps |
| vx_tready to the port flag, setup at SS | - | +210.8 ps |
| port flag to vx_tuser[1], setup at SS | - | +255.1 ps |
| vx_tready to the port flag, hold at FF | - | +18.6 ps |
| port flag to vx_tuser[1], hold at FF | - | +56.4 ps |
| Cells added | - | 0 |
| Cells removed | - | 0 |
| Cells moved | - | 0 |
| Cells resized | - | 0 |
| Nets rerouted | - | 49 |
| Spares used | 0 | 23: 6 ao22 (66, 77, 88, 98, 108, 109), 3 buffer (45, 56, 98), 2 flop (77, 98), 7 inverter (77, 77, 88, 88, 98, 108, 109), 3 nand2 (77, 88, 98), 2 nor2 (77, 88) |
| Changed GDS layers | - | M2 (+326 -246), M3 (+404 -267), M4 (+86 -43), M5 (+28 -6), M6 (+10 -3), VIA_VIA12 cells on M1 M2 V1 (+111 -86), VIA_VIA23 cells on M2 V2 M3 (+478 -305), VIA_VIA34 cells on M3 V3 M4 (+112 -61), VIA_VIA45 cells on M4 V4 M5 (+26 -7), VIA_VIA56 cells on M5 V5 M6 (+19 -5) |
| GDS instances (vias) added, removed, moved | - | 746, 464, 0 |
| Power | 113.7 mW | 113.7 mW |
| Clock power | 15.3 mW | 15.3 mW |
| Wire length | 610,109 um | 610,689 um |
| Placed cells | 81,464 | 81,464 |

The ECO's own checks pass as for 1.1: scan shift through 16,701
flip-flops, following `scan_en` through both new buffers; the four-state
reset check with `vx_tuser[1]` known after reset; the spare check against
both change lists, with 23 spares used and 102 of 110 groups wholly
unused. The clock check reads run 16's figures, its path skew at SS
failing as listed below. On paths from `scan_en` in shift mode, release
1.3's worst hold is +36.4 ps at FF and its worst setup +3,355.4 ps at SS
(`runs/20_release.rst`, which gives every corner for releases 1.1, 1.2
and 1.3). The ECO's Liberty views have a clock-to-output arc on
`vx_tuser[1]` (389.7 ps at the smallest load at SS).

Release 1.1 was signed off by run 16, under constraints that held
`scan_en` at 1 in shift mode. Run 16 rebuilt every stage with one `make
signoff` in a clean clone of commit d456035, untouched while it ran, and
its whole `signoff run` ends in SIGNOFF PASS with 29 checks passed
(frozen, antenna, rebuilt, levels and faults have nothing to judge).
The release is commit 770f5e6, which adds run 16's record
(`doc/release_notes.rst`); the repository carries no tags. The figures
below are run 16's (commit d456035), and its record is
`runs/16_release.rst`. Release 1.0 (commit 1964c09, run 13) is the one
before.

Release 1.1 is a base-layer re-spin of 1.0 with the RTL and the outline
unchanged: a clock tree rebuilt on leaf drivers, 110 groups of spare cells
for metal-only changes, and a first ECO round that takes the routed wires
off before its repairs (the specification's Clock tree and Spare cells
sections). Run 16's figures against run 13, printed by
`scripts/release_table.py`:

| Figure | Aim | run 13 | met | run 16 | met |
|---|---|---|---|---|---|
| Latest insertion, SS | at most 300 ps | 443.4 ps | no | 273.4 ps | yes |
| Latest insertion, FF | at most 300 ps | 262.2 ps | yes | 192.9 ps | yes |
| Port-register spread, SS | at most 30 ps | 58.7 ps | no | 28.5 ps | yes |
| Port-register spread, FF | at most 30 ps | 52.2 ps | no | 23.6 ps | yes |
| Worst skew on the 20 worst paths, SS | at most 25 ps | 74.9 ps | no | 35.9 ps | no |
| Worst skew on the 20 worst paths, FF | at most 25 ps | 50.2 ps | no | 23.1 ps | yes |
| Setup slack, functional, SS | at least +20 ps | +5.8 ps | no | +25.3 ps | yes |
| Setup slack, shift, SS | at least +20 ps | +7561.8 ps | yes | +7568.4 ps | yes |
| Hold slack, functional, FF | at least +6 ps | +2.6 ps | no | +8.4 ps | yes |
| Hold slack, shift, FF | at least +6 ps | +2.6 ps | no | +8.4 ps | yes |
| Clock power | - | 17.4 mW | - | 15.3 mW | - |
| Total power | - | 115.6 mW | - | 113.7 mW | - |
| Placed cells | - | 83,315 | - | 81,464 | - |
| Spare cells | - | 0 | - | 880 | - |
| Hold buffers | - | 1,566 | - | 1,132 | - |
| Clock tree cells | - | 3,683 | - | 1,609 | - |

Every own check passes in run 16 except one figure of the clock tree's:
the skew on the twenty worst setup paths at SS, 35.9 ps against
25 ps, 15 of the 20 paths over (run 13: 74.9 ps). It stays listed in
`signoff/pending` with what limits it: on pairs whose clocks part near the
root, the 5% derate and the clock pins' Liberty capacitance ranges on the
unshared tree give about 30 ps at SS with no nominal skew. Five trials of
leaf gates, balance and clustering at the clock tree stage on run 16's
repair-stage database got no lower than 31.8 ps on estimated wires,
against 33.8 ps for the tree as built at that stage (`runs/16_release.rst`,
Tree-stage trials on the path skew).

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +25.3 ps at SS (+182.6 ps at TT, +234.6 ps at FF); hold +8.4 ps at FF (+18.3 ps at TT, +30.7 ps at SS), run 16; with `scan_en` timed in shift mode, release 1.3 meets hold (+8.9 ps at FF; +36.4 ps on `scan_en`) and releases 1.1 and 1.2 miss it on `scan_en` (-7.0 and -6.5 ps at FF, listed), run 20 | sign-off slack |
| sustained rate at W = 8 | 1.0 point per cycle | 1.0000 | `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | `+test=workload` |
| testbench | every run passes | 15 of 15 bench items; gate-level runs on the synthesized and the final netlist pass from four starts each, the all-ones start among them | sign-off bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is shown harmless by `make formal-compare-bit0`, under two power-up assumptions | sign-off mutants, `formal/compare_bit0` |
| coverage | 90% of lines and branches | 100% and 100%, two exclusions with reasons | sign-off coverage |
| equivalence | final netlist equal to synthesis and RTL | equiv passes in full; rtl passes with 53 of 52,218 compare points resting on 64 random runs of 20,000 cycles | sign-off equiv, rtl |
| cells | about 50,000 placed, 100,000 at most | 76,232 after synthesis; 81,464 placed: 57,138 logic, 16,699 scan flip-flops, 49 scan gates and buffers, 1,609 clock tree cells (1,045 clock gates), 1,132 hold buffers, 3,957 repair and port buffers, 880 spare cells | sign-off size, placement; `make count-cells` |
| spare cells | groups about 20 um apart, about 1% of cells | 110 complete groups of 8 (880 cells, 1.08%), nearest neighbour at most 15.66 um | `make check-spares` |
| SLVT share | at most 25% of cells | 3.1% | `make check-slvt`, final stage |
| outline | 190.134 x 159.300 um, aspect 1:1 to 1.3:1 | 30,288 um2, aspect 1.194 | sign-off goals, `make check-outline` |
| starting utilization | 46% | 46.0% from synthesis; 55.6% routed | `make check-utilization`, sign-off placement |
| clock insertion | about 300 ps | 234.0 ps mean at SS; 273.4 ps latest at SS, 192.9 ps at FF | sign-off clocks, `make check-clock-tree` |
| port-register skew | within 30 ps of the mean | sign-off's rule passes: 13.4 ps at SS, 11.3 ps at TT, 11.1 ps at FF (limit 50); own spread 28.5 ps (SS), 23.6 ps (FF) | sign-off clocks; `make check-clock-tree` |
| skew on the twenty worst paths | at most 25 ps (release 1.1 aim) | 35.9 ps at SS, 15 of 20 over; 23.1 ps at FF | `make check-clock-tree`, open |
| clock slew | 60 ps at TT | no pin over 60 ps (worst 48.5 ps) | sign-off clocks |
| slew, capacitance, fanout | Liberty's and the SDC's | pass (worst slew 0.266 ns at SS against 0.32); every port buffered | sign-off electrical |
| pass-through rows | first stage along the north edge, second along the south | every flip-flop in its three rows, within 10 um of its pin, in bit order | `make check-floorplan` |
| IR drop | at most 2% | 1.55% (10.83 mV) on VDD, 1.01% on VSS | sign-off ir |
| routing, DRC, LVS | no marker, no open or short | pass; the router's own reports end with no marker in every routing stage; DRC only in the stock classes | sign-off routing, drc, lvs; `check_route_markers` |
| scan | full scan, 16 chains | every flip-flop on one of 16 chains of 1,043 or 1,044; shift through all 16 passes | `make check-scan-shift` |
| reset | no control output unknown after reset | pass | `make check-reset-outputs` |
| power | reported | 113.7 mW on the workload, 70.7 mW of it the SRAMs' estimate | sign-off power |

Figures that rest on the SRAMs' typical-only views (paths through them,
their power and the IR drop) are estimates.

RTL freeze is declared from commit 22afc8d, after run 07. Since then the
only RTL change gates the bank and pose-table wrappers' assertions by their
unit's reset (reason: the all-ones start stopped on them at the first edge);
it changes no synthesized logic. The die is frozen in `flow/settings.tcl` at
190.134 x 159.300 um (core 185.814 x 154.980 um), the outline that the 46%
starting utilization gave at freeze.

Closed: the specification, interface specification and review table; the
reference model; the full-size RTL at W = 8 (W = 4 builds and passes the
testbench); the testbench; constraints for both modes; the flow from
synthesis through placement, clock tree, spare cells, global and detailed
routing, fill, two ECO rounds, extraction and GDS; sign-off of run 16 in
both modes; router markers; the project's own checks except one figure of
the clock tree's; CI; the network path report (`make network-report`,
`doc/network_report.rst`); the hand-off views (`make views`, with their own
check `make check-views`); the integration notes (`doc/integration.rst`);
releases 1.0 and 1.1. In release 1.1 the clock insertion, the port-register
spread and the setup and hold margins are met, and the first ECO round
takes the routed wires off before its repairs, so its hold repair judges
every net on the same estimate (run 13 had -53.9 ps of setup after that
round's reroute; in run 16 it reads +23.1 ps of setup and +2.2 ps of hold after it).
The metal-only ECO of release 1.3 is closed by run 20: the start flag's
patches, both change lists and the layout stage, the ECO's sign-off
configuration with the frozen table, planted faults and goals, its own
checks, views and network report. Shift mode times `scan_en` at its
budget, and release 1.3 meets it.

Open:
- Hold on `scan_en` in shift mode on the layouts of releases 1.1 and 1.2,
  whose masks are fixed (figures and the tester's rule under Status above).
  Release 1.1's configuration lists it in `signoff/pending` and ends in
  SIGNOFF OPEN. Release 1.3 meets it.
- Skew on the twenty worst setup paths at SS, by the own clock check:
  35.9 ps in run 16 against 25 (74.9 ps in run 13), 15 of the 20 paths
  over. It is listed in `signoff/pending`. At FF it reads 23.1 ps.
- At W = 4 the rate is 0.45 to 0.52 points per cycle, depending on the
  order of keys within a tile, under the 0.571 that the requirements give
  for W = 4; this build is at W = 8, where the rate is met.

CI took about an hour before commit f05942b, 44 minutes of it in placement.
It now places quickly in a folder of its own and runs the function checks
beside the flow: a clean clone of commit e6d767d, with the ECO's design,
bench and planted faults after release 1.1's function checks, passed
`.ci/run` in 440 s with an empty HOME, within the 20 minutes that the
requirements aim at. The release
flow's placement is unchanged: a full placement with the new script on run
15's power grid database came out byte-equal to run 13's placement.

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
lock,design,bench,mutants,coverage`, then `signoff run
signoff/market_pag_eco.toml --only lock,design,bench,faults` on the ECO's
patched copy, whose six planted faults in the start flag's logic must each
fail a named run of the patched testbench, the flow from synthesis through placement
(`make ci-flow`, with the floorplan and scan checks of
`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
database. CI places in `build/ci` with `PLACE_PASSES=quick`, which leaves
out global placement's timing- and routability-driven passes, so its
placement is legal and fully checked but its slack is not the flow's.
`tb/run.sh w4` runs the testbench at W = 4.

`make signoff` rebuilds every stage from a clean checkout (synthesis,
floorplan, power grid, placement, setup repair, clock tree, global route,
detailed route and fill, two ECO rounds on the routed wires, final
extraction, GDS), then runs the project's own checks (`make checks`: scan
shift, four-state reset, SLVT share, utilization, clock insertion and skew,
outline aspect, spare cells) beside the whole `signoff run`, whose output
comes first. It then builds the metal-only ECO of release 1.3 (`make
eco-build`: the patched RTL synthesised, the spare cells of both change
lists connected and their nets routed, the final database and GDS in
`build/eco`) and runs the ECO's own checks (`make eco-checks`, the same
checks on the ECO's database with its change lists, the reset check on the patched RTL and the mask change report) beside
`signoff run signoff/market_pag_eco.toml`. `signoff/market_pag.toml` judges
release 1.1's design in `build/flow`; `signoff/market_pag_eco.toml` judges
the ECO's in `build/eco`, with a frozen table against release 1.1's final
database and goals of no cell added, removed, moved or resized. Release
1.1's part took about three and a half hours in run 20 on four to eight
threads (2 hours 54 minutes to GDS, 32 minutes of sign-off) and needs
about 20 GB of memory in detailed routing. The ECO's build took about 30
minutes in run 20 and runs beside the first sign-off run, and its own
sign-off run took 29 minutes. The whole target took 3 hours 55 minutes in
run 20. The target fails
while any check fails. `make check-fail-demos` shows each own check failing
on a deliberate bad input, and `make eco-fail-demos` does the same for the
checks that read the ECO: a change list with one wrong pin, a scan
multiplexer whose select is off `scan_en`, and a start flag without reset.

`make formal-compare-bit0` runs the proof that the one surviving mutant
changes no output (`formal/compare_bit0`, about three minutes).

After a routed build, `make network-report` reports the twenty worst
network paths with their wire and cell delay, `make views` writes the
hand-off views (GDS, LEF abstract, Liberty for each corner, netlists, SPEF
and SDC) into the build folder, `make check-views` compares them, `make
network-excerpt NETWORK_RUN="run N (commit C)"` writes
`doc/network_paths_excerpt.txt` from the report, and `make picture` draws
`doc/layout_units.png`. `make eco-views` and `make eco-network-report` do
the same on the ECO's database, and `scripts/eco_table.py` prints the
ECO's figures against release 1.1's.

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
| `signoff/` | sign-off configuration of release 1.1 and of its metal-only ECO; `market_pag.limits.toml` is locked |
| `eco/` | metal-only ECO of releases 1.2 and 1.3: RTL and testbench patches, change lists, planted faults, layout scripts |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |
| `formal/` | formal proofs beside the testbench |
