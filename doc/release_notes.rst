Release notes
=============

Market-PAG 1.3
--------------

Release 1.3 is release 1.2 with hold met on ``scan_en`` in scan shift, by
one more metal-only change on release 1.1's final database: the spare
buffers of groups 56 and 45 are connected between the ``scan_en`` pin and
its released port buffer (``eco/scan_enable.changes``, applied after the
start flag's list; the specification's Scan enable hold section). Release
1.3 is commit 1625d2f, the commit of its release run; run 20's record came
in later commits. Run 20 is one ``make signoff`` in a clean clone of
commit 1625d2f, untouched while it ran: it rebuilt release 1.1, whose
final DEF and netlist are byte-equal to run 18's, then built the ECO. The
repository carries no tags.

What changes from 1.2:

* Shift mode times ``scan_en`` at its budget, 0 to 2000 ps with a
  ``BUFx2`` driver (the specification's Port budgets). Releases 1.1 and
  1.2 were signed off with ``scan_en`` held at 1 in shift mode, so no path
  from it was timed.
* Two more spare buffers (groups 56 and 45) are used, 23 spares in all,
  and 49 nets are routed again on M2 to M6 against release 1.1 (the
  integration notes' Releases 1.2 and 1.3 section gives the changed
  masks). No cell is added, removed, moved or resized, and V6 and above
  and every base layer are unchanged.
* The RTL, model, testbench and start flag patches are those of 1.2.

Run 20's ECO sign-off (``signoff/market_pag_eco.toml``) ends in SIGNOFF
PASS with 31 checks passed, among them the frozen table against release
1.1's final database, the six planted faults in the start flag's logic,
the goals of no cell added, removed, moved or resized, and its record.
Setup is +25.3 ps at SS in functional mode and +3,355.4 ps in shift
mode, on a ``scan_en`` path; hold is +8.9 ps at FF in both modes, and
+36.4 ps on ``scan_en`` at FF. The start flag's paths read as in 1.2, and
power on the workload is 113.7 mW. The own checks pass as for 1.2, the scan tracer following
``scan_en`` through both new buffers, with the skew on the twenty worst
setup paths at SS failing at 35.9 ps as in run 16. The views (``make
eco-views``, run on a copy of run 20's build folder) pass their own check.
Their LEF equals 1.2's (run 18), their netlist differs by the two buffers'
connections, and no entry of their Liberty tables moves by more than
1.2 ps from 1.2's; the shift-mode constraints no longer hold
``scan_en``. The details are in ``runs/20_release.rst``.

Release 1.1's configuration (``signoff/market_pag.toml``) on run 20's
rebuilt layout ends in SIGNOFF OPEN: 28 checks passed, and slack open on
hold in shift mode, 7.0 ps at FF and 1.9 ps at TT on ``scan_en``, the two
rows of ``signoff/pending``. Release 1.2's layout (run 18's ECO database)
misses the same hold by 6.5 ps at FF and 3.4 ps at TT by sign-off's timing
checks at commit 1625d2f. On releases 1.1 and 1.2 the tester must not
change ``scan_en`` earlier than 10 ps after the clock edge at the mean
clock arrival (the integration notes' Scan section).

What stays open: the path skew at SS, the ``W = 4`` rate and the SRAM
estimates, as for 1.1.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` and then ``make eco-views`` in a clean checkout of
commit 1625d2f, with the tools that the README lists. Run 20 on this
machine gave release 1.1's layout of runs 16 and 18 again, and the ECO's
final DEF and netlist of run 19, the preview, byte for byte.

Market-PAG 1.2
--------------

Release 1.2 drives ``vx_tuser[1]`` as the first-beat flag of each tile's
packet (the interface specification's Voxel stream beats), by a metal-only
ECO on release 1.1's final database. Release 1.2 is commit d6d58dd, the
commit of its release run; run 18's record came in later commits, which
also change the constraints and the ECO (Market-PAG 1.3 above). Run 18 is
one ``make signoff`` in a clean clone of commit d6d58dd, untouched while it
ran: it rebuilt release 1.1, whose final DEF and netlist are byte-equal to
run 16's, then built the ECO, and both sign-off runs end in SIGNOFF PASS.
The repository carries no tags.

What changes from 1.1:

* 21 spare cells in groups 66, 77, 88, 98, 108 and 109 are connected by the
  change list ``eco/start_flag.changes``, which names each pin, its net and
  the RTL signal that the net carries (the specification's Start flag ECO
  section). The two new flip-flops keep full scan, on chains 11 and 14.
* The released constant driver of ``vx_tuser[1]`` keeps its place with its
  output open, and the new port flip-flop drives the pin through its group's
  buffer.
* Only the 40 touched nets are routed again, on M2 to M6, with new vias on
  V1 to V5 (the integration notes' Release 1.2 section gives the changed
  masks). No cell is added, removed, moved or resized, and V6 and above and
  every base layer are unchanged.
* ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and the flow scripts of 1.1
  are unchanged at commit d6d58dd. The RTL, model and testbench change is a
  patch in ``eco/`` that ``make eco-sources`` applies to a copy in
  ``build/eco/src``.

Run 18's ECO sign-off (``signoff/market_pag_eco.toml``) ends in SIGNOFF
PASS with 31 checks passed, among them the frozen table against release
1.1's final database (base layers, pins, pin order, outline, ports, and the
layers V7, M8, V8 and M9), equivalence with the patched RTL resynthesised,
the patched testbench, whose new phases check the flag after reset, on a
one-voxel packet, after readback beats, held in the port and skid entries
and after a reset inside a packet, six planted faults in the flag's logic,
each caught by its run, and its record. Setup is +25.3 ps at SS and hold
+8.9 ps at FF in both modes. From ``vx_tready`` to the flag's register
setup is +210.8 ps at SS and hold +18.6 ps at FF, and from that register
to the pin +255.1 and +56.4 ps, by the ECO's final stage on its extracted
wires. Power on the workload is 113.7 mW, as for 1.1. The own checks pass
as for 1.1, with the skew on the twenty worst setup paths at SS failing at
35.9 ps as in run 16. The ECO's views (``make eco-views``) pass their own
check, and their Liberty gains a clock-to-output arc on ``vx_tuser[1]``,
389.7 ps at the smallest load at SS. The details are in
``runs/18_release.rst``.

What stays open:

* Hold on ``scan_en`` in scan shift. Run 18's constraints held ``scan_en``
  at 1 in shift mode, so no path from it was timed. Timed at its budget,
  release 1.2's layout misses hold by 6.5 ps at FF (3.4 ps at TT) at
  select pins beside the pin (Market-PAG 1.3 above). On this release the
  tester must not change ``scan_en`` earlier than 10 ps after the clock
  edge at the mean clock arrival (the integration notes' Scan section).
  Release 1.3 fixes it.
* The path skew at SS, the ``W = 4`` rate and the SRAM estimates, as for
  1.1.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` and then ``make eco-views`` in a clean checkout of
commit d6d58dd, with the tools that the README lists. Run 18 on this
machine gave release 1.1's layout of run 16 again, and the ECO stages
printed run 17's figures line for line.

Market-PAG 1.1
--------------

Release 1.1 is the ``market_pag`` hard macro at commit 770f5e6, a
base-layer re-spin of 1.0 with the RTL and the outline (190.134 x
159.300 um) unchanged. Its layout was built by run 16, one ``make signoff``
in a clean clone of commit d456035, untouched while it ran. ``make views``,
``make check-views`` and ``make network-report`` then ran on its final
database, and the views' own check passed. Commit 770f5e6 adds to
d456035 the records, documents and layout picture of that run, and one
change to ``flow/views.tcl`` (commit f3dc4f8), which only ``make views``
reads: the Liberty views now leave every input without a driving cell, not
only ``clk``. Every other flow script, constraint, RTL file, locked limit
and ``runs/signoff.csv`` is the same, so a clean checkout of
770f5e6 builds run 16's stages from the same inputs. The repository
carries no tags.

What changed from 1.0:

* The clock tree is rebuilt on leaf drivers (the specification's Clock tree
  section). Every register is seven to nine levels from the pin (run 13:
  nine to eleven), a clock gate drives its registers directly, and early
  leaves are delayed to the median.
* 110 groups of eight RVT spare cells stand on a 15.5 um grid for
  metal-only changes (the specification's Spare cells section), held by
  ``make check-spares``.
* Global-route setup repair keeps a 20 ps margin, and the first ECO round
  takes the routed wires off before its repairs and delays every leaf more
  than 12 ps early on the routed arrivals.

Run 16 against run 13, printed by ``scripts/release_table.py``:

====================================  ===============  ==========  ===  ==========  ===
Figure                                Aim              run 13      met  run 16      met
====================================  ===============  ==========  ===  ==========  ===
Latest insertion, SS                  at most 300 ps   443.4 ps    no   273.4 ps    yes
Latest insertion, FF                  at most 300 ps   262.2 ps    yes  192.9 ps    yes
Port-register spread, SS              at most 30 ps    58.7 ps     no   28.5 ps     yes
Port-register spread, FF              at most 30 ps    52.2 ps     no   23.6 ps     yes
Worst skew on the 20 worst paths, SS  at most 25 ps    74.9 ps     no   35.9 ps     no
Worst skew on the 20 worst paths, FF  at most 25 ps    50.2 ps     no   23.1 ps     yes
Setup slack, functional, SS           at least +20 ps  +5.8 ps     no   +25.3 ps    yes
Setup slack, shift, SS                at least +20 ps  +7561.8 ps  yes  +7568.4 ps  yes
Hold slack, functional, FF            at least +6 ps   +2.6 ps     no   +8.4 ps     yes
Hold slack, shift, FF                 at least +6 ps   +2.6 ps     no   +8.4 ps     yes
Clock power                           -                17.4 mW     -    15.3 mW     -
Total power                           -                115.6 mW    -    113.7 mW    -
Placed cells                          -                83,315      -    81,464      -
Spare cells                           -                0           -    880         -
Hold buffers                          -                1,566       -    1,132       -
Clock tree cells                      -                3,683       -    1,609       -
====================================  ===============  ==========  ===  ==========  ===

The views are written into the build folder (``build/flow/views``) and are
not committed, as for 1.0. The Liberty views are written one corner to a
session, with no driving cell on any input: a data input's setup and hold
arcs hold only the block's own delays, and the integrator's timing adds
its own driver. Their clock insertion is 250.1 ps at SS,
203.0 ps at TT and 179.1 ps at FF (1.0: 392.0, 293.8 and
238.2 ps).

What is signed off
~~~~~~~~~~~~~~~~~~

Run 16's whole ``signoff run`` ends in SIGNOFF PASS, with 29 checks passed
and five with nothing to judge (frozen, antenna, rebuilt, levels, faults).
Among them:

=========================  ==================================================
check                      run 16
=========================  ==================================================
setup, functional mode     +25.3 ps at SS, +182.6 ps at TT, +234.6 ps at FF
hold, functional mode      +30.7 ps at SS, +18.3 ps at TT, +8.4 ps at FF
scan shift mode            setup and hold met at every corner
port skew                  13.4 ps at SS, 11.3 ps at TT, 11.1 ps at FF
                           (limit 50)
clock slew at TT           48.5 ps (limit 60)
IR drop                    1.55% on VDD, 1.01% on VSS (limit 2%)
power on the workload      113.7 mW, 70.7 mW of it the SRAMs' estimate
placed cells               81,464 (ceiling 100,000), 880 of them spares
outline                    190.134 x 159.300 um, 30,288 um2
testbench, mutants         15 of 15 bench items, 29 of 30 mutants caught
coverage                   100% of lines and branches
equivalence                final netlist equal to synthesis and to the RTL
routing, DRC, LVS          no open, short or rule marker; DRC only in the
                           stock classes
record                     every figure within the record's bounds
=========================  ==================================================

The project's own checks pass for scan shift through all 16 chains, the
four-state reset, the SLVT share (3.1%), utilization (55.61% routed), the
outline and the spare cells (110 complete groups, nearest neighbour at most
15.66 um). The own clock check passes its insertion and spread figures and
fails one: the skew on the twenty worst setup paths at SS.

What stays open
~~~~~~~~~~~~~~~

* Skew on the twenty worst setup paths at SS is 35.9 ps against 25 ps, 15
  of the 20 over (23.1 ps at FF, none over). On pairs whose clocks part
  near the root, the 5% derate and the clock pins' Liberty capacitance
  ranges on the unshared tree give about 30 ps with no nominal skew; trials
  at the clock tree stage got no lower than 31.8 ps on estimated wires.
  The row stays in ``signoff/pending``.
* At ``W = 4`` the sustained rate is 0.45 to 0.52 points per cycle,
  depending on the order of keys within a tile, under the 0.571 that the
  requirements give for that width (case C3 of the design review). The
  release is built at ``W = 8``, where the rate is met.
* The SRAMs have typical-only timing views and no layout, so paths through
  them, their power and the IR drop are estimates.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` and then ``make views`` in a clean checkout of commit
770f5e6, with the tools that the README lists. The scripts pin four
threads, and eight for detailed routing and the ECO rounds. Run 16's
synthesis, power grid, repair-stage and clock tree databases were
byte-equal to run 15's, its placement to run 13's, and its final DEF and
netlist to run 15's and preview 14d's, so a rebuild on this machine is
expected to give the same layout.

Market-PAG 1.0
--------------

Release 1.0 is the ``market_pag`` hard macro at commit 1964c09: the lidar
point aggregator at ``W = 8`` in ASAP7 at 1.0 GHz, one flat level with nine
SRAM macros and a 288-bit pass-through bus. Its layout was built by run 13,
one ``make signoff`` in a clean clone of commit 7359824, untouched while it
ran. ``make views``, ``make check-views`` and ``make network-report`` then
ran on its final database, and the views' own check passed. Commit 1964c09
adds to 7359824 only the records, documents, the layout picture and the
renewed ``runs/signoff.csv`` of that run. Every flow script, constraint,
RTL file and locked limit is the same, so a clean checkout of 1964c09
rebuilds the same stages. The repository carries no tags. An earlier
version of these notes named a tag ``v1.0``, which the repository does not
hold.

The views are written into the build folder (``build/flow/views``) and are
not committed: GDS with fill, LEF abstract, Liberty models for SS, TT and
FF (each written in a session of its own), netlists with and without
physical-only cells, SPEF for each corner and the SDC of each mode. Their
clock insertion is 392.0 ps at SS, 293.8 ps at TT and 238.2 ps at FF.

What is signed off
~~~~~~~~~~~~~~~~~~

Run 13's whole ``signoff run`` ends in SIGNOFF PASS, with 29 checks passed
and five with nothing to judge (frozen, antenna, rebuilt, levels, faults).
Among them:

=========================  ==================================================
check                      run 13
=========================  ==================================================
setup, functional mode     +5.8 ps at SS, +137.8 ps at TT, +205.4 ps at FF
hold, functional mode      +7.9 ps at SS and TT, +2.6 ps at FF
scan shift mode            setup and hold met at every corner
port skew                  35.9 ps at SS, 26.3 ps at TT, 27.0 ps at FF
                           (limit 50)
clock slew at TT           25.9 ps (limit 60)
IR drop                    1.30% on VDD, 1.01% on VSS (limit 2%)
power on the workload      115.6 mW, 70.7 mW of it the SRAMs' estimate
placed cells               83,315 (ceiling 100,000)
outline                    190.134 x 159.300 um, 30,288 um2
testbench, mutants         15 of 15 bench items, 29 of 30 mutants caught
coverage                   100% of lines and branches
equivalence                final netlist equal to synthesis and to the RTL
routing, DRC, LVS          no open, short or rule marker; DRC only in the
                           stock classes
=========================  ==================================================

The project's own checks pass for scan shift through all 16 chains, the
four-state reset, the SLVT share (0.9%), utilization and the outline.

What stays open
~~~~~~~~~~~~~~~

* The own clock check misses its aims: latest insertion 443.4 ps at SS
  against about 300 ps, and port registers spread over 58.7 ps at SS and
  52.2 ps at FF against 30 ps. Three attempts have missed them, and the row
  stays in ``signoff/pending``.
* At ``W = 4`` the sustained rate is 0.45 to 0.52 points per cycle,
  depending on the order of keys within a tile, under the 0.571 that the
  requirements give for that width (case C3 of the design review). The
  release is built at ``W = 8``, where the rate is met.
* The first ECO round's hold repair judges a new delay cell with its net
  unrouted. In run 13 it left -53.9 ps of setup after its reroute, which
  the second round recovered.
* Setup and hold margins are under 6 ps.
* The SRAMs have typical-only timing views and no layout, so paths through
  them, their power and the IR drop are estimates.
* CI takes about an hour, against an aim of 20 minutes.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` and then ``make views`` in a clean checkout of commit
1964c09, with the tools that the README lists. The scripts pin four threads,
and eight for detailed routing and the ECO rounds. Run 13's stages up to
detailed routing were byte-equal to run 12's, built from the same inputs
at an earlier commit, so a rebuild on this machine is expected to give the
same databases.
