Market-PAG interface specification
==================================

Market-PAG has one clock, ``clk``, and a synchronous active-low reset,
``rst_n``. Points and configuration enter on a 128-bit AXI4-Stream, voxels
and register readback leave on another, and a 288-bit bus of the vision
subsystem passes through. This page gives every port, beat and register
fully enough to verify the block from its pins.

Ports
-----

=================  =====  =====  ===============================================
port               dir    edge   function
=================  =====  =====  ===============================================
``clk``            in     west   clock, 1.0 GHz in func, 100 MHz in shift
``rst_n``          in     west   reset, active low, synchronous to ``clk``
``pt_tdata``       in     west   point stream data, 128 bits
``pt_tkeep``       in     west   point stream byte enables, 16 bits
``pt_tuser``       in     west   beat type, 2 bits
``pt_tlast``       in     west   end of packet; not used by the block
``pt_tvalid``      in     west   point stream valid
``pt_tready``      out    west   point stream ready, from flip-flops
``vx_tdata``       out    east   voxel stream data, 128 bits, from flip-flops
``vx_tuser``       out    east   beat type in bit 0, first voxel of a tile in bit 1
``vx_tlast``       out    east   last voxel of a tile, or a readback beat
``vx_tvalid``      out    east   voxel stream valid
``vx_tready``      in     east   voxel stream ready
``cam_npu_in``     in     north  pass-through bus in, 288 bits, bit 0 westmost
``cam_npu_out``    out    south  pass-through bus out, bit i below input bit i
``scan_en``        in     west   scan shift enable; 0 in functional operation
``scan_in``        in     west   16 scan chain inputs
``scan_out``       out    east   16 scan chain outputs, low while ``scan_en`` is low
=================  =====  =====  ===============================================

Both streams follow AXI4-Stream: a beat transfers at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. ``pt_tready``
never depends on ``pt_tvalid`` in the same cycle. ``vx_tvalid``, once high,
stays high with its beat unchanged until the beat transfers, except at
reset. ``vx_tready`` may fall in any cycle, for a single cycle or longer.

``cam_npu_out`` equals ``cam_npu_in`` delayed by exactly two rising edges
of ``clk`` in functional operation and throughout reset. The block does not
look at the bus. Both stages are scan flip-flops, so while ``scan_en`` is
high ``cam_npu_out`` carries scan chain data instead.

Point stream beats
------------------

``pt_tuser`` gives the type of each beat.

=============  ================  ======================================================
``pt_tuser``   beat              fields of ``pt_tdata``
=============  ================  ======================================================
0              point             record 0 in [63:0], record 1 in [127:64]
1              column header     sweep age [3:0], offset [31:16], close flag [32]
2              configuration     register address [7:0], data [127:64]
3              read request      register address [7:0]
=============  ================  ======================================================

Bits not named are ignored. ``pt_tkeep`` matters only on point beats:
record ``r`` is present when ``pt_tkeep[8r]`` is 1, and the other bits are
ignored. The usual values are ``16'hFFFF`` for two records and
``16'h00FF`` for one, on the last beat of an odd column. ``pt_tlast`` is
accepted with any value and ignored.

A record holds x [15:0], y [31:16] and z [47:32], signed centimeters, and
the intensity [55:48], unsigned. Bits [63:56] are ignored. Record 0 comes
before record 1 in the tile.

A column is a header followed by the point beats up to the next header. The
header's sweep age (0 to 15) selects the channel of the pose table, and its
offset (unsigned, in 2-microsecond units) gives the time from the start of
that sweep. The close flag closes the open tile before the header's points.
A header with the close flag and no points is the end-of-frame flush.

Voxel stream beats
------------------

================  ================  ======================================================
``vx_tuser[0]``   beat              ``vx_tlast``
================  ================  ======================================================
0                 voxel             1 on the last voxel of a tile
1                 readback          always 1
================  ================  ======================================================

From release 1.2 on, ``vx_tuser[1]`` is 1 on the first voxel beat of each
tile's packet and 0 on every other beat, readback beats included, so that a
receiver can open a tile without counting ``vx_tlast``. A one-voxel packet
has ``vx_tuser[1]`` and ``vx_tlast`` both 1. A readback beat between two
packets leaves the next voxel beat first, and after reset, also after a
packet cut by reset, the next voxel beat is first. Like the rest of the
beat, the flag is held while ``vx_tready`` is low. It is 0 from reset until
the first beat. In release 1.1 ``vx_tuser[1]`` is always 0.

A voxel beat holds:

==========  ==========================================================
bits        field
==========  ==========================================================
[13:0]      key x, signed
[27:14]     key y, signed
[41:28]     key z, signed
[57:42]     representative x, signed cm in the current frame
[73:58]     representative y
[89:74]     representative z
[97:90]     intensity of the representative
[101:98]    sweep age of the representative
[117:102]   channel mask, bit c set when a point of sweep age c is in the voxel
[125:118]   count of points in the voxel within the tile, saturating at 255
[127:126]   zero
==========  ==========================================================

