Run 16: the release run of 1.1
===============================

Run 16 is one ``make signoff`` in a clean clone of commit d456035, beside
the locked limits, untouched while it ran, on four threads and eight for
detailed routing and the ECO rounds. Commit d456035 carries the flow of
preview 14d (commit 909359c) and run 15 (commit ba075d0), the quick CI
placement (``PLACE_PASSES`` stays ``full`` in a release run), the record
renewed from preview 14d's database and ``make signoff`` running the own
checks beside the sign-off run. It is the first release run of that
recipe.

Repeatability
-------------

Run 16's inputs to the layout stages are those of run 15 (commit ba075d0)
except the placement script and its key, which now holds the
``PLACE_PASSES`` setting (``full`` here). Its databases, by MD5:

==========================  =====================================================
file                        run 16 against earlier runs
==========================  =====================================================
``2_floorplan.odb``         equal to run 15's
``3_pdn.odb``               equal to run 15's
``4_place.odb``             equal to run 13's (33a0afcd), not to run 15's
``4_repair.odb``            equal to run 15's and preview 14d's (e360e571)
``5_cts.odb``               equal to run 15's and preview 14d's (56d8d153)
``5_groute.odb``            different bytes from both; its DEF and route guides
                            are equal to preview 14d's
``6_route.odb`` and later   different bytes; every stage log reads the same
                            figures as preview 14d's, line for line
``6_final.def``, ``.v``     equal to run 15's and preview 14d's (8ef04121,
                            98129eb0)
==========================  =====================================================

Which bytes of the global-route database differ was not found; written
out as DEF with its route guides, it is the same as preview 14d's.

Stages
------

The flow reached GDS in 3 hours 56 minutes: synthesis 223 s, floorplan 25,
power grid 107, placement 2,384, repair 120, clock tree 511, global route
1,659, detailed route 2,916, the first ECO round 3,479, the second 2,483,
the final stage 246 and GDS 30. Every routing stage ended with no marker
in the router's own report. The second round's routing stopped once with
DRT-1231 on ``net8571`` and passed on its second attempt, as in preview 14d
and run 15. The stage lines:

.. code-block:: text

   Timing: place: setup WNS -186.0 ps, TNS -2854.6 ps at slow; hold WNS -11.8 ps at fast
   Timing: repair: setup WNS -4.0 ps, TNS -9.0 ps at slow; hold WNS -11.8 ps at fast
   Clock: cts slow: 16818 sinks, latency min 234.1 mean 245.6 max 258.7 ps
   Timing: cts: setup WNS -0.7 ps, TNS -1.2 ps at slow; hold WNS 5.0 ps at fast
   Timing: groute: setup WNS 19.8 ps, TNS 0.0 ps at slow; hold WNS 5.0 ps at fast
   Timing: eco_before: setup WNS 8.4 ps, TNS 0.0 ps at slow; hold WNS -2.6 ps at fast
   Clock: 61 leaves more than 12 ps before the mean 253.2 ps delayed by 61 buffers
   Timing: eco_repair: setup WNS 31.0 ps, TNS 0.0 ps at slow; hold WNS 10.0 ps at fast
   Timing: eco: setup WNS 23.1 ps, TNS 0.0 ps at slow; hold WNS 2.2 ps at fast
   Timing: eco2: 61 hold endpoints mended with a delay cell
   Timing: eco2: 5 cells swapped to another threshold flavour
   Timing: final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast
   Clock: final slow: 16818 sinks, latency min 213.9 mean 234.0 max 252.2 ps
   Clock: final fast: 16818 sinks, latency min 147.6 mean 164.8 max 178.3 ps
   Timing: final: 1132 hold buffers, 446 on functional paths, 686 on scan paths

Sign-off
--------

The whole ``signoff run`` ended in:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 886 s
   PASS  clocks       10 of 10 items passed, 1858 s
   PASS  routing      6 of 6 items passed, 2139 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS market_pag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run took 36 minutes beside the own checks. Its clone lay
