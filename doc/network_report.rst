Network path report
===================

The sort-merge network ``u_network`` holds the fill, the row sorter, the
merger with its sixteen merge queues and its partial merger, the scheduler
and the bank ports. It is placed in the corridor between the two bank
columns. In run 09 the west column (banks 0 to 3) stands at x = 61.0 to
69.3 um and the east column (banks 4 to 7) at x = 161.5 to 169.8 um, both
from y = 12.4 to 146.8 um. The east strip, about 16 um wide, lies east of
the east column. Every network stage exchanges whole 64-bit records across
lanes, and the read and write buses of all eight banks meet in the
corridor, so wire delay and congestion were expected to set the network's
timing rather than its logic depth. The network report measures this on
the routed design.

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

The twenty paths of run 09
--------------------------

The figures below come from run 09, whose stages through detailed routing
were built at commit 6d41a58 and whose ECO rounds at 3cee1ce and 7a8f936.
Its final database has a setup WNS of +0.43 ps at the slow corner, on a
path outside the network. The network's worst endpoint has +1.33 ps. An
excerpt of the summary is kept in ``doc/network_paths_excerpt.txt``.

The paths fall into three groups (see the specification, section Sort).
Paths are numbered by their rank in the summary.

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - start
     - end
     - slack (ps)
   * - merge loop
     - 1, 15
     - queue head register (``g_lane[i].u_queue_a.head``, ``u_queue_b.head``)
     - ``a_pop``, ``b_pop``
     - 1.33, 7.12
   * - bank read data into the loop
     - 2, 3, 4, 5, 10, 18
     - bank port read data register (``u_ports.g_bank[k].data``)
     - ``a_pop``, ``b_pop``, ``a_after_b``
     - 1.34 to 7.69
   * - partial merger
     - 6 to 9, 11 to 14, 16, 17, 19, 20
     - ``chosen`` or a rank register (``u_partial.stage_in``)
     - next rank register or ``u_partial.out_words``
     - 2.83 to 8.46

A merge loop path runs from a head register through one of the five 69-bit
key compares of its lane pair, then through the choice between the compare
results (``a_after_b_next``) to a pop flag. Lane ``i`` compares its A head
with the B head of lane ``W-1-i``, so the B head of lane 6 on path 1 ends
at ``b_pop[6]`` by way of lane 1's compare.

A bank read path starts at the data register behind a bank's read port. The
word passes the pad select (``push_data``), the refill select of the queue
(``source_word``) and the compare of the refill word with the other run's
head (``u_compare_after_a_source`` or ``u_compare_after_b_source``), and
then takes the same choice and pop logic. Bank 4's word, for example, is the
refill of lane 4's B queue, which meets lane 3's A head, so path 4 ends at
``a_pop[3]``.

A partial merger path crosses one rank of the bitonic merger: a 64-bit
compare of a word pair and the swap multiplexers that its result selects.
Path 20 starts at the choice register and ends in the register after rank 0
(``stage_in[512]`` to ``stage_in[1023]`` in the netlist). Paths 9, 11 to
13, 16, 17 and 19 cross rank 1 into ``stage_in[0]`` to ``stage_in[511]``,
and paths 6 to 8 and 14 cross rank 2 into ``out_words``.

None of the twenty ends in the row sorter, the fill, the scheduler or the
bank write registers, so the write buses do not appear among them. No path
passes through an SRAM macro, so none rests on the macros' typical-only
views.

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
   * - merge loop
     - 888 to 903
     - 870 to 873
     - 17.8, 29.8
     - 2.0, 3.3%
     - 18, 19
     - 67, 75%
   * - bank read data into the loop
     - 874 to 909
     - 826 to 874
     - 20.0 to 58.3
     - 2.2 to 6.4%
     - 17 to 20
     - 56 to 75%
   * - partial merger
     - 879 to 902
     - 820 to 873
     - 27.5 to 60.0
     - 3.1 to 6.8%
     - 16 to 21
     - 26 to 59%
   * - all twenty
     - 874 to 909
     - 16,996.6 in total
     - 836.2 in total
     - 4.7%
     - 379 in total
     - 50.3%

An arc takes about 45 ps on average at the slow corner, and the
clock-to-output arcs of the start registers take 65 to 112 ps.

Where the wires run
~~~~~~~~~~~~~~~~~~~

The merge loop and bank read paths run along the corridor from south to
north. Their start registers lie at y = 14 to 74 um (the lane 6 B head of
path 1 at (85.0, 13.9), bank 6's data register of path 2 at
(158.8, 73.8)), and their end registers sit together near the north end of
the columns, at x = 117 to 152 um and y = 120 to 129 um. Each of these
paths has two to five wires longer than 20 um. Some loop cells and
registers are placed in the east strip, beyond the east column: two gates
of paths 3 and 18 at x = 185 um, the lane 7 A head of path 15 at
(173.7, 32.0) and ``chosen[0]`` of path 20 at (182.4, 30.6). Paths 3 and
18 cross the east column and come back on 141 um of wire.

