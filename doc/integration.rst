Market-PAG integration notes
============================

Market-PAG is one flat hard macro, ``market_pag``, in ASAP7. The SoC
carries one instance, clocked at 1.0 GHz by its only clock, ``clk``. Points
enter on the west edge, voxels leave on the east edge, and a 288-bit
camera-to-NPU bus of the vision subsystem crosses the block from north to
south. What the ports do is given in the Market-PAG interface
specification.

Outline and pins
----------------

The die is 190.134 x 159.300 um, with east-west the longer side (aspect
1.19), and the core is inset by 2.16 um on every side. Both sides are a
whole number of placement rows (0.270 um) and sites (0.054 um). The pin map
below is for the block placed in R0. Positions are pin centres from the
south-west corner of the die, and every signal pin reaches 0.240 um into
the die from its edge.

.. list-table::
   :header-rows: 1
   :widths: 8 8 52 32

   * - edge
     - layer
     - pins, in order
     - position
   * - west
     - M4
     - ``pt_tdata[0]`` to ``[127]``, ``pt_tkeep[0]`` to ``[15]``,
       ``pt_tuser[0]``, ``pt_tuser[1]``, ``pt_tlast``, ``pt_tvalid``,
       ``pt_tready``, from south to north
     - y 4.140 to 124.812 um, about 0.82 um apart
   * - west
     - M6
     - ``rst_n``, ``clk``, ``scan_en``, from south to north
     - y 78.672, 79.632 and 80.656 um
   * - west
     - M6
     - ``scan_in[0]`` to ``[15]``, from south to north
     - y 6.992 to 152.272 um, about 9.69 um apart
   * - east
     - M4
     - ``vx_tdata[0]`` to ``[127]``, ``vx_tuser[0]``, ``vx_tuser[1]``,
       ``vx_tlast``, ``vx_tvalid``, ``vx_tready``, from south to north
     - y 4.140 to 155.148 um, about 1.15 um apart
   * - east
     - M6
     - ``scan_out[0]`` to ``[15]``, from south to north
     - the height of ``scan_in`` of the same index
   * - north
     - M5
     - ``cam_npu_in[0]`` to ``[287]``, from west to east
     - x = 5.532 + 0.624 i um for bit i
   * - south
     - M5
     - ``cam_npu_out[0]`` to ``[287]``, from west to east
     - the x of ``cam_npu_in`` of the same bit
   * - top
     - M8, M9
     - ``VDD``, ``VSS``
     - straps over the core (see Power)

Each bus is spread evenly between its first and last pin, and each pin is
then moved to the nearest routing track. The point stream stops at
y = 124.8 um because the pose table fills the north-west corner of the
core. Place the SoC's DMA by the west edge and the NPU's front end towards
the east edge, since the port budgets below assume that.

Pass-through bus
----------------

``cam_npu_out[i]`` equals ``cam_npu_in[i]`` two rising edges of ``clk``
later. Bit 0 is westmost on both edges, and bit i leaves on the south edge
at exactly the x at which it enters on the north edge, so the bus keeps the
neighbours' bit order and runs straight through the block. The block does
not look at the bus. Neither stage is reset or clock-gated, and the
latency holds throughout reset.

The first stage is fixed in the three rows along the north edge, under the
input pins, and the second in the three rows along the south edge, above
the output pins. Bit i takes row i mod 3 within 10 um of its pin's x. The
wires from the pins to the stages are therefore short, and the one path
across the die runs from the first stage to the second inside the block.

While ``scan_en`` is high, both stages shift scan data like every other
flip-flop, and ``cam_npu_out`` then carries chain data, not the bus.

Port budgets
------------

A budget is the part of the 1 ns period that the SoC takes outside the
block. It counts from the clock edge at the block's mean clock arrival at
its registers, not from the edge at the ``clk`` pin. For an input it is the
latest time after that edge at which the data may reach the pin. For an
output it is the time that your side needs from the pin to the setup of
your capturing register. The minimum is 0 on every port. An input must not
change before that edge, and an output may change right after it, which
your capturing register must tolerate.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 40

   * - ports
     - dir
     - budget
     - assumed outside the block
   * - ``pt_tdata``, ``pt_tkeep``, ``pt_tuser``, ``pt_tlast``,
       ``pt_tvalid``
     - in
     - 450 ps
     - the DMA alongside the west edge
   * - ``pt_tready``
     - out
     - 450 ps
     - the DMA alongside the west edge
   * - ``vx_tdata``, ``vx_tuser``, ``vx_tlast``, ``vx_tvalid``
     - out
     - 550 ps
     - the NPU front end across the die
   * - ``vx_tready``
     - in
     - 550 ps
     - the NPU front end across the die
   * - ``cam_npu_in``
     - in
     - 500 ps
     - the camera side of the vision subsystem
   * - ``cam_npu_out``
     - out
     - 500 ps
     - the NPU side of the vision subsystem
   * - ``rst_n``
     - in
     - 500 ps
     - the SoC's reset register beside the block
   * - ``scan_in``
     - in
     - 2000 ps
     - held constant in functional operation
   * - ``scan_en``
     - in
     - none
     - held low in functional operation, where it is not timed; its budget
       is that of scan shift
   * - ``scan_out``
     - out
     - 2000 ps
     - constant 0 in functional operation
   * - every input, in scan shift
     - in
     - 2000 ps
     - the tester, 20% of the 10 ns shift period; ``scan_en`` too, which
       the tester takes low around each capture cycle
   * - every output, in scan shift
     - out
     - 2000 ps
     - the tester, 20% of the 10 ns shift period