beside the locked limits, so ``lock`` was judged and passed, and
``record`` passed against the record renewed from preview 14d. Of the 90
figures in its report, every one equals preview 14d's except the RTL
simulation's run time (27.7 s against 36.1 s). Setup in functional mode
is +25.3 ps at SS (+182.6 ps at TT, +234.6 ps at FF), and hold is +8.4 ps
at FF (+18.3 ps at TT, +30.7 ps at SS) in both modes. The mean
clock arrival is 234.0 ps at SS, 188.0 ps at TT and 164.8 ps at FF;
sign-off's port skew is 13.4 ps at SS, 11.3 ps at TT and 11.1 ps at FF
against 50, and the worst clock slew at TT is 48.5 ps against 60. IR drop
is 1.55% (10.8 mV) on VDD and 1.01% on VSS, power on the workload 113.7 mW
(clock 15.3 mW, the SRAMs' estimate 70.7 mW), and the cell area
13,396 um2.

Own checks
----------

``make -k checks`` ran beside the sign-off run, as the recipe now does,
and its output followed sign-off's. It passed scan shift through all 16
chains, the four-state reset check, the SLVT share (3.1%), utilization
(55.61% routed), the outline (aspect 1.194) and the spare cells: 880 cells
in 110 complete groups, one at each of the 110 grid points outside the
keep-outs, the farthest nearest neighbour 15.66 um away and the farthest
row site 15.13 um from a group. The own clock check failed on one figure:

.. code-block:: text

   Clock: slow insertion max 273.4 ps, limit 300 ps: pass
   Clock: slow port register skew 28.5 ps, limit 30 ps: pass
   Clock: fast insertion max 192.9 ps, limit 300 ps: pass
   Clock: fast port register skew 23.6 ps, limit 30 ps: pass
   Clock: slow worst-path skew 35.9 ps (path 19), 15 of 20 paths over, limit 25 ps: FAIL
   Clock: fast worst-path skew 23.1 ps (path 5), 0 of 20 paths over, limit 25 ps: pass
   Clock: tree of 1609 cells: 564 buffers, 0 inverters, 1045 clock gates, 0 delay cells
   Clock: levels of gated flip-flops    13756 pins  7: 12272, 8: 1442, 9: 42
   Clock: levels of ungated flip-flops   3053 pins  7: 2320, 8: 725, 9: 8
   Clock: levels of macro clock pins        9 pins  7: 3, 8: 6

So ``make signoff`` exits with an error although sign-off passes; the
path skew stays listed in ``signoff/pending``. ``make count-cells`` splits
the 81,464 placed cells into 57,138 logic, 16,699 scan flip-flops, 49 scan
gates and buffers, 1,609 clock tree cells (1,045 clock gates), 1,132 hold
buffers, 3,957 repair and port buffers and 880 spares.

Against run 13
--------------

``python3 scripts/release_table.py`` on a folder holding run 16's sign-off
report and own clock check figures and the ``make count-cells`` output of
the views clone, with run 13's figures as before (its clock figures remade
by the current clock check on run 13's final database):

.. code-block:: text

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

Views and network report
------------------------

``make views``, ``make check-views``, ``make network-report``, ``make
count-cells``, ``make picture`` and ``make network-excerpt`` ran in a
second clone, at commit f3dc4f8, on a copy of run 16's flow folder taken
after its GDS stage, while run 16's sign-off run went on; every stage key
matched, so no stage was rebuilt. Commit f3dc4f8 differs from d456035 only
in ``flow/views.tcl``: the Liberty views leave every input without a
driving cell, where before only ``clk`` was left undriven. On preview
14d's database that change raised the fast view's hold requirement at the
data inputs by up to 6.7 ps (median 2.7 ps) and relaxed their setup arcs
by up to 7.3 ps. Part of the setup change may come from the ideal edge
that an undriven port switches with, which makes the port buffer inside
read its fastest delay; that share was not separated.

The views' own check passed: every view agrees with the LEF on its pins
(893 signal pins, 895 with the supplies), their directions and the
outline, and the netlists hold 81,473 cells. The
Liberty clock insertion is 250.1 ps at SS, 203.0 ps at TT and 179.1 ps at
FF (run 13: 392.0, 293.8 and 238.2 ps). The network report took 181 s; its
summary is the same as preview 14d's line for line but for the lines that
name the checkout and the database (design WNS +25.33 ps), and
``doc/network_report.rst`` and ``doc/network_paths_excerpt.txt`` give run
16's twenty paths.

Tree-stage trials on the path skew
----------------------------------

While run 16 ran, the clock tree stage was run again five times on its
repair-stage database (preview 14d's, MD5 e360e571), in a separate folder,
with a copy of ``flow/cts.tcl`` whose leaf gates, trunk clusters and
balance step were read from the environment. The own clock check then read
each tree-stage database, with wires estimated and clock wires on M5, as
it reads preview 14d's tree-stage database. The scripts of these trials
were not committed; the settings are in the table. The first attempts of
the two non-DC trials stopped before writing a database, on a missing
report folder of the scratch build, and were run again unchanged.

========================================================  =========  ====  =========  ==========  =====
trial                                                     worst, SS  over  worst, FF  insertion   tree
                                                                                      SS          cells
========================================================  =========  ====  =========  ==========  =====
as built (preview 14d, run 16's flow)                     33.8       12    24.8       280.4       1,548
non-DC leaf gates (``ICGx4``, ``ICGx5``)                  38.0       13    28.0       281.1       1,621
as above, trunk clusters of 20 sinks within 50 um         34.4       10    29.1       292.9       1,604
non-DC gates, leaves balanced within 4 ps, 22 ps a step   33.6       15    21.9       281.1       1,863
``ICGx8DC`` gates, balanced within 4 ps, 26 ps a step     31.8       13    26.9       280.8       1,952
as above, trunk clusters of 20 sinks within 50 um         46.2       18    37.1       302.9       2,573
========================================================  =========  ====  =========  ==========  =====

Preview 14d read 33.8 ps here and 35.9 ps on its final database. None of
the trials comes near 25 ps:

* The non-DC gates carry a smaller clock pin (2.2 fF, its Liberty range
  1.46 to 2.13 fF, against 5.9 fF and 3.66 to 5.87 fF), which was expected
  to take most of the 13 ps of capacitance pessimism off. But an ``ICGx5``
  driving its registers took 44 ps on the latest path against 30 ps for an
  ``ICGx8DC``, so each clock path grew by as much as the cluster buffer
  above it saved (49 ps against 60 ps), and the derate grew with it.
* A finer balance (within 4 ps, with a step matched to the cell) lowers
  the worst SS path by 2 ps at the cost of 400 more delay buffers, and
  raises the FF figure over 25 ps.
* Larger trunk clusters were meant to remove one H-tree level; the tree
  builder kept the same number of levels and the heavier cluster buffers
  made every path later.

So the floor described in run 14's record (section Skew on the twenty
worst paths) stands at the clock tree stage as well: on pairs that part
near the root, the 5% derate and the capacitance ranges on about 180 ps of
unshared tree give about 30 ps at SS whatever the balance. The units whose
registers form the twenty paths (the sorter, the partial merger, the
merger's choice register, the bank ports and the merger lanes) span 54,
109, 107, 129 and 150 um of the core along their longer side, so hanging
each under one branch would, by reasoning, leave most of their tree
unshared. That was not tried.
The skew row stays in ``signoff/pending`` with run 16's figure.

What is left
------------

The skew on the twenty worst setup paths at SS (35.9 ps against 25) stays
open and listed, with the trials above as its latest evidence. The rate at
``W = 4`` stays open as before. Every other aim of release 1.1 is met by
run 16: latest insertion, port-register spread, setup at least +20 ps at
SS and hold at least +6 ps at FF in both modes, and the spare cells.
