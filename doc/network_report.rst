Network path report
===================

The sort-merge network ``u_network`` holds the fill, the row sorter, the
merger with its sixteen merge queues and its partial merger, the scheduler
and the bank ports. It is placed in the corridor between the two bank
columns. In run 10 the west column (banks 0 to 3) stands at x = 61.0 to
69.3 um and the east column (banks 4 to 7) at x = 161.5 to 169.8 um, both
from y = 12.4 to 146.8 um. The east strip, about 16 um wide, lies east of
the east column. The pass-through stages are fixed in the three rows along
the north edge and the three along the south edge, and 147 of the bus's
288 bits have their pins between the two columns, so the crossing from one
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
slow corner. It takes about two minutes. To report another build folder,
give it on the make command line, for example ``make
FLOW_BUILD=/path/to/flow network-report``.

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
late derate of the constraints. Lengths are Manhattan
distances between driver and load pins, not routed lengths. The script
fails in each of these cases:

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

The twenty paths of run 10
--------------------------

The figures below come from run 10, which built every stage with one ``make
signoff`` in a clean clone of commit 4a23d2a. The report was run on its
final database and SPEF afterwards, with the scripts of commit 17a898f. In
that commit ``flow/network_report.tcl`` is unchanged since it was added, and
the timing scripts and the constraints are those of 4a23d2a. The report's
heading marks the checkout as holding uncommitted changes, and which files
they touched was not recorded. Run 10's final database has a setup WNS of
+0.41 ps at the slow corner, and that path is the network's worst (path 1).
The summary is kept in ``doc/network_paths_excerpt.txt``.

The paths fall into three groups (see the specification, section Sort).
Paths are numbered by their rank in the summary.

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - start
     - end
     - slack (ps)
   * - partial merger, rank 0
     - 18
     - choice register (``chosen``)
     - register after rank 0 (``u_partial.stage_in[512]`` to ``[1023]``)
     - 5.86
   * - partial merger, rank 1
     - 1, 2, 5, 8, 14, 15, 16, 19, 20
     - register after rank 0
     - register after rank 1 (``u_partial.stage_in[0]`` to ``[511]``)
     - 0.41 to 6.76
   * - partial merger, rank 2
     - 4, 6, 7, 9, 13, 17
     - register after rank 1
     - ``u_partial.out_words``
     - 2.03 to 5.68
   * - bank read data into the loop
     - 3, 11, 12
     - bank port read data register or pad flag (``u_ports.g_bank[k].data``,
       ``pad_held``)
     - ``b_pop``, ``a_after_b``
     - 0.96 to 4.08
   * - merge loop
     - 10
     - queue head register (``g_lane[3].u_queue_a.head``)
     - ``a_pop``
     - 3.74

A partial merger path crosses one rank of the bitonic merger: a 64-bit
compare of a word pair and the swap multiplexers that its result selects.
Path 18 starts at bit 2 of word 7 in the choice register, which meets word
3 in rank 0. Eight of the nine rank 1 paths start at one bit,
``stage_in[896]`` (word 6, bit 0), whose compare with word 4 steers both
words, and path 19 crosses the same rank for words 1 and 3. The six rank 2
paths start at ``stage_in[384]`` (word 6, bit 0, after rank 1) and end in
bits 57 to 63 of word 6 in ``out_words``.

A bank read path starts at the data register behind a bank's read port, or
at the pad flag that puts the pad word in its place. The word passes the
pad select (``push_data``), the refill select of the queue
(``source_word``) and the compare of the refill word with the other run's
head, and then takes the choice and pop logic. Bank 6's word on paths 3 and
12 is the refill of lane 6's A queue, which meets lane 1's B head
(``u_compare_after_a_source``), so path 3 ends at ``b_pop[1]`` and path 12
at ``a_after_b[6]``. On path 11 the pad flag of bank 7 selects the pad word
for lane 7's B queue, which meets lane 0's A head, and the path ends at
``b_pop[7]``.

The merge loop path runs from a bit of lane 3's A head through the key
compares with lane 4's B head, then through the choice between the compare
results (``a_after_b_next``) to ``a_pop[3]``.