Every input except ``clk`` is timed as driven by a ``BUFx2_ASAP7_75t_R``,
and every output as loaded with 10 fF. Each port connects to a buffer
beside its pin. The block's Liberty views are written with no driving cell
on any input, ``clk`` included, so their setup and hold arcs hold only the
block's own delays from the pin: your timing adds the delay of your
driver.

The block's own timing covers the offset of each port register from the
mean clock arrival, and you need not allow for it. The block has 958 port
registers, all of them flip-flops: 576 in the pass-through, 250 at the
point stream input, 130 at the voxel stream output and 2 in the reset
logic. Sign-off requires every port register to be clocked within 50 ps of
the mean at every corner, and the clock table below gives the farthest
offsets of run 16 (commit d456035).

Clock
-----

``clk`` runs at 1.0 GHz in functional operation, timed at SS (0.63 V,
100 C), and at 100 MHz in scan shift. Balance your tree so that your
registers on the block's ports are clocked at the arrival at the ``clk``
pin plus the block's mean insertion delay at the same corner. That is the
edge from which the port budgets count.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - corner
     - mean arrival at the registers
     - latest arrival at a register
     - farthest port register from the mean
   * - SS
     - 234.0 ps
     - 273.4 ps
     - 13.4 ps
   * - TT
     - 188.0 ps
     - not measured
     - 11.3 ps
   * - FF
     - 164.8 ps
     - 192.9 ps
     - 11.1 ps

The figures are from the routed layout of run 16 (commit d456035),
measured from the ``clk`` pin. The means and the port register offsets are
sign-off's. The latest arrivals come from the flow's own clock check, which
runs at SS and FF only, and at both corners belong to a merge-queue
flip-flop of the network (``u_network/u_merger/g_lane[4].u_queue_b.head[60]``).
The farthest port registers are a stream-in skid buffer register
(``u_stream_in/u_skid_buffer.main_data[103]``), early at SS, and a
second-stage pass-through flip-flop (``u_passthru/south_stage_inverted[130]``),
late at TT and FF.

The block is timed with ``clk`` driven by a ``BUFx4_ASAP7_75t_R``. Drive
the pin from a buffer at least that strong, placed close to the pin, so
that the transition at the pin is no slower than the block was timed
with. The block's timing includes 30 ps of setup and 8 ps of hold
uncertainty on ``clk``, which must cover the jitter of the clock that you
deliver.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Drive it from a
register clocked by ``clk``, within its 500 ps budget, and hold it low for
at least 16 cycles. The block registers the pin once and resets its units
through a two-stage tree. The logic needs four of the 16 cycles, and the
rest is margin.

If ``rst_n`` is low at rising edge k and high again from edge j on, the
ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - ports
     - during reset
     - after reset
   * - ``pt_tready``, ``vx_tvalid``
     - low from edge k, and no transfer completes after edge k
     - the first transfer on either stream can complete at edge j+4
   * - ``vx_tlast``, ``vx_tuser``
     - 0 from edge k+3
     - 0 until the first beat is loaded
   * - ``cam_npu_out``
     - ``cam_npu_in`` of two edges earlier
     - ``cam_npu_in`` of two edges earlier
   * - ``scan_out``
     - 0 while ``scan_en`` is low
     - 0 while ``scan_en`` is low

Reset discards all data in flight, and a voxel packet cut by reset ends
without ``vx_tlast``. EDGE, ORIGIN and the error flag return to their reset
values. The pose table keeps its contents, since the SRAM is not reset.
After reset the block accepts and discards point beats until the first
column header.

Scan
----

Every flip-flop is on one of 16 scan chains, 16,699 flip-flops in all in
release 1.1 and 16,701 in releases 1.2 and 1.3, whose start flag ECO adds
two spare flip-flops to chains 11 and 14.
Chain i enters on ``scan_in[i]`` on the west edge and leaves on
``scan_out[i]`` on the east edge at the same height. Chain 0 holds the
southernmost sixteenth of the flip-flops and chain 15 the northernmost. An
AND gate with ``scan_en`` sits at each end of every chain. While
``scan_en`` is low the chains ignore ``scan_in``, and every ``scan_out`` is
0.

