Run 10: pass-through rows, clock gate clones and scan order by clock arrival
============================================================================

Run 09 closed setup, hold and IR drop, but it left about 10,000 hold
buffers in the layout, two sign-off checks open (one slew pin on the
pass-through bus and clock slew on ten gated leaves), the own clock check
over its aims, and 74 markers in the router's report after its second ECO
round. This run fixes each of those at its cause. The changes were judged
on run 09's netlist in scratch trials at placement, clock tree and global
route, and run 10 then rebuilt every stage with one ``make signoff`` in a
clean clone of commit 4a23d2a, untouched while it ran.

Pass-through rows
-----------------

Left to the placer, 169 of the 288 second-stage flip-flops sat by the
north edge (run 08), and the output nets ran up to 152 um to their pins.
``flow/place.tcl`` now fixes both stages before global placement: bit i of
the first stage in row i mod 3 along the north edge at its pin's x, and of
the second stage likewise along the south edge. The floorplan check fails a
flip-flop that leaves its rows, lies more than 10 um from its pin or breaks
the bit order, and ``make check-fail-demos`` shows it failing on two
first-stage flip-flops swapped (2 off the column, 2 out of order, worst
offset 149.8 um). In trial exp1 the first stage lay at most 7.9 um from its
pins (bits 0 to 11 sit east of the pose table's keep-out) and the second at
most 1.1 um. Placement also came out better:

========================  ===============  ===============
after placement           run 09           trial exp1
========================  ===============  ===============
setup WNS at SS           -226.3 ps        -194.8 ps
setup TNS at SS           -7,839 ps        -3,240 ps
========================  ===============  ===============

Clock gates and the scan order
------------------------------

Each clock gate now gets a clone for every group of its registers within
30 um (161 gates, 482 clones in exp1), so no gated leaf spans the corridor.
After the tree, ``order_scan_chains`` stitches each band again by clock
arrival. A first version ordered single flip-flops in 10 ps windows of
arrival and snaked by x within a window. It left 6,498 hold buffers on
scan paths (exp1), and a timing session on exp1's tree showed why:

.. code-block:: text

   SI endpoints under 10 ps: 6519, others: 1709
     slack -40 to -5: 1237
     slack 0: 1971
     slack 5: 3311

Most scan inputs already met hold by 0 to 10 ps and took a buffer only for
the 10 ps repair margin, and within a window half of the hops went to a
flip-flop clocked a little later. The second version groups the flops by
clock leaf, walks the leaves in windows from the latest, and runs through
each leaf from its latest flip-flop to its earliest; the tree and
global-route repairs take the ECO rounds' 5 ps margin.

=====================================  ===========  ===========  ===========
at the clock tree stage                trial exp1   trial exp2   run 10
=====================================  ===========  ===========  ===========
hold buffers, functional paths         927          845          677
hold buffers, scan paths               6,498        757          649
setup WNS at SS                        -2.5 ps      -0.7 ps      -0.7 ps
hold WNS at FF                         +8.8 ps      +4.8 ps      +3.3 ps
latest clock arrival at SS (estimate)  395.4 ps     395.4 ps     381.3 ps
=====================================  ===========  ===========  ===========

At global route exp2 gave setup -1.3 ps, hold +4.2 ps and 1,859 hold
buffers with no overflow, and run 10 gave setup +0.2 ps, hold +4.0 ps and
1,544 hold buffers (727 functional, 817 scan), again with no overflow.

Router markers
--------------

Run 09's 74 markers (44 shorts, 30 spacing markers on M1 to M5 and V4) lay
along the nets rerouted in its second ECO round, 70 of them within 0.15 um
of one router tile edge. None was in the database or the GDS. The first
``detailed_route`` call had stopped on DRT-1231, and the retry in the same
session started from its state: ``Completing 10% with 74 violations``, then
74 in every iteration from the second to the sixtieth, each taking no time.
``flow/eco2.tcl`` now routes every attempt in a new OpenROAD session
(``flow/eco2_route.tcl``). On run 09's first-round database (trial exp_e2)
the first attempt stopped on DRT-1231 at the same pin, and the second
started with ``Completing 10% with 0 violations`` and ended with none.
Every routing stage now fails when the router's report lists a marker.

Run 10
------

``make signoff`` ran in a clean clone of 4a23d2a in 150 minutes, on four
threads and eight for detailed routing. Every routing stage ended with no
marker (``Route: no marker left`` after the first route, the first ECO
round and the second, which needed one attempt). The first ECO round took
setup from -15.6 to -11.1 ps and the second mended 18 hold endpoints and
swapped 38 cells to another threshold flavour. The whole ``signoff run``
ended in ``SIGNOFF FAIL market_pag (not signed off): 26 passed; failed:
electrical, record; open: clocks``. ``electrical`` failed only on the
pending row of run 09's slew pin (``nothing fails under the pending row``),
and ``record`` on ``power_mw: 116.05, recorded as 110.12 (within 2.2)``.

====================================  ================  ================
figure                                run 09            run 10
====================================  ================  ================
setup WNS at SS (sign-off)            +0.43 ps          +0.42 ps
hold WNS at FF (sign-off)             +2.8 ps           +5.0 ps
placed cells                          89,464            83,579
hold buffers                          about 10,000      1,592
cell area                             14,078 um2        13,869 um2
worst signal slew at SS               0.325 ns          0.264 ns
clock slew at TT, pins over 60 ps     10 (70.9 ps)      3 (81.5 ps)
sign-off port skew at SS              35 ps             43.6 ps
own check: latest arrival at SS       462.3 ps          470.1 ps
own check: port-register spread SS    53.6 ps           72.6 ps
IR drop, VDD                          1.31%             1.38%
router markers after the last round   74                0
power on the workload                 110.3 mW          116.1 mW
====================================  ================  ================

The hold buffers split into 727 on functional paths and 865 on scan paths.
The placed cells are 57,514 logic, 16,699 scan flip-flops, 49 scan gates and
buffers, 3,626 clock tree cells (643 of them clock gates), 1,592 hold
buffers and 4,099 repair and port buffers.

What is left
------------

Clock slew. The worst of the 3 pins,
``u_network/u_merger/g_lane[2].u_queue_b.read_select[2][0]$_SDFF_PP0_/CLK``,
hangs on ``clknet_4_3_0_clk_regs``, the net of a level-4 tree buffer
(``BUFx12`` at 57.8, 54.3 um) that also drives six leaf buffers and the
clock buffer of bank 1, spread over 33 x 27 um. A flip-flop should never sit
on a trunk net; the next change is to find such sinks after the tree and
move them onto the nearest leaf.

Clock insertion and the port-register spread. The latest flip-flop,
``u_network/u_merger/g_lane[2].u_queue_b.rest[94]``, is clocked at 470.1
ps at SS. The clones made the gated branches shorter at the tree stage
(latest 381.3 ps against run 09's 441.9), but global routing gave 466.5
ps, and this was not traced further. The second pass-through stage along
the south edge is now the latest port register, which widened the own
spread to 72.6 ps; sign-off's rule still passes at 43.6 ps against 50.
This is the third attempt on the own check's aims, which stay listed.

After the run, ``make views`` and ``make check-views`` (scripts of commit
17a898f, and again at 35b7b44) were run on run 10's final database, and the check passed: 893
signal pins agree across the LEF, the three Liberty models, both netlists,
the SPEF and both SDCs, and the LEF outline matches the GDS. The Liberty
models give 429.4, 321.3 and 261.5 ps of clock insertion at SS, TT and FF.
``make network-report`` was run on it too (``doc/network_report.rst``). The
release, a tagged commit rebuilt in one piece, was not made.
