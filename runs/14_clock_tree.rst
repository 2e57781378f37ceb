Run 14: clock tree on leaf drivers, and spare cells
===================================================

Release 1.0 (run 13) signed off with a clock tree of 443.4 ps latest
insertion at SS against an aim of 300 ps, port registers spread over
58.7 ps against 30, and launch clocks 48 to 88 ps later than capture clocks
on the twenty worst setup paths. This run replaces the tree's structure and
adds spare cells. Every idea was judged at the clock tree stage, and the
chosen one at global route and beyond, all started from run 13's saved
repair-stage database (commit 7359824), so the netlist and placement are
run 13's.

Cause
-----

In run 13 the tree builder saw the 640 clock gates as macro sinks and the
2,943 ungated registers as a second set. It built one tree to the gates,
another to the registers, and a tree of two levels below every gate, then
balanced the register tree to the gated branches with delay buffers. The
latest register was eleven cells from the pin:

.. code-block:: text

   clk (in)                     28.2
   wire12984   BUFx4f_L         68.1   repair buffer on the port net
   clkbuf_0_clk BUFx24_L       110.9   root, in the middle of the core
   ... four trunk levels ...   268.7
   clkbuf_leaf_40_clk           305.1
   u_data_gate.u_icg ICGx1_R    343.7   the gate, RVT
   clkbuf_0_..._data_clk        380.4   the gate's own tree
   clkbuf_3_3_0_..._data_clk    410.5   (nominal, slow corner, routed)

Fix
---