To shift, hold ``scan_en`` high and run ``clk`` at up to 100 MHz (10 ns
period), within the 2000 ps budgets above. The clock gates take
``scan_en`` as their test enable, and gated flip-flops shift too. Capture
cycles run with ``scan_en`` low. Their data paths are covered by the
functional timing, and the change of ``scan_en`` into and out of each
capture cycle is timed in scan shift at its 2000 ps budget. In functional
operation ``scan_en`` must be held low.

Releases 1.1 and 1.2 miss hold on ``scan_en`` at the select pins of
flip-flops beside its pin: release 1.1 by 7.0 ps at FF (1.9 ps at TT),
release 1.2 by 6.5 ps at FF (3.4 ps at TT) (the specification's Scan enable
hold section). On these releases ``scan_en`` must not change earlier than
10 ps after the clock edge at the mean clock arrival, where its budget
counts from; setup leaves it more than 3 ns. Release 1.3 puts two spare
buffers ahead of its port buffer and meets the 0 ps minimum of the table.

The kit's scan flip-flop drives only an inverted output. Every flip-flop
inverts the bit that it passes on, and a chain of odd length delivers its
pattern inverted.

=====================================  ===========  ===================
chains                                 flip-flops   pattern at the end
=====================================  ===========  ===================
0, 3, 6, 9, 12                         1,043        inverted
1, 2, 4, 5, 7, 8, 10, 11, 13 to 15     1,044        true
11 and 14, releases 1.2 and 1.3        1,045        inverted
=====================================  ===========  ===================

The order within a chain follows placement and clock arrival and changes
with every layout. Take it from the final netlist that is handed over with
the layout.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on straps of M8 and
M9. On M9 each net has 17 vertical straps 1.6 um wide at a pitch of
10.8 um, running the height of the core (y 2.15 to 157.15 um). The ``VSS``
straps are centred at x = 7.56 + 10.8 k um and the ``VDD`` straps 2.0 um
east of them, at x = 9.56 + 10.8 k um, for k = 0 to 16. On M8 each net has
14 horizontal straps of the same width and pitch, centred at
y = 7.56 + 10.8 k um for ``VSS`` and y = 9.56 + 10.8 k um for ``VDD``, for
k = 0 to 13, between x = 4.59 and 184.00 um. The LEF gives the straps of
both layers as the supply pins. Connect your grid to the M9 straps, since
the block's IR drop was computed with the supplies there. The grid inside
the block is:

==========  ======================  ==========  ==========
layer       direction               width (um)  pitch (um)
==========  ======================  ==========  ==========
M1, M2      rails along the rows    0.018       0.54
M5          vertical                0.12        5.4
M6          horizontal              0.288       5.4
M7          vertical                0.544       5.4
M8          horizontal              1.6         10.8
M9          vertical, the pins      1.6         10.8
==========  ======================  ==========  ==========

Static IR drop is computed with the supplies ideal at the M9 straps, with
the activity of the sustained workload, 2.5 mW in each tile bank and 1.0 mW
in the pose table. The limit is 2% on each rail. The figures below are from
run 16 (commit d456035).

======  ================  ==========================================  =====
rail    largest drop      at                                          limit
======  ================  ==========================================  =====
VDD     1.55% (10.83 mV)  a clock leaf buffer beside tile bank 6, at  2%
                          (158.71, 95.31) um
VSS     1.01% (7.08 mV)   the pose table, at (6.34, 143.04) um        2%
======  ================  ==========================================  =====

The drop is largest at and beside the SRAMs. In run 16 the largest drop on
``VDD`` lies beside tile bank 6 in the east bank column, and on ``VSS`` at
the pose table. In run 10 every supply pin whose drop was at least half of
its rail's largest lay within 10 um of an SRAM; that spread was not
measured again. The drop of your grid up to the M9 straps adds to
the block's, and the chip's budget must leave the block its 2%.

SRAM views
----------

The block contains nine SRAMs of the kit: the pose table
(``fakeregfile_64x64``) and eight tile banks (``fakeregfile_128x64``). The
kit gives them a typical timing view only and no layout. Their timing uses
that view at every corner with a 10% derate, and their power is taken as
given above. The figures that rest on these views are estimates:

* the slack of the block's paths through the SRAMs
* the IR drop above
* the block's power

The port budgets do not rest on them, since no port path reaches an SRAM.
The SRAM cells in the block's GDS are empty, and sign-off's DRC and LVS
took each SRAM as the pins of its LEF. The kit has no LVS deck, so
sign-off traced the block's metal and vias to the cells' pins and
extracted no device. In run 16 (commit d456035) its DRC deck ran on 64
of the die's 320 windows, and all 66,454 markers that it found lie in 18
rules that the kit's stock blocks also break.