None of the twenty ends in the row sorter, the fill, the scheduler or the
bank write registers, so the sorter and the write buses do not appear among
them. The write bus starts at ``out_words``, where the rank 2 paths end. No
path passes through an SRAM macro, so none rests on the macros'
typical-only views.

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
     - 904.7
     - 866.5
     - 38.2
     - 4.2%
     - 18
     - 48.5%
   * - partial merger, rank 1
     - 848 to 864
     - 787 to 830
     - 20.2 to 72.4
     - 2.4 to 8.4%
     - 16 to 19
     - 38.5 to 54.2%
   * - partial merger, rank 2
     - 902 to 905
     - 867 to 869
     - 34.6 to 36.3
     - 3.8 to 4.0%
     - 18
     - 41.6 to 41.9%
   * - bank read data into the loop
     - 874 to 892
     - 818 to 873
     - 18.9 to 59.0
     - 2.1 to 6.7%
     - 19, 20
     - 45.6 to 74.9%
   * - merge loop
     - 853.9
     - 837.0
     - 16.9
     - 2.0%
     - 19
     - 60.7%
   * - all twenty
     - 848 to 905
     - 16,636.6 in total
     - 892.4 in total
     - 5.1%
     - 356 in total
     - 46.1%

An arc takes about 47 ps on average at the slow corner, and the
clock-to-output arcs of the start registers take 64 to 110 ps. The
slowest, 110.4 ps, is that of ``stage_in[384]``, which drives a 41.5 um
wire on the rank 2 paths.

Where the wires run
~~~~~~~~~~~~~~~~~~~

Apart from path 18, the partial merger paths run north through the middle
of the corridor, between x = 93 and 131 um. The rank 1 paths from ``stage_in[896]`` start
at (107.7, 31.7), their compare stays within about 10 um of it, and two
wires of 18 um carry the result north to y = 66 um. There one buffer
(``place7013`` at (115.7, 69.0)) drives the swap select to 48 loads, up to
the end registers at y = 102 to 110 um on paths 1, 5, 8, 15 and 20. Paths
2, 14 and 16 take another branch of the same select back south to y = 36
to 39 um. The rank 2 paths start at (118.3, 39.0), whose first wire runs
41.5 um north to the compare at y = 80 to 84 um, and they end at y = 112
to 114 um after a select of 33 loads. Path 18 starts at ``chosen[450]`` at
(157.2, 28.2), beside bank 4, and crosses 34 um west before its compare.

The bank read and merge loop paths start in the south half of the corridor
and end near the north end of the columns, where their end registers sit
at x = 124 to 147 um and y = 121 to 128 um. Bank 6's data registers of
paths 3 and 12 stand beside the east column at (156.8, 66.0) and
(157.3, 69.2). Their word runs 45 to 57 um south to y = 12 um and 34 to
39 um west along y = 4 to 11 um into lane 6's compare at x = 99 to 111 um.
One buffered net then takes the result 121.8 um north to the end registers,
so these two paths carry 275 and 280 um of wire. Path 10 climbs from lane
3's head at (124.1, 32.0) to ``a_pop[3]`` at (129.1, 121.4) on four wires
of 16 to 35 um. Path 11 stays by the east column, between y = 98 and
129 um.

Every driver and load pin of the twenty lies between x = 93.4 and 157.8 um,
so no cell of these paths is placed in the east strip.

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
   * - 15
     - ``u_network/u_merger/net7013``
     - (115.7, 69.0)
     - (126.3, 103.3)
     - 44.9
     - 65.3
     - 48
   * - 1
     - ``u_network/u_merger/net7013``
     - (115.7, 69.0)
     - (124.4, 101.7)
     - 41.4
     - 62.9
     - 48
   * - 3, 12
     - ``u_network/u_merger/net6822``
     - (107.8, 20.9)
     - (121.5, 128.9)
     - 121.8
     - 32.6, 33.4
     - 1
   * - 18
     - ``u_network/u_merger/net6884``
     - (122.0, 63.3)
     - (122.1, 93.6)
     - 30.3
     - 27.0
     - 28
   * - 14, 16
     - ``u_network/u_merger/net7019``
     - (113.3, 51.4)
     - (114.4, 36.1)
     - 16.5
     - 25.5
     - 26
   * - 7
     - ``u_network/u_merger/net6999``
     - (120.2, 107.6)
     - (129.2, 113.0)
     - 14.4
     - 20.5
     - 33
   * - 12
     - ``net9491``
     - (152.3, 63.6)
     - (146.8, 11.7)
     - 57.3
     - 12.8
     - 3
   * - 4, 6, 7, 9, 13, 17
     - ``u_network/u_merger/_02404_``
     - (118.3, 39.0)
     - (118.2, 80.3)
     - 41.5
     - 9.6
     - 2
   * - 3
     - ``net9503``
     - (156.9, 48.5)
     - (148.3, 11.7)
     - 45.4
     - 7.8
     - 2
   * - 12
     - ``net3549``
     - (142.5, 4.5)
     - (104.1, 4.1)
     - 38.8
     - 6.1
     - 2
   * - 10
     - ``u_network/u_merger/_21555_``
     - (131.2, 83.6)
     - (130.3, 117.6)
     - 34.8
     - 5.6
     - 1