Every register is now the same number of levels from the pin
(the specification's Clock tree section). Clock gates are cloned for every
leaf group of at most 24 registers within 24 um and drive their registers
directly, ungated registers and macros hang on leaf buffers of matching
delay, and the tree builder grows one SLVT H-tree over all leaf drivers
from a port buffer fixed beside the pin. Early leaves then get ``BUFx6f``
cells in front of their driver until they are within 9 ps of the median.

Trials
------

Each trial ran the new tree on run 13's repair-stage database and the own
clock check on its result, with clock wires estimated on M5. Insertion is
the latest arrival with the 5% late derate, as the check reads it.

=======  ===============================================  ==========  ===========  ===========
trial    change                                           insertion   port spread  port spread
                                                          SS (ps)     SS (ps)      FF (ps)
=======  ===============================================  ==========  ===========  ===========
e1       leaf drivers in LVT, BUFx16f trunk               342.9       37.6         24.0
e2       smaller groups, BUFx24 trunk, clusters of 4      363.1       21.9         22.1
e3       every clock cell SLVT, own port buffer           332.2       43.4         32.2
e6       as e3, clusters of 10 within 30 um               324.9       26.5         22.3
e7       as e3, no clusters                               328.7       44.0         45.5
e8       as e6, port buffer fixed at the pin              286.6       26.5         22.3
e9       as e8, groups of 32 within 30 um                 304.3       47.6         41.6
e10      as e8, clusters of 8 within 24 um                290.6       45.5         33.8
14b      as e8, macros one level up, BUFx2 balance        291.8       32.3         24.1
14c      as 14b, BUFx6f balance within 9 ps               280.4       20.1         17.0
=======  ===============================================  ==========  ===========  ===========

In e3 to e7 the tree builder moved the port buffer next to the root, and
the electrical repair then put a ``BUFx4f`` on the 95 um port net (38 ps);
fixing the buffer's place took 38 ps off every register (e8). In 14b a
``BUFx2`` in front of a gate's 5.7 fF clock pin added about 30 ps and
overshot the median, so the latest register moved later; ``BUFx6f`` adds
about 18 ps. Trials e4, e5 and e11 varied the flavour and group sizes and
came out between e1 and e8.

Preview 14c
-----------

Preview 14c is the committed flow (commit 99e64ba) from the clock tree
stage on, in a copy of the repository holding run 13's stages up to the
repair stage. At the clock tree stage:

==========================================  ===========  ===========
figure                                      run 13       14c
==========================================  ===========  ===========
latest arrival, SS, stage report [1]_       397.9        258.7
spread of all registers, SS, stage report   92.5         24.6
latest insertion, SS, own check                          280.4
port-register spread, SS / FF, own check                 20.1 / 17.0
worst-path skew less CRPR, SS / FF                       33.8 / 24.8
clock tree cells                            3,683        1,548
clock gates                                 640          1,045
hold buffers after the stage                1,336        607
==========================================  ===========  ===========

.. [1] midway between early and late arrival, as ``report_clock_summary``
   prints it; the own check did not run on run 13 at this stage.

Twelve of the twenty worst paths still have more than 25 ps of skew at SS
on the estimate. Their capture registers sit on leaves just inside the 9 ps
tolerance and their launch registers on leaves above the median, which the
balance does not touch.

Preview 14c, routed
-------------------

Global route met setup at +19.8 ps with its new 20 ps margin (run 13:
+0.1 ps), from -43.7 ps before its repair (run 13: -75.7 ps), and hold at
+5.0 ps. Its clock report read a latest arrival of 269.9 ps (midway, SS).
Detailed routing left no marker in 67 minutes. The own clock check on the
routed database, before the ECO rounds:

.. code-block:: text

   Clock: slow insertion max 273.3 ps, limit 300 ps: pass
   Clock: slow port register skew 28.9 ps, limit 30 ps: pass
   Clock: fast insertion max 193.0 ps, limit 300 ps: pass
   Clock: fast port register skew 22.9 ps, limit 30 ps: pass
   Clock: slow worst-path skew 44.7 ps (path 20), 18 of 20 paths over, limit 25 ps: FAIL
   Clock: fast worst-path skew 33.2 ps (path 20), 5 of 20 paths over, limit 25 ps: FAIL

The routed insertion came out below the stage's estimate (280.4 ps). All
twenty worst paths end in the row sorter's ``held`` registers, whose leaves
arrive about 20 ps before the mean once routed, inside the stage's 9 ps
tolerance on the estimate. The first ECO round therefore now delays every
leaf that is more than 12 ps early on the routed arrivals (commit
909359c). On 14c's routed database it delayed 61 leaves, and its repairs
then read setup +31.0 ps and hold +10.0 ps on their estimates.

The first ECO round on preview 14c (commit 909359c's flow, 77 minutes at
8 threads) rerouted with no marker and read setup +23.1 ps at SS and hold
+2.2 ps at FF on its extraction (run 13's round 1: -53.9 ps and -3.5 ps).
The own clock check on its database:

.. code-block:: text

   Clock: slow insertion max 273.4 ps, limit 300 ps: pass
   Clock: slow port register skew 28.5 ps, limit 30 ps: pass
   Clock: fast insertion max 192.9 ps, limit 300 ps: pass
   Clock: fast port register skew 23.1 ps, limit 30 ps: pass
   Clock: slow worst-path skew 35.7 ps (path 1), 9 of 20 paths over, limit 25 ps: FAIL
   Clock: fast worst-path skew 23.1 ps (path 16), 0 of 20 paths over, limit 25 ps: pass
   Clock: tree of 1609 cells: 564 buffers, 0 inverters, 1045 clock gates, 0 delay cells

Preview 14d: second ECO round and sign-off
------------------------------------------

Preview 14d is preview 14c carried on through the second ECO round, the
final stage, GDS, ``make checks`` and the whole ``signoff run``, in the same
folder and with the same scripts (commit 909359c's flow). Two ``make
signoff`` processes ran in that folder at once, because the first was not
stopped as intended. The first rebuilt the clock tree stage, whose key had
changed, and the result
was byte-equal to the saved database, so global route and later stages were
kept. Both then ran the second ECO round side by side on the same input
for about 45 minutes, until the one that had started the round later was
stopped. The clock tree database of preview 14d is byte-equal to that of
run 15, a clean clone of ba075d0 (section Run 15 below).

The second round mended 61 hold endpoints with a delay cell and swapped 5
cells to another threshold flavour. Its first routing attempt stopped on a
pin that had lost its access point beside a new cell, and the second
attempt routed with no marker:

.. code-block:: text

   [ERROR DRT-1231] Pin u_network/u_merger/g_lane\[3\].u_queue_a.rest\[119\]$_DFF_P_/D does not have access point
   Route: eco2: attempt 2, log in build/flow/logs/6_eco2_route_2.log
   Route: no marker left in build/flow/reports/eco2_drc.rpt
   Timing: final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast
   Timing: final: 1132 hold buffers, 446 on functional paths, 686 on scan paths

Every own check passes except the clock tree's path skew at SS. The spare
check finds 880 spare cells (1.08%) in 110 complete groups, the farthest
nearest neighbour 15.66 um away. The SLVT share is 3.1%. The clock check
reads:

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

Run 13's tree, read by the same check, had 3,683 cells and put every
register nine to eleven levels from the pin.

The whole ``signoff run`` passed 27 checks and failed one:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 13396, recorded as 13844 (within 277)
   SIGNOFF FAIL market_pag (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check holds the main figures within 2% of ``runs/signoff.csv``,
which still held run 13's. The new tree takes 2,074 cells out, so the cell
area moved by 3.2%. A release run from a clone whose recorded figures are
run 13's would fail the same way. ``signoff run --record`` was therefore run
on preview 14d's database, and its figures were committed as the new
record before the release run. Sign-off's own figures, against run 13
(``scripts/release_table.py``):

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

Setup at SS is +25.3 ps (+182.6 ps at TT, +234.6 ps at FF) and hold at FF
+8.4 ps (+18.3 ps at TT, +30.7 ps at SS). Sign-off's port skew is 13.4 ps,
its clock slew at TT 48.5 ps against 60 (run 13: 25.9 ps), and the IR drop
1.55%. These are preview figures, not a release.

Skew on the twenty worst paths
------------------------------

Preview 14d's final database was read again with the own clock check's
constraints and extraction, once as the check reads it and once with every
derate set to 1.0. The split below reproduces the check's 40 path figures to
0.1 ps. The exploratory scripts were not committed.

On the 14 failing paths that part at the root, the launch register's clock
is only 2.6 to 7.3 ps later than the capture register's without derates.
The rest of the 33 to 36 ps is pessimism on the part of the tree that the
two clocks do not share, about 180 ps on each side:

* The 5% derate, late on the launch side and early on the capture side,
  about 17 ps.
* The Liberty capacitance ranges of the clock pins, about 13 ps. The slow
  corner's ``ICGx8DC`` CLK pin is 3.66 to 5.87 fF, and the timer takes the
  low end for early arrivals and the high end for late ones. Each cluster
  buffer drives about ten gates, so its load is 33 to 37 fF early and 53 to
  59 fF late.

A pair that parts at the root therefore reads about 30 ps at SS even with
no nominal skew, so a tighter balance cannot meet the 25 ps aim. A pair
that parts at the fifth level carries about 16 ps. At FF the same pairs
read 12.3 to 23.1 ps. The root's first split runs through the row sorter,
which leaves 176 of its 512 registers on one side and 336 on the other.

Trials on a copy of the database in memory, with new nets estimated from
placement and nothing legalized or rerouted:

========================================================  =========  =====  ========
trial                                                     worst, SS  over   hold, FF
========================================================  =========  =====  ========
as built                                                  35.9       15     +9.9
buffer before the 7 capture leaves (capture later)        48.8       20     +0.1
non-DC gates (``ICGx5``, ``ICGx4``) on the 1,045 leaves   39.6       14     +4.8
as above, ungated leaf buffers one size down              37.7       13     +4.8
as above, left-half sorter and merger gates on the        34.8       8      -9.1
right-half branches
========================================================  =========  =====  ========

Delaying the capture leaves fails because the sorter's registers feed each
other. The non-DC gates cut the pessimism on root pairs to 24.6 to 28.2 ps,
and their worst path is a delay buffer from the tree stage that no longer
fits. The fix belongs in the clock tree stage: non-DC leaf gates, the
sorter and each partial-merger rank under one branch, balance on routed
arrivals to about 3 ps with a step matched to the load (a ``BUFx6f`` in
front of an ``ICGx8DC`` adds about 26 ps at SS, not 18). These three are
estimated to give 26 to 29 ps. One H-tree level fewer would take about 4 ps
more off the pairs that part at the root. None of this has been tried at
the clock tree stage.

Run 15
------

Run 15 was one ``make signoff`` in a clean clone of ba075d0, untouched
while it ran, started before the record problem of preview 14d was known.
Its flow reached GDS in 4 h 35 min. Its stage logs from synthesis to the
final stage read the same figures as preview 14d's, line for line,
including the second ECO round's first routing attempt that stopped on
the same pin. Its synthesis and power grid databases are byte-equal to
run 13's, and its clock tree database to preview 14d's. Its global route and later
databases differ in bytes from preview 14d's, for a cause that was not
examined. The final stage reads:

.. code-block:: text

   Timing: final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast
   Timing: final: 1132 hold buffers, 446 on functional paths, 686 on scan paths

Its own checks read as preview 14d's: scan shift, reset outputs, SLVT share
(3.1%), utilization, outline and spares pass, and the clock check fails
only on the path skew at SS:

.. code-block:: text

   Clock: slow insertion max 273.4 ps, limit 300 ps: pass
   Clock: slow port register skew 28.5 ps, limit 30 ps: pass
   Clock: fast insertion max 192.9 ps, limit 300 ps: pass
   Clock: fast port register skew 23.6 ps, limit 30 ps: pass
   Clock: slow worst-path skew 35.9 ps (path 19), 15 of 20 paths over, limit 25 ps: FAIL
   Clock: fast worst-path skew 23.1 ps (path 5), 0 of 20 paths over, limit 25 ps: pass

Its sign-off run then failed only the record check, against run 13's
record in its clone, as preview 14d's had:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 13396, recorded as 13844 (within 277)
   SIGNOFF FAIL market_pag (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every one of the 90 figures in its ``report.json`` equals preview 14d's,
except the RTL simulation time. The lock check had nothing to compare,
because the clone did not stand beside the locked limits. Run 15 is not a
release run, but it shows that a clean clone of this flow rebuilds preview
14d's figures, which the record now holds.
