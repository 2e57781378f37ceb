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
``make FLOW_BUILD=/path/to/flow network-report``. ``make
eco-network-report`` reports the start flag ECO's database in
``build/eco``. On run 17's, it lists the same twenty paths with the same
slacks as on run 16's.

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

The twenty paths of run 16
--------------------------

The figures below come from run 16, which built every stage with one ``make
signoff`` in a clean clone of commit d456035. The report was run on a copy
of its final database and SPEF with the scripts of commit f3dc4f8, whose
report script is unchanged from d456035. Run 16's final
database has a setup WNS of +25.33 ps at the slow corner, on a path of the
lane (``u_lane/s3_carry[1]`` to ``u_lane/s4_total[19]``), and the network's
worst path (path 1) holds +26.74 ps. The summary is kept in
``doc/network_paths_excerpt.txt``.

The paths fall into three groups (see the specification, section Sort).
Paths are numbered by their rank in the summary.

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - start
     - end
     - slack (ps)
   * - partial merger, rank 1
     - 1 to 4, 11, 13, 15, 17 to 19
     - register after rank 0 (``u_partial.stage_in[897]``, ``[576]``)
     - register after rank 1 (``u_partial.stage_in[0]`` to ``[511]``)
     - 26.74 to 32.63
   * - bank read data into the loop
     - 9
     - bank port read data register (``u_ports.g_bank[3].data``)
     - ``b_pop``
     - 30.84
   * - row sorter
     - 5 to 8, 10, 12, 14, 16, 20
     - row register (``u_sorter/held``)
     - row register
     - 29.17 to 32.65

A partial merger path crosses rank 1 of the bitonic merger: a 64-bit
compare of a word pair and the swap multiplexers that its result selects.
Paths 1, 2, 11, 13 and 18 start at ``stage_in[897]`` (word 6, bit 1, after
rank 0) and end in words 6 and 4 after rank 1. Paths 3, 4, 15, 17 and 19
start at ``stage_in[576]`` (word 1, bit 0) and end in word 3. None of the
twenty crosses rank 0 or rank 2, and none belongs to the merge loop.

Path 9 starts at the read data register of bank 3's port and ends at
``b_pop[3]``. The row sorter paths start at two bits of the row register,
``held[151]`` (paths 5 to 8 and 12) and ``held[256]`` (paths 10, 14, 16
and 20), and end in the row register.

None of the twenty ends in the fill, the scheduler or the bank write
registers, so the write buses do not appear among them. No path passes
through an SRAM macro, so none rests on the macros' typical-only views.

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
   * - partial merger, rank 1
     - 870.9 to 900.0
     - 834.4 to 863.3
     - 22.1 to 43.1
     - 2.5 to 4.9%
     - 17 to 20
     - 36.7 to 48.7%
   * - bank read data into the loop
     - 883.1
     - 845.9
     - 37.2
     - 4.2%
     - 20
     - 66.1%
   * - row sorter
     - 876.6 to 881.3
     - 839.5 to 847.3
     - 29.4 to 39.4
     - 3.4 to 4.5%
     - 14, 17
     - 50.5 to 55.3%
   * - all twenty
     - 870.9 to 900.0
     - 16,935.4 in total
     - 717.6 in total
     - 4.1%
     - 342 in total
     - 48.2%

An arc takes about 50 ps on average at the slow corner, and the
clock-to-output arcs of the start registers take 67.6 to 98.9 ps. The
slowest arc of all, 100.3 ps, is a buffer of the row sorter
(``u_network/u_sorter/place7133``, ``BUFx3``) on paths 10, 14, 16 and 20.

What limits the paths
---------------------

Logic depth. Each path has 14 to 20 cell arcs, and cell delay makes up
95.9% of the delay after launch over the twenty paths.

