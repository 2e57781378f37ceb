Release notes
=============

Market-PAG 1.1, in preparation
------------------------------

Release 1.1 is a base-layer re-spin of 1.0 with the RTL and the outline
unchanged. It has not been built by a release run yet, so nothing in it is
signed off, and 1.0 below remains the signed-off release. The flow at the
head of the repository differs from 1.0 in three ways:

* The clock tree is rebuilt on leaf drivers (the specification's Clock tree
  section). Every register is seven levels from the pin, a clock gate drives
  its registers directly, and early leaves are delayed to the median. At the
  clock tree stage of preview 14c, on estimated wires, the latest insertion
  is 280.4 ps at SS against run 13's 397.9 ps at the same stage, and the
  tree has 1,548 cells against 3,683.
* 110 groups of eight RVT spare cells stand on a 15.5 um grid for
  metal-only changes (the specification's Spare cells section), held by
  ``make check-spares``.
* Global-route setup repair keeps a 20 ps margin, and the first ECO round
  takes the routed wires off before its repairs and delays every leaf more
  than 12 ps early on the routed arrivals.

Preview 14d ran this flow from the clock tree stage to the whole sign-off
run on run 13's placement, in a folder that was not a clean clone. Its
figures against run 13, printed by ``scripts/release_table.py``:

====================================  ===============  ==========  ===  ===========  ===
Figure                                Aim              run 13      met  preview 14d  met
====================================  ===============  ==========  ===  ===========  ===
Latest insertion, SS                  at most 300 ps   443.4 ps    no   273.4 ps     yes
Latest insertion, FF                  at most 300 ps   262.2 ps    yes  192.9 ps     yes
Port-register spread, SS              at most 30 ps    58.7 ps     no   28.5 ps      yes
Port-register spread, FF              at most 30 ps    52.2 ps     no   23.6 ps      yes
Worst skew on the 20 worst paths, SS  at most 25 ps    74.9 ps     no   35.9 ps      no
Worst skew on the 20 worst paths, FF  at most 25 ps    50.2 ps     no   23.1 ps      yes
Setup slack, functional, SS           at least +20 ps  +5.8 ps     no   +25.3 ps     yes
Setup slack, shift, SS                at least +20 ps  +7561.8 ps  yes  +7568.4 ps   yes
Hold slack, functional, FF            at least +6 ps   +2.6 ps     no   +8.4 ps      yes
Hold slack, shift, FF                 at least +6 ps   +2.6 ps     no   +8.4 ps      yes
Clock power                           -                17.4 mW     -    15.3 mW      -
Total power                           -                115.6 mW    -    113.7 mW     -
Placed cells                          -                83,315      -    81,464       -
Spare cells                           -                0           -    880          -
Hold buffers                          -                1,566       -    1,132        -
Clock tree cells                      -                3,683       -    1,609        -
====================================  ===============  ==========  ===  ===========  ===

Its sign-off failed only the record check, on the cell area, which the new
tree moved by 3.2% from run 13's record. ``runs/signoff.csv`` now holds
preview 14d's figures. The figures of release 1.1 will come from one
``make signoff`` in a clean clone at one commit.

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
* At ``W = 4`` the sustained rate is 0.5152 points per cycle, under the
  0.571 that the requirements give for that width (case C3 of the design
  review). The release is built at ``W = 8``, where the rate is met.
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
