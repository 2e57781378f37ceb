Network path report
===================

The sort-merge network ``u_network`` holds the fill, the row sorter, the
merger with its sixteen merge queues and its partial merger, the scheduler
and the bank ports. It is placed in the corridor between the two bank
columns. In run 13 the west column (banks 0 to 3) stands at x = 61.0 to
69.3 um and the east column (banks 4 to 7) at x = 161.5 to 169.8 um, both
from y = 12.4 to 146.8 um. The west strip ends at x = 58.8 um, and the east
strip, about 16 um wide, starts at x = 172.0 um, east of the east column
and its halo. The pass-through stages are fixed in the three rows along the
north edge and the three along the south edge, and 147 of the bus's 288
bits have their pins between the two columns, so the crossing from one
stage to the other runs through the corridor. Every network stage exchanges
whole 64-bit records across lanes, and the read and write buses of all
eight banks meet in the corridor, so wire delay and congestion were
expected to set the network's timing rather than its logic depth. The
network report measures this on the routed design.

Running the report
------------------

``make network-report`` times ``6_final.odb`` with the parasitics of
``6_final.spef`` read back for both corners, in functional mode
(``constraints/func.sdc`` with propagated clocks), and reports setup at the
slow corner. It takes about five minutes (323 s on run 13's database). To
report another build folder, give it on the make command line, for example
``make FLOW_BUILD=/path/to/flow network-report``.

``flow/network_report.tcl`` writes two files to the build folder's
``reports/``:

========================  ====================================================
file                      contents
========================  ====================================================
``network_summary.txt``   one row per path: slack, arrival, launch and capture
                          clock latency, cell and wire delay, number of cell
                          arcs, the wire's share of delay and of capacitance,
                          and wire length
``network_paths.txt``     the same table, then every path stage by stage, with
                          each cell arc and its delay, and each wire with its
                          delay, fanout, driver and load pin coordinates and
                          wire capacitance
========================  ====================================================

The paths are the twenty worst setup endpoints whose cells are named
``u_network/...``, one path to each endpoint. A wire stage is the net delay
from the driver pin to the load pin, and a cell stage is the arc through
the cell, starting with the arc from the clock pin of the start register.
Launch is the clock edge plus the clock latency at the start register, so
launch, cell and wire delay add up to the arrival. Delays include the 5%
late derate of the constraints. Lengths are Manhattan distances between
driver and load pins, not routed lengths. The script fails in each of these
cases:

* ``6_final.odb`` or ``6_final.spef`` is missing.
* Reading the SPEF gives a warning, or a driver on a reported path has no
  parasitics.
* Fewer than twenty paths end in the network.
* A stage is neither a cell arc nor a wire from a driver to a load.
* Launch, cell and wire delay of a path differ from its arrival by more than
  0.1 ps.

With the SPEF taken away the script stops before timing anything, and with
run 09's ``6_route.spef`` in place of the final one it stops on the first
SPEF warning (STA-1651, an instance not connected to the named net).

The twenty paths of run 13
--------------------------

The figures below come from run 13, which built every stage with one ``make
signoff`` in a clean clone of commit 7359824. The report was run on its
final database and SPEF with the scripts of the same commit, in which
``flow/network_report.tcl`` is unchanged since it was added. The report's
heading names checkout 7359824 with no uncommitted changes. Run 13's final
database has a setup WNS of +5.84 ps at the slow corner, and that path is
the network's worst (path 1). The summary is kept in
``doc/network_paths_excerpt.txt``.

The paths fall into five groups (see the specification, section Sort).
Paths are numbered by their rank in the summary.

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - start
     - end
     - slack (ps)
   * - partial merger, rank 0
     - 8, 12
     - choice register (``chosen``)
     - register after rank 0 (``u_partial.stage_in[512]`` to ``[1023]``)
     - 8.56 to 9.29
   * - partial merger, rank 2
     - 1
     - register after rank 1 (``u_partial.stage_in[0]`` to ``[511]``)
     - ``u_partial.out_words``
     - 5.84
   * - bank read data into the loop
     - 2, 3, 6
     - bank port pad flag or read data register (``u_ports.g_bank[k].pad_held``,
       ``data``)
     - ``b_pop``, ``a_pop``
     - 7.03 to 8.45
   * - merge loop
     - 7, 15
     - queue head register (``g_lane[7].u_queue_a.head``) or refill select
       (``g_lane[4].u_queue_b.read_select``)
     - ``b_pop``
     - 8.55 to 9.95
   * - row sorter
     - 4, 5, 9, 10, 11, 13, 14, 16 to 20
     - row register (``u_sorter/held``)
     - row register
     - 8.35 to 10.59

A partial merger path crosses one rank of the bitonic merger: a 64-bit
compare of a word pair and the swap multiplexers that its result selects.
Path 1 starts at ``stage_in[385]`` (word 6, bit 1, after rank 1), which
meets word 7 in rank 2, and ends at bit 5 of word 6 in ``out_words``.
Paths 8 and 12 start at bit 0 of word 2 in the choice register
(``chosen[128]``), which meets word 6 in rank 0, and end in bits 8 and 12
of word 6 after rank 0 (``stage_in[904]`` and ``[908]``). None of the
twenty crosses rank 1.

A bank read path starts at the pad flag of a bank's read port or at the
data register behind it. The word passes the pad select (``push_data``) and
the refill select of a queue, is compared with the other run's head, and
then takes the choice and pop logic. On paths 2 and 3 the pad flag of bank
2 selects the pad word for both queues of lane 2. Lane 2's A queue meets
lane 5's B head, so path 2 ends at ``b_pop[5]``, and lane 2's B queue meets
lane 5's A head, so path 3 ends at ``b_pop[2]``. Bank 4's word on path 6
(``data[30]``) is the refill of lane 4's B queue, which meets lane 3's A
head, and the path ends at ``a_pop[3]``.

Path 7 of the merge loop runs from a bit of lane 7's A head through the key
compares with lane 0's B head and the choice to ``b_pop[0]``. Path 15
starts at the refill select of lane 4's B queue, which picks the word that
refills that queue. The word is compared with lane 3's A head, and the path
ends at ``b_pop[4]``.

A row sorter path crosses one compare-exchange step: the 64-bit compare of
a slot pair and the swap select that loads the next row into the row
register (``held``). The twelve paths start at four bits, ``held[129]``,
``[220]``, ``[259]`` and ``[334]`` (slot 2 bit 1, slot 3 bit 28, slot 4
bit 3 and slot 5 bit 14), and end in bits of slots 2 to 5.

None of the twenty ends in the fill, the scheduler or the bank write
registers, so the write buses do not appear among them. The write bus
starts at ``out_words``, where path 1 ends. No path passes through an SRAM
macro, so none rests on the macros' typical-only views.

Delay split
~~~~~~~~~~~

The delay after launch is the cell delay plus the wire delay. Arcs count
the cell arcs, with the clock-to-output arc of the start register.

.. list-table::
   :header-rows: 1

   * - group
     - after launch (ps)
     - cell (ps)
     - wire (ps)
     - wire share of delay
     - arcs
     - wire share of capacitance
   * - partial merger, rank 0
     - 908.6 to 909.3
     - 824.0 to 824.2
     - 84.6 to 85.0
     - 9.3 to 9.4%
     - 19
     - 33.8 to 33.9%
   * - partial merger, rank 2
     - 867.9
     - 775.8
     - 92.1
     - 10.6%
     - 18
     - 34.1%
   * - bank read data into the loop
     - 873.0 to 945.1
     - 848.7 to 905.2
     - 24.3 to 43.5
     - 2.8 to 4.6%
     - 17, 20, 21
     - 57.1 to 61.6%
   * - merge loop
     - 868.6 to 931.9
     - 848.7 to 904.5
     - 19.8 to 27.4
     - 2.3 to 2.9%
     - 18
     - 56.6 to 66.8%
   * - row sorter
     - 872.3 to 906.9
     - 848.1 to 874.5
     - 17.9 to 33.4
     - 2.0 to 3.7%
     - 17
     - 43.9 to 55.9%
   * - all twenty
     - 867.9 to 945.1
     - 17,167.1 in total
     - 737.1 in total
     - 4.1%
     - 354 in total
     - 49.1%

An arc takes about 48 ps on average at the slow corner, and the
clock-to-output arcs of the start registers take 63 to 98 ps. The slowest
of these, 97.7 ps, is that of ``held[259]``, which drives seven loads. The
slowest arc of all is a hold buffer on paths 2 and 3 (``u_network/hold15760``,
``HB4xp67``), which takes 128.0 ps.

Where the wires run
~~~~~~~~~~~~~~~~~~~

The partial merger paths run in the middle of the corridor, between x =
93.9 and 120.7 um. Path 1 starts at (118.0, 40.6), and a buffer
(``rebuffer15326``) sends its word 38.3 um north to the compare at y = 79
to 84 um. The compare result climbs another 27 um to y = 108 um, where one
buffer (``place6936`` at (120.1, 106.0)) drives the swap select to 66
loads, back south to the end register at (117.0, 87.4). Paths 8 and 12
start at ``chosen[128]`` at (93.9, 23.4). Their logic climbs to y = 58 um
and comes back to one buffer (``place6727`` at (104.0, 47.9)), which drives
the swap select to 61 loads, and the end registers sit at (104.8, 35.5)
and (104.5, 36.1).

The bank read and merge loop paths start in the south half of the die and
end near the north end of the columns, where their end registers sit at x
= 125.8 to 142.8 um and y = 121.4 to 129.7 um. Paths 2 and 3 start at the
pad flag of bank 2 at (76.1, 47.9), beside the west column. Two buffers and
the hold buffer take the flag south to y = 27 um. Path 2 goes on to y = 17
um and climbs along x = 73 to 77 um to a buffer at (84.6, 68.7), whose
100.4 um wire runs to (123.2, 130.6) beside ``b_pop[5]``. Path 3 crosses
19 um west into the west strip, climbs along x = 54 um to a buffer at
(54.9, 60.3), and its 139.9 um wire runs to (130.0, 125.1) beside
``b_pop[2]``. Path 6 starts at bank 4's data register at (159.1, 16.3),
beside the east column. Its word runs 46.5 um to (145.6, 50.9) and 17.9 um
west to the compare at x = 127 to 128 um, then climbs along x = 130 um on
three wires of 25.3, 17.1 and 34.4 um to ``a_pop[3]`` at (129.4, 121.4).
Path 15 starts at lane 4's refill select at (145.4, 53.3), runs 25.9 um
south and then west along y = 26 um, and joins the climb of path 6 at
its cell ``_46173_`` near (128.0, 44.1). The two paths share their next
six cells. Path 7 starts at lane 7's A head at (173.7, 23.6), in the east
strip, and its compare runs east along y = 23 um to x = 184.3 um. The
result climbs along x = 176 um to y = 66 um, where one 74.2 um wire takes
it to (148.9, 112.7), and the path ends at ``b_pop[0]`` at (142.8, 123.8).

The row sorter paths lie in the west half of the corridor, north of its
middle, between x = 75.7 and 113.6 um and y = 83.0 and 129.5 um. Their
start registers stand at x = 89.4 to 112.8 um and y = 89.2 to 103.8 um, and
their end registers at x = 75.7 to 113.6 um and y = 86.0 to 128.6 um. Each
compare result reaches its swap multiplexers through two buffers, the
second of which drives 16 to 20 loads, and these select nets take 5.8 to
17.9 ps.

Every driver and load pin of the twenty lies between x = 53.9 and 184.3
um. Path 3 has pins in the west strip (x = 53.9 to 58.3 um), and path 7 in
the east strip (x = 173.7 to 184.3 um).

The longest and slowest wires, as ``network_paths.txt`` gives them:

.. list-table::
   :header-rows: 1

   * - path
     - net
     - driver (um)
     - load (um)
     - length (um)
     - delay (ps)
     - fanout
   * - 1
     - ``u_network/u_merger/net6936``
     - (120.1, 106.0)
     - (116.8, 85.7)
     - 23.6
     - 79.7
     - 66
   * - 8, 12
     - ``u_network/u_merger/net6727``
     - (104.0, 47.9)
     - (94.9, 31.2), (94.8, 30.6)
     - 25.9, 26.6
     - 76.7
     - 61
   * - 3
     - ``u_network/u_merger/net6748``
     - (54.9, 60.3)
     - (130.0, 125.1)
     - 139.9
     - 31.4
     - 1
   * - 2
     - ``u_network/u_merger/net6747``
     - (84.6, 68.7)
     - (123.2, 130.6)
     - 100.4
     - 23.7
     - 1
   * - 4
     - ``u_network/u_sorter/net6984``
     - (99.7, 115.2)
     - (107.4, 129.5)
     - 22.1
     - 17.9
     - 18
   * - 16
     - ``u_network/u_sorter/net7042``
     - (95.9, 108.9)
     - (77.8, 90.6)
     - 36.4
     - 14.9
     - 20
   * - 10, 11, 20
     - ``u_network/u_sorter/net7113``
     - (99.6, 118.1)
     - (91.4, 86.8)
     - 39.6
     - 13.9
     - 9
   * - 7
     - ``u_network/u_merger/_25192_``
     - (176.1, 65.8)
     - (148.9, 112.7)
     - 74.2
     - 12.4
     - 1
   * - 6
     - ``rr_row[286]``
     - (158.6, 17.4)
     - (145.6, 50.9)
     - 46.5
     - 9.5
     - 2
   * - 1
     - ``net15305``
     - (118.7, 40.9)
     - (118.2, 78.7)
     - 38.3
     - 6.7
     - 2
   * - 6, 15
     - ``u_network/u_merger/_21383_``
     - (130.6, 84.6)
     - (130.9, 118.7)
     - 34.4
     - 4.9
     - 1

The swap selects of the partial merger carry the largest wire delays of the
twenty mostly because of their loads. ``net6936`` holds 12.86 fF of wire of
the 57.12 fF that it drives, and ``net6727`` 12.69 of 50.15 fF. On path 1
the select's slew reaches 266.4 ps at the load in the final stage's timing
report, and the NOR2 that it drives then takes 52.1 ps. The longest wire,
``net6748``, is nearly all wire (22.36 of 22.78 fF) and takes 31.4 ps for
its 140 um.

What limits the paths
---------------------

Logic depth. Each path has 17 to 21 cell arcs, and cell delay makes up
95.9% of the delay after launch over the twenty paths. The 64-bit compare
up to the buffer that drives its swap select takes 15 arcs and 625.6 ps on
path 1, 16 arcs and 639.3 ps on path 8, and 14 arcs and 676.9 ps on the
sorter's path 4, measured from the start register's output. Paths 2 and
3 also pass the hold buffer named above.

Clock skew. On every path the launch clock arrives 19.6 to 88.4 ps later
than the capture clock (launch latency 324.2 to 407.1 ps against 303.8 to
351.0 ps at the end register). On 15 of the twenty this costs more than the
path's wire delay, and only paths 1, 2, 3, 8 and 12 lose more to wires.
Path 1 takes the least time after launch of the twenty (867.9 ps) and still
holds the worst slack, because its start register is clocked at 406.9 ps
and its end register at 318.4 ps, against a mean of 361.2 ps over the
design's 16,708 clock sinks at SS (final stage log). Clock reconvergence
returns 13.9 ps of the skew on path 1, in the final stage's timing report.
The report does not examine the cause. Clock insertion and spread are open
in the README's Status section.

Wires. Net delay is 17.9 to 92.1 ps a path, and up to 79.7 ps of it is on
one swap select. Wire makes up 49.1% of the capacitance on the paths' nets
and up to 66.8% on one path (path 7). The delay that this load adds to the
driving cells is counted in the cell delay, and the report does not
separate it.

Congestion. Global routing ended without overflow, with 40.55% of M2 and
45.33% of M3 in use over the whole die (final congestion report in the
global route stage's log). The report does not measure congestion along
the paths.

Setup margin. Each path also carries the 30 ps setup uncertainty and the
library setup time of the end register (21.8 ps on path 1, in the final
stage's timing report).

The known risk in run 13
------------------------

The data of run 13 do not bear out the risk as stated. Logic depth, not
wire delay, sets the network's worst paths. Net delay from driver to load
is 4.1% of the delay after launch over all twenty paths and 10.6% at most
on any one, while 17 to 21 arcs of logic take 775.8 to 905.2 ps. Global
routing found no overflow. Wires act through load more than through length.
On the three partial merger paths one compare result steers the
multiplexers of a whole 64-bit word pair through a single buffer
(``place6936`` with 66 loads, ``place6727`` with 61), and that one net takes
76.7 to 79.7 ps, most of the wire delay of those paths. The longest wires
(100.4 and 139.9 um) carry the bank read paths of bank 2 from beside the
west column to the north end of the corridor and take 23.7 and 31.4 ps.
The row sorter holds twelve of the twenty paths and loses 2.0 to 3.7% of
their delay in wires. The skew
between launch and capture clocks costs more than wire delay on 15 of the
twenty paths.

Margin on these paths must therefore come from fewer logic levels in the
64-bit compares and the choice, from faster swap selects, or from less
skew between launch and capture. Moving cells closer together can gain at
most the net delay (17.9 to 92.1 ps a path) and the part of the cell delay
that the wire load causes.

Run 10, which built every stage at commit 4a23d2a, led to the same verdict.
Its figures below come from its own network report, global route log and
final stage log.

==========================================  ======================  ======================
figure                                      run 10                  run 13
==========================================  ======================  ======================
design setup WNS at SS                      +0.41 ps, network       +5.84 ps, network
                                            path 1                  path 1
worst network slack                         +0.41 ps, partial       +5.84 ps, partial
                                            merger                  merger
partial merger paths                        16                      3
bank read paths                             3                       3
merge loop paths                            1                       2
row sorter paths                            none                    12
wire share of delay, all twenty             5.1%                    4.1%
largest wire share on one path              8.4%                    10.6%
wire share of capacitance                   46.1%                   49.1%
cell arcs a path                            16 to 20                17 to 21
launch after capture                        52.1 to 101.3 ps        19.6 to 88.4 ps
mean clock arrival at SS                    333.8 ps                361.2 ps
paths with pins outside the corridor        none                    2 (paths 3 and 7)
M2 and M3 in use at global route            40.5% and 45.2%         40.55% and 45.33%
global route overflow                       none                    none
==========================================  ======================  ======================

Not checked
-----------

The report covers setup at the slow corner in functional mode only. It does
not cover hold, the fast corner or scan shift, nor network paths beyond the
twenty worst, such as those of the fill, the scheduler and the bank write
registers. It does not separate the cell delay caused by wire load, measure
routed lengths or measure congestion along the paths, so the share of
corridor tracks that the pass-through bus takes is not known. Why the start
registers of paths 1, 8 and 12 are clocked about 46 ps after the mean was
not examined. The hold buffer on paths 2 and 3 comes from the first ECO
round's hold repair, which judges a new cell with its net unrouted; that
weakness is open in the README's Status section. The report was run once
on run 13's final database.