The voxels of one tile leave as one packet, in ascending order of (key z,
key y, key x). A readback beat holds the register's data in [63:0] and its
address in [71:64]; the other bits are zero.

Registers
---------

Configuration beats write and read requests read one register each. A
register takes a write in stream order: beats after the write see the new
value and beats before it the old one.

===========  ============  ==========================================  ================  ============
address      name          fields                                      legal writes      reset
===========  ============  ==========================================  ================  ============
0x00..0x3F   POSE[n]       pose-table word n (see the specification)   any value         not reset
0x40         EDGE          voxel edge in cm, [6:0]                     4, 8, 16, 32, 64  16
0x41         ORIGIN        x [15:0], y [31:16], z [47:32], signed cm   any value         0
0x42         STATUS        error flag [0] (read), W [15:8] (read),     any value         error flag 0
                           other bits 0; write 1 to [0] to clear the
                           error flag
===========  ============  ==========================================  ================  ============

EDGE reads back the edge in cm in [6:0] and zero above. ORIGIN reads back
zero in [63:48]. The data bits of a write that a register does not hold are
ignored.

A write to EDGE whose value is not a legal edge, and a write to an address
above 0x42, leave every register unchanged and set the error flag. A read of
an address above 0x42 returns zero and sets the error flag. The flag stays
set until it is cleared by a STATUS write or by reset. A legal write to EDGE
or ORIGIN closes the open tile, even when the value does not change.

Where requests meet
-------------------

=============================================  ====================================================
case                                           outcome
=============================================  ====================================================
pose-table write just behind a header          the write waits until the header, and every earlier
                                               header, has read its four words; the header uses the
                                               old words
pose-table write and header read in one cycle  cannot happen; the interpolator's reads take the
of one word                                    port first and the write waits as above
read request of a pose-table word              returns the word as written by every earlier write;
                                               the read waits for a free cycle of the table's read
                                               port, which the interpolator has first
EDGE or ORIGIN write mid-tile                  earlier points finish with the old value in the old
                                               tile; the tile closes; later points use the new value
EDGE or ORIGIN write behind a header with      the tile closes as for any such write; points that
no points yet                                  follow, up to the next header, use that header's pose
illegal write                                  no register changes, no tile closes, the error flag
                                               is set
read response against voxel packets            a readback beat leaves only between the packets of
                                               two tiles, never inside one; whether it leaves
                                               before or after the packet of any other tile is
                                               free, but the packets of tiles closed after its
                                               request leave ahead of it at most once for each
                                               earlier response that had not left when its
                                               request transferred
two read requests                              the second waits until the first response has left
close flag on a header                         the open tile closes before that header's points
close of an empty tile                         nothing happens; no packet leaves
reset during transfers                         see Reset below
=============================================  ====================================================

Reset
-----

If ``rst_n`` is low at rising edge ``k``, ``pt_tready`` and ``vx_tvalid``
are low from edge ``k`` on, so no transfer completes after edge ``k``. All
data in flight is discarded, a voxel packet cut by reset ends without
``vx_tlast``, and EDGE, ORIGIN and the error flag return to their reset
values. The pose table keeps its contents. A pose-table write that is
still waiting for an earlier header at edge ``k`` is discarded. ``rst_n``
must stay low for at least 16 cycles. If ``rst_n`` is high from edge ``j``
on, the first transfer on either stream can complete at edge ``j+4``.
After reset the block accepts and discards point beats until the first
header.

Rates
-----

At ``W = 8``, the width that this block is built with (STATUS reads 8 in
W), the point stream accepts one point per cycle on average in steady
state (two records per beat, so ``pt_tready`` is high about half the time)
with columns of 16 points or more and a voxel stream that is always ready.
Columns shorter than 16 points are limited to one column per 16 cycles.
The figure holds while tiles fill to 256 records: a tile closed early takes
as long to sort as a full one, about 240 cycles at ``W = 8``, so tiles
closed every 16, 64 or 128 points give about 0.07, 0.27 or 0.53 points per
cycle. At ``W = 4`` the rate is 0.45 to 0.52 points per cycle, depending on
the order of keys within a tile: 0.448 with keys ascending in blocks of 16
or 64 whose direction alternates, 0.461 with keys ascending, descending or
all in one voxel, and 0.513 to 0.525 in scrambled order; a tile takes 530
to 570 cycles at ``W = 4`` whatever its size. These figures come from
simulations of the RTL outside the committed testbench, with identity poses,
EDGE 4, columns of 32 points and a ready voxel stream, counted over 20,000
cycles after 3,000 of warm-up; the testbench's own ``W = 4`` run, with its
workload's key order, reads 0.5152.