Clock skew. On every path the launch clock arrives 34.2 to 45.0 ps later
than the capture clock (launch latency 254.9 to 260.9 ps against 211.2 to
223.3 ps at the end register), against a mean of 234.0 ps over the design's
16,818 clock sinks at SS (final stage log). On 18 of the twenty this costs
more than the path's wire delay, and only paths 1 and 2 lose more to wires.
The flow's own clock check takes the same twenty paths and reads their skew
less clock reconvergence as 19.0 to 35.9 ps at the slow corner, 15 of them
over its aim of 25 ps.

Wires. Net delay is 22.1 to 43.1 ps a path. The largest single wire delays
are on swap selects that drive 27 to 34 loads. The select
``u_network/u_merger/net6767`` (30 loads) takes 25.4 to 34.1 ps on paths 3,
4, 15 and 19, and the sorter's ``u_network/u_sorter/net7134`` (34 loads)
22.0 ps on paths 10, 14, 16 and 20. The longest wire of the twenty,
``u_network/net10065`` on path 9, carries bank 3's word 92.1 um from
beside the west column at (80.9, 116.5) to (107.4, 50.9) um and takes
24.4 ps. Every driver and load pin of the twenty lies in the corridor,
between x = 75.7 and 137.8 um. Wire makes up 48.2% of the capacitance on
the paths' nets and up to 66.1% on one path (path 9).

Congestion. Global routing ended without overflow, with 40.21% of M2 and
45.32% of M3 in use over the whole die (final congestion report in the
global route stage's log). The report does not measure congestion along
the paths.

Setup margin. Each path also carries the 30 ps setup uncertainty and the
library setup time of the end register.

The known risk in run 16
------------------------

As in run 13, the data of run 16 do not bear out the risk as stated. Logic
depth, not wire delay, sets the network's worst paths. Net delay from
driver to load is 4.1% of the delay after launch over all twenty paths and
4.9% at most on any one, while 14 to 20 arcs of logic take 834.4 to 863.3
ps. Global routing found no overflow, and no pin of the twenty leaves the
corridor. Wires act mostly through the load of the swap selects, and the
skew between launch and capture clocks costs more than wire delay on 18 of
the twenty paths.

Margin on these paths must therefore come from fewer logic levels in the
64-bit compares, from faster swap selects, or from less skew between launch
and capture. Moving cells closer together can gain at most the net delay
(22.1 to 43.1 ps a path) and the part of the cell delay that the wire load
causes.

Runs 10 and 13 led to the same verdict. The figures below come from each
run's own network report, global route log and final stage log.

==========================================  ==================  ==================  ==================
figure                                      run 10              run 13              run 16
==========================================  ==================  ==================  ==================
design setup WNS at SS                      +0.41 ps, network   +5.84 ps, network   +25.33 ps, lane
                                            path 1              path 1
worst network slack                         +0.41 ps, partial   +5.84 ps, partial   +26.74 ps, partial
                                            merger              merger              merger
partial merger paths                        16                  3                   10
bank read paths                             3                   3                   1
merge loop paths                            1                   2                   none
row sorter paths                            none                12                  9
wire share of delay, all twenty             5.1%                4.1%                4.1%
largest wire share on one path              8.4%                10.6%               4.9%
wire share of capacitance                   46.1%               49.1%               48.2%
cell arcs a path                            16 to 20            17 to 21            14 to 20
launch after capture                        52.1 to 101.3 ps    19.6 to 88.4 ps     34.2 to 45.0 ps
mean clock arrival at SS                    333.8 ps            361.2 ps            234.0 ps
paths with pins outside the corridor        none                2 (paths 3 and 7)   none
M2 and M3 in use at global route            40.5% and 45.2%     40.55% and 45.33%   40.21% and 45.32%
global route overflow                       none                none                none
==========================================  ==================  ==================  ==================

Not checked
-----------

The report covers setup at the slow corner in functional mode only. It does
not cover hold, the fast corner or scan shift, nor network paths beyond the
twenty worst, such as those of the fill, the scheduler and the bank write
registers. It does not separate the cell delay caused by wire load, measure
routed lengths or measure congestion along the paths, so the share of
corridor tracks that the pass-through bus takes is not known. The report
was run once on run 16's final database.