Apart from path 20, which starts in the east strip, the partial merger
paths stay between x = 78 and 124 um. Their largest wire delays are on the
swap selects, where one compare result drives the multiplexers of a whole
word pair through a buffer tree.

The longest wires, as ``network_paths.txt`` gives them:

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
     - ``u_network/u_merger/net6665``
     - (122.4, 32.3)
     - (122.1, 119.8)
     - 87.8
     - 18.6
     - 1
   * - 1
     - ``u_network/u_merger/_23398_``
     - (80.7, 4.5)
     - (126.1, 5.0)
     - 45.9
     - 6.7
     - 1
   * - 2, 5
     - ``u_network/u_merger/net6378``
     - (110.1, 21.2)
     - (115.4, 131.9)
     - 116.0
     - 37.2
     - 1
   * - 2, 5
     - ``net9023``
     - (155.6, 57.7)
     - (145.5, 14.7)
     - 53.0
     - 10.2
     - 3
   * - 3
     - ``u_network/u_merger/net6725``
     - (144.8, 98.7)
     - (185.0, 72.2)
     - 66.7
     - 10.8
     - 2
   * - 3
     - ``u_network/u_merger/_24589_``
     - (185.8, 65.5)
     - (145.2, 99.0)
     - 74.1
     - 13.1
     - 1
   * - 15
     - ``u_network/u_merger/_25192_``
     - (175.8, 66.6)
     - (146.0, 110.0)
     - 73.2
     - 9.9
     - 1
   * - 20
     - ``u_network/u_merger/net10000``
     - (182.5, 31.2)
     - (116.1, 31.5)
     - 66.6
     - 8.7
     - 1
   * - 20
     - ``u_network/u_merger/net6514``
     - (125.8, 90.6)
     - (118.1, 37.7)
     - 60.6
     - 32.2
     - 12
   * - 6
     - ``u_network/u_merger/net6405``
     - (95.6, 77.1)
     - (82.0, 74.1)
     - 16.6
     - 53.5
     - 68
   * - 11
     - ``u_network/u_merger/net6561``
     - (118.8, 65.2)
     - (123.9, 99.0)
     - 38.8
     - 50.0
     - 55

The two selects of paths 6 and 11 carry the largest single wire delays of
the twenty, mostly because of their loads: their wires hold 9.4 and
13.6 fF of the 54.3 and 46.6 fF that they drive.

What limits the paths
---------------------

Logic depth. Each path has 16 to 21 cell arcs, and cell delay makes up
95.3% of the delay after launch over the twenty paths.

Clock skew. On every path the launch clock arrives 46.5 to 75.8 ps later
than the capture clock (launch latency 371 to 404 ps against 304 to 341 ps
at the end register). On 17 of the 20 paths this costs more than all the
path's wire delay. Clock reconvergence returns about 5 ps of it (5.05 ps on
path 1). The report does not examine the cause. Clock insertion and spread
are open in the README's Status section.

Wires. Net delay is 17.8 to 60.0 ps a path. Wire makes up half of the
capacitance on the paths' nets and up to 75% on the merge loop and bank
read paths. The delay that this load adds to the driving cells is counted
in the cell delay, and the report does not separate it.

Congestion. Run 09's global route ended without overflow, with 37.3% of M2
and 47.8% of M3 in use over the whole die (final congestion report in its
global route log). The report does not measure congestion along the paths.

Setup margin. Each path also carries the 30 ps setup uncertainty and the
library setup time of the end register (18.2 ps on path 1).

The known risk in run 09
------------------------

The data of run 09 do not bear out the risk as stated. Logic depth, not
wire delay, sets the network's worst paths. Net delay from driver to load
is 4.7% of the delay after launch over all twenty paths and 6.8% at most on
any one, while 16 to 21 arcs of logic take 820 to 874 ps. Wires act
indirectly. They make up half the capacitance that the paths' gates drive,
they stretch the merge loop over the corridor's height and into the east
strip, and the longest of them are driven by inserted buffers
(``place6665``, ``place6378``, ``place10000``). The skew between launch and
capture clocks costs more than wire delay on most paths.

Margin on these paths must therefore come from fewer logic levels in the
key compares and the choice, or from less skew between launch and capture.
Moving cells closer together can gain at most the net delay (17.8 to
60.0 ps a path) and the part of the cell delay that the wire load causes.

Not checked
-----------

The report covers setup at the slow corner in functional mode only. It does
not cover hold, the fast corner or scan shift, nor network paths beyond the
twenty worst, such as those of the row sorter and the bank write registers.
It does not separate the cell delay caused by wire load, measure routed
lengths or measure congestion along the paths.