Routing over the block
----------------------

The block routes its signals on M2 to M7, with M1 inside the cells, and its
clock on M4 to M7. M8 and M9 carry nothing but the supply straps. The LEF
blocks M1 to M7 over the whole outline and has no obstruction on M8 or M9,
where its only shapes are the straps of the ``VDD`` and ``VSS`` pins. On
each of the two layers every 10.8 um pitch holds one ``VDD`` and one
``VSS`` strap, 3.6 um together, which leaves about 7.2 um of each pitch
free for your routing, as far as your own grid leaves it. ASAP7 has no
routing layer above M9. The block was extracted with nothing routed above
it, and wires of yours over it add coupling that its timing did not see.

Releases 1.2 and 1.3
--------------------

Release 1.2 drives ``vx_tuser[1]`` as the first-beat flag of each tile's
packet, as the Market-PAG interface specification gives it. In release 1.1
the pin is a constant 0. Release 1.3 keeps that flag and adds two spare
buffers ahead of the ``scan_en`` port buffer, so that hold on ``scan_en``
is met in scan shift (Scan, above). Pins, outline, supply straps and every
base layer are those of release 1.1: both changes are made by connecting
spare cells in the metal layers, so only the masks below change. The flag
leaves a port register clocked from the same leaf as four ``vx_tdata``
port registers, through a buffer, within the same 550 ps budget as the
rest of the voxel port, and the new paths from ``vx_tready`` stay inside
its 550 ps budget.

======  ======================================================================
layer   change of release 1.3 against release 1.1 (run 20's GDS files)
======  ======================================================================
M1      the M1 enclosures of 111 VIA12 cells added and 86 removed
V1      111 VIA12 cells added, 86 removed
M2      326 shapes added, 246 removed, and the enclosures of VIA12 and VIA23
V2      478 VIA23 cells added, 305 removed
M3      404 shapes added, 267 removed
V3      112 VIA34 cells added, 61 removed
M4      86 shapes added, 43 removed
V4      26 VIA45 cells added, 7 removed
M5      28 shapes added, 6 removed
V5      19 VIA56 cells added, 5 removed
M6      10 shapes added, 3 removed
======  ======================================================================

V6, M7, V7, M8, V8, M9 and every base layer are unchanged. The table comes
from ``make mask-changes`` (``scripts/mask_changes.py``), which compares
the two GDS files shape by shape on each layer and the via cells as
instances. Release 1.2's masks (run 18) differ from release 1.1's on the
same layers, with fewer shapes.

The views of releases 1.2 and 1.3 come from the ECO's database (``make
eco-views``, into ``build/eco/views``). Their Liberty has a
clock-to-output arc on ``vx_tuser[1]``, 389.7 ps at the smallest load at SS
in run 20, where release 1.1's has none. The LEF abstract equals release
1.1's but for its header line.

Open items
----------

* Releases 1.1 and 1.2 miss hold on ``scan_en`` in scan shift, by up to
  7.0 ps at FF (Scan, above). Release 1.3 meets it.
* Release 1.3 is signed off by run 20, its release run, with small
  margins: setup +25.3 ps at SS and hold +8.9 ps at FF, both in functional
  mode.
  The block has not been timed flat inside a top. Time the top with the
  block's netlist and SPEF as well as with its Liberty views, since margins
  this small leave little for coupling and slews that the block alone did
  not see.
* The clock skew on the network's worst paths is larger than planned. The
  flow's own clock check aims at about 300 ps of insertion, 30 ps of spread
  between the port registers and 25 ps of skew on the twenty worst setup
  paths. In run 16 the insertion and the spread are within their aims, with
  the port registers spread over 28.5 ps at SS and 23.6 ps at FF, from the
  stream-in skid buffer's registers to second-stage pass-through
  flip-flops. The skew on the twenty worst paths is 35.9 ps at SS, where 15
  of them are over 25 ps, and 23.1 ps at FF. Sign-off's own rule, every
  port register within 50 ps of the mean, is met at every corner. Balance
  your tree against the means in the clock table, not against these aims.
* The specification's rate at ``W = 4``, 0.571 points per cycle, is not a
  target of this macro, which is built at ``W = 8``. In run 16 its
  sustained testbench run accepted one point per cycle. The testbench's
  ``W = 4`` build, which is a different build from this macro, passes
  every testbench run for function; its rate is 0.45 to 0.52 points per
  cycle, depending on the order of keys within a tile (interface
  specification, Rates).
* The SRAM figures are estimates, as above, until the SRAMs have timing
  views at every corner and a layout.