The swap selects carry the largest wire delays of the twenty mostly because
of their loads. ``net7013`` holds 12.4 fF of wire of the 41.6 fF that it
drives, and ``net6999`` 5.2 of 27.3 fF. The longest wire, ``net6822``, is
nearly all wire (21.2 of 21.7 fF) and takes 33 ps for its 122 um.

What limits the paths
---------------------

Logic depth. Each path has 16 to 20 cell arcs, and cell delay makes up
94.9% of the delay after launch over the twenty paths. The 64-bit compare
up to its buffered result takes 12 arcs and 581 ps on path 1 and 13 arcs
and 601 ps on path 4, measured from the start register's output.

Clock skew. On every path the launch clock arrives 52.1 to 101.3 ps later
than the capture clock (launch latency 352.7 to 402.5 ps against 284.0 to
312.4 ps at the end register), and on all twenty this costs more than the
path's wire delay. The rank 1 paths take 848 to 864 ps after launch, less
than the rank 2 paths (902 to 905 ps), and still hold the worst slack,
because their start registers are clocked at 393.4 to 402.5 ps against a
mean of 333.8 ps over the design's clock sinks at SS (final stage log). Clock reconvergence
returns part of the skew (11.5 ps on path 1, in the final stage's timing
report). The report does not examine the cause. Clock insertion and spread
are open in the README's Status section.

Wires. Net delay is 16.9 to 72.4 ps a path, and up to 65.3 ps of it is on
one swap select. Wire makes up 46.1% of the capacitance on the paths' nets
and up to 74.9% on the bank read paths. The delay that this load adds to
the driving cells is counted in the cell delay, and the report does not
separate it.

Congestion. Run 10's global route ended without overflow, with 40.5% of
M2 and 45.2% of M3 in use over the whole die (final congestion report in
its global route log). The report does not measure congestion along the
paths.

Setup margin. Each path also carries the 30 ps setup uncertainty and the
library setup time of the end register (21.8 ps on path 1, in the final
stage's timing report).

The known risk in run 10
------------------------

The data of run 10 do not bear out the risk as stated. Logic depth, not
wire delay, sets the network's worst paths. Net delay from driver to load
is 5.1% of the delay after launch over all twenty paths and 8.4% at most on
any one, while 16 to 20 arcs of logic take 787 to 873 ps. Global routing
found no overflow. Wires act through load more than through length. The
largest wire delays are on the swap selects, where one compare result
steers the multiplexers of a whole 64-bit word pair through a buffer tree,
and the longest wires stretch the bank read paths over the corridor's
height. Both kinds are driven by inserted buffers (``place7013``,
``place6999``, ``place6822``). The skew between launch and capture clocks
costs more than wire delay on every path, and most on the rank 1 paths that
hold the design's worst slack.

Margin on these paths must therefore come from fewer logic levels in the
64-bit compares and the choice, from a faster swap select, or from less
skew between launch and capture. Moving cells closer together can gain at
most the net delay (16.9 to 72.4 ps a path) and the part of the cell delay
that the wire load causes.

Run 09, whose stages through detailed routing were built at commit 6d41a58
and whose ECO rounds at 3cee1ce and 7a8f936, led to the same verdict. Its
figures below come from its own network report and global route log.

======================================  ======================  ======================
figure                                  run 09                  run 10
======================================  ======================  ======================
design setup WNS at SS                  +0.43 ps, outside       +0.41 ps, network
                                        the network             path 1
worst network slack                     +1.33 ps, merge loop    +0.41 ps, partial
                                                                merger
merge loop, bank read, partial merger   2, 6 and 12 paths       1, 3 and 16 paths
wire share of delay, all twenty         4.7%                    5.1%
largest wire share on one path          6.8%                    8.4%
wire share of capacitance               50.3%                   46.1%
cell arcs a path                        16 to 21                16 to 20
launch after capture                    46.5 to 75.9 ps         52.1 to 101.3 ps
paths with pins in the east strip       4                       none
M2 and M3 in use at global route        37.3% and 47.8%         40.5% and 45.2%
global route overflow                   none                    none
======================================  ======================  ======================

Not checked
-----------

The report covers setup at the slow corner in functional mode only. It does
not cover hold, the fast corner or scan shift, nor network paths beyond the
twenty worst, such as those of the row sorter and the bank write registers.
It does not separate the cell delay caused by wire load, measure routed
lengths or measure congestion along the paths, so the share of corridor
tracks that the pass-through bus takes is not known. The report was not
rerun from a clean checkout of 17a898f.
