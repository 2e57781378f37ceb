Market-PAG specification
========================

Market-PAG turns a stream of lidar firing columns into voxel records. Each
point is moved into the current frame by a pose interpolated for its column,
keyed by the voxel that it falls in, and collected into a tile of 256
records. Each tile is sorted by key, and equal keys are collapsed into one
voxel record. The block is one flat hard macro, ``market_pag``, in ASAP7 at
1.0 GHz, with nine SRAM macros. What is seen at the ports and registers is
given in the Market-PAG interface specification; this document gives the
function to the bit, the units and their schedule, the reset, and the
floorplan and clocking.

A bit-exact reference model of the whole block is in ``model/``. Where this
document and the model disagree, the document holds and the model is a fault.

Normal operation
----------------

You first write the pose table, the voxel edge and the origin with
configuration beats. Each firing column then arrives as a header beat
followed by point beats of two records each. The header names the sweep age
of the column (its time channel, 0 for the newest sweep) and its offset from
the start of that sweep. The block interpolates one pose per header, moves
every point of the column by it, and appends the point to the open tile.
When the tile holds 256 records, or when it is closed earlier, it is sorted
and reduced, and its voxels leave on the voxel stream as one packet.

Points are taken in stream order, and record ``j`` of a tile is the ``j``-th
point appended since the tile opened. Tiles leave in the order in which they
were closed.

Arithmetic
----------

All values are two's complement integers unless named unsigned. Two helper
functions fix every rounding and every limit.

``rnd(v, n)`` divides the integer ``v`` by ``2^n`` and rounds to nearest,
ties away from zero::

   rnd(v, n) = (v + 2^(n-1)) >> n          for v >= 0
   rnd(v, n) = -((-v + 2^(n-1)) >> n)      for v < 0

``sat16(v)`` clamps ``v`` to the range -32768 to 32767.

Every product is rounded on its own with ``rnd`` before it is added. Sums of
rounded products are then exact, in as many bits as they need, and a result
is saturated only where a rule below says so.

Pose table words
~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 15) owns pose-table words ``4c`` to ``4c+3``.

======  ============================================================
word    contents (bit fields)
======  ============================================================
4c+0    start quaternion: w [15:0], x [31:16], y [47:32], z [63:48], each Q1.14
4c+1    start translation: x [15:0], y [31:16], z [47:32] in cm; reciprocal sweep duration [63:48], unsigned
4c+2    end quaternion, laid out as word 4c+0
4c+3    end translation, laid out as word 4c+1; bits [63:48] are stored and not used
======  ============================================================

The reciprocal sweep duration is ``round(2^30 / D)``, where ``D`` is the
sweep duration in 2-microsecond units. It fits 16 bits for sweeps of
32.8 ms and longer.

Pose interpolation
~~~~~~~~~~~~~~~~~~

For a header with offset ``o`` (unsigned, 2-microsecond units) on channel
``c``, with start pose ``q0, t0``, end pose ``q1, t1`` and reciprocal
``r``:

1. ``alpha = min(16384, rnd(o * r, 16))``, unsigned Q1.14.
2. For each quaternion component ``k`` in w, x, y, z:
   ``qi_k = sat16(q0_k + rnd(alpha * (q1_k - q0_k), 14))``.
3. For each axis ``a`` in x, y, z:
   ``ti_a = sat16(t0_a + rnd(alpha * (t1_a - t0_a), 14))``.
4. ``n = rnd(qi_w^2, 14) + rnd(qi_x^2, 14) + rnd(qi_y^2, 14) + rnd(qi_z^2, 14)``.
5. ``f = 49152 - n``, the factor (3 - \|q\|^2)/2 in units of 2^-15.
6. For each component: ``qn_k = sat16(rnd(qi_k * f, 15))``.

With ``(w, x, y, z) = qn`` and ``P(a, b) = rnd(a * b, 14)``, the rotation
matrix entries, each Q1.14, are::

   R00 = sat16(16384 - 2*(P(y,y) + P(z,z)))
   R01 = sat16(2*(P(x,y) - P(w,z)))
   R02 = sat16(2*(P(x,z) + P(w,y)))
   R10 = sat16(2*(P(x,y) + P(w,z)))
   R11 = sat16(16384 - 2*(P(x,x) + P(z,z)))
   R12 = sat16(2*(P(y,z) - P(w,x)))
   R20 = sat16(2*(P(x,z) - P(w,y)))
   R21 = sat16(2*(P(y,z) + P(w,x)))
   R22 = sat16(16384 - 2*(P(x,x) + P(y,y)))

The pose of a header is ``R``, ``ti`` and the header's sweep age.

Point transform and key
~~~~~~~~~~~~~~~~~~~~~~~

A point ``p = (x, y, z)`` in signed 16-bit cm, with intensity ``i``, is moved
by the pose of its column and keyed with the voxel shift ``s`` (2 to 6, the
voxel edge is ``2^s`` cm) and the origin ``g``, both as configured when the
point entered the tile. For each axis ``a``::

   q_a = sat16(rnd(Ra0 * x, 14) + rnd(Ra1 * y, 14) + rnd(Ra2 * z, 14) + ti_a - g_a)
   k_a = q_a >>> s

``k_a`` is the arithmetic shift, so it lies in a signed field of ``m = 16 - s``
bits. The low ``s`` bits of ``q_a`` are ``l_a``.

Sort word
~~~~~~~~~

Each record is stored as a 64-bit sort word whose unsigned value orders the
tile. From bit 63 down:

=========  =====================  ===========================================
width      field                  value
=========  =====================  ===========================================
1          pad                    0 for a point, 1 for a pad word
m          key z                  ``k_z`` in offset binary (sign bit inverted)
m          key y                  ``k_y`` in offset binary
m          key x                  ``k_x`` in offset binary
4          sweep age              the column's sweep age
8          inverted intensity     ``255 - i``
s          low z                  ``l_z``
s          low y                  ``l_y``
s          low x                  ``l_x``
3          zero                   0
=========  =====================  ===========================================

The fields fill 61 bits whatever ``s`` is. A pad word is
``64'h8000_0000_0000_0000``. The order is total, so a voxel's first word is
its newest point and, among those, its brightest; the result never depends
on how equal words are ordered.

Voxel record
~~~~~~~~~~~~

A run of equal keys (equal top ``1 + 3m`` bits) in the sorted tile becomes
one voxel record. Pad words make no record. From the run's first word, the
record takes the key, the representative point ``q_a = (k_a << s) | l_a``,
its intensity and its sweep age. The channel mask is the OR of
``1 << age`` over the run, and the count is the run's length, saturating at
255. The key fields are sign-extended to 14 bits. The bit layout of the
voxel beat is given in the interface specification.

Tiles
-----

A tile opens with its first record and records the voxel shift in force at
that moment. It closes:

* after its 256th record;
* before the points of a header whose close flag is set;
* at a legal write of the voxel edge or of the origin.

Closing an empty tile does nothing. A header with the close flag and no
points is the end-of-frame flush: the open tile closes and leaves without
more input, and the header's pose is computed and discarded. A partial tile
is padded with pad words to a whole number of bank rows; pad words sort
last.

Units and pipeline
------------------

==================  ================  ==========================================================
unit                instance          function
==================  ================  ==========================================================
stream in           ``u_stream_in``   skid buffer, beat decode, configuration, read requests, 32-record point queue
pose table          ``u_pose_table``  ``fakeregfile_64x64``, 16 channels of 4 words
pose interpolator   ``u_interp``      one pose per 16 cycles from two shared multipliers, two poses in flight
transform lane      ``u_lane``        nine multipliers, rounding, saturation, key and sort word, one point per cycle
network             ``u_network``     row sorter ``u_sorter``, merger ``u_merger``, scheduler ``u_sched``, bank ports
tile banks          ``u_bank[0..7]``  ``fakeregfile_128x64`` each
reducer             ``u_reducer``     one row in per 8 cycles, one voxel out per cycle
stream out          ``u_stream_out``  voxel and readback arbitration, two-entry register slice
pass-through        ``u_passthru``    two flip-flop stages, no reset, no clock gate
reset               ``u_reset``       reset register and two-stage tree
==================  ================  ==========================================================

Headers leave the stream-in for the interpolator as they arrive, while the
points of earlier columns wait in the point queue. The interpolator holds
two poses, so it can compute the pose of the next column while the lane uses
the current one. A column of 16 or more points therefore never waits for its
pose, and shorter columns are paced by the interpolator at 16 cycles a pose.

The point queue carries each point with two flags: ``new column`` (take the
next pose first) and ``close`` (close the open tile first). A header with the
close flag puts a close marker without a point into the queue at once, so
that a flush closes the tile without waiting for more input. A header that is
followed by another header, or by a write to the edge or origin, before any
of its points is queued as a marker without a point. The lane then takes
that header's pose as its current pose, and the close flag acts in stream
order. Points that follow the write, up to the next header, use that pose.

A write to the voxel edge or the origin waits until every earlier point has
left the lane, then closes the open tile and takes effect. A pose-table write
waits until every earlier header has read its four words. A read request
waits until its data has been taken in stream order and until the previous
response has left.

Unit interfaces
~~~~~~~~~~~~~~~

The unit ports are fixed in the top level. All channels are valid-ready
handshakes that transfer when both are high at a rising edge, except the
row channel from network to reducer.

* Point queue to lane (``pq_*``): ``pq_point`` marks a record in
  ``pq_record`` (x [15:0], y [31:16], z [47:32], intensity [55:48]);
  ``pq_new_column`` takes the next pose before this entry; ``pq_close``
  closes the open tile before this entry's record. An entry with
  ``pq_point`` low is a marker. ``lane_idle`` is high when the lane holds
  nothing in flight.
* Interpolator to lane (``pose_*``): ``pose_rot`` holds ``R00, R01, R02,
  R10, ... R22`` from bit 0 in 16-bit fields, ``pose_trans`` holds
  ``ti_x, ti_y, ti_z``, and ``pose_age`` the sweep age.
* Lane to network (``lw_*``): a beat with ``lw_close`` closes the open tile
  before anything else it carries; a beat with ``lw_word_valid`` appends
  ``lw_word``. ``lw_shift`` is the shift in force for the word.
* Network to reducer (``rr_*``): the network reads one row of eight sort
  words in a reserved cycle only when ``rr_space`` is high in that cycle,
  and the row arrives with ``rr_valid`` within four cycles, which the
  reducer must take. ``rr_last`` marks the last row of a tile and
  ``rr_shift`` gives the tile's shift. Reserved cycles are eight apart, so
  at most one row is in flight.
* Reducer to stream out (``vb_*``): one voxel record (126 bits) per beat,
  ``vb_last`` on the last voxel of a tile.
* Stream in to stream out (``rb_*``): one readback beat with its address.

Tiles and the bank schedule
---------------------------

Record ``j`` of a tile is stored in bank ``j mod 8``, so one row of the eight
banks holds eight consecutive records. The four regions each take 32 rows
(region ``r`` is rows ``32r`` to ``32r+31`` of every bank). A region's role
is kept in the scheduler and never read from the banks.

Sort
~~~~

The row sorter ``u_sorter`` sorts each row of ``W`` words as the lane fills
it (a bitonic sorter of ``W`` inputs), so the tile is written as runs of
``W``. Merge passes then double the run length up to 256: five passes at
``W = 8``, six at ``W = 4``. A pass merges, for each pair ``p`` of adjacent
runs ``A_p`` and ``B_p``, the two runs into one, reading one region and
writing the other region of the tile's pair.

The merger ``u_merger`` treats a whole pass as one merge of two sequences,
``A = A_0 A_1 ...`` and ``B = B_0 B_1 ...``, ordered by the pair index
first and the word second. The pair index is carried beside each word, so
the merge never mixes pairs and needs no run boundaries. Lane ``i`` holds a
queue of the words of ``A`` and one of the words of ``B`` that lie in bank
``i`` (at ``W = 4``, in banks ``i`` and ``i + 4``, in order). In each cycle
lane ``i`` compares the head of ``A`` in lane ``i`` with the head of ``B``
in lane ``W-1-i`` and advances the smaller, taking ``A`` on a tie. The ``W``
chosen words are the ``W`` smallest that remain and form a bitonic sequence;
a bitonic merger of ``log2(W)`` ranks outside the loop sorts them into one
output row. This choice is the only state in the one-cycle loop.

Each bank's read port refills both of its queues, one word per cycle. The
pointers of ``A`` and ``B`` advance by ``W`` words together in each cycle,
so each bank is asked for at most two words in a cycle and for its share
within two words over any interval. A read takes four cycles from request
to queue (request register, bank, data register, queue), so queues of four
words let the loop stall at the start of each pass and on runs that are
already in order. A tile sort takes 237 cycles on average and 242 at most
at ``W = 8``, within the 256 cycles that a tile takes to fill.

Bank ports and reserved cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per tile at ``W = 8``, each bank's write port takes 32 fill rows and 160
merge rows, and each read port takes 160 merge rows and 32 reducer rows. The
scheduler ``u_sched`` reserves one cycle in every eight, in which the fill
writes a row and the reducer reads one, and the merger holds its loop in
that cycle. The fill and the reducer each buffer two rows. A pass of 32 rows
then takes 37 cycles, five passes 185, and 71 cycles of the 256 that a tile
takes to fill remain for the drains between passes.

At ``W = 4`` a row of eight words is written as two halves, and six passes of
64 half rows take 439 cycles with one cycle in eight reserved. The required
rate at ``W = 4`` is 0.571 points per cycle, 448 cycles per tile, which
leaves 9 cycles for six drains. The merger therefore starts a pass's reads
as soon as the rows that they need are written, overlapping the drain of one
pass with the start of the next. This design is built at ``W = 8``; the
``W = 4`` build is tested for function, and its rate, 0.45 to 0.52 points
per cycle depending on the order of keys within a tile (interface
specification, Rates), is not a target of this design.

Region allocation
~~~~~~~~~~~~~~~~~

Each tile moves on its own. A region is free, filling, closed (waiting to
sort), sorting (a pair of regions), sorted (waiting for the reducer) or
reducing. The scheduler gives a free region, in this order of priority:

1. to a closed tile waiting to sort, which needs a second region;
2. to the fill, but never the last free region while a closed tile waits.

A sorted tile goes to the reducer as soon as the reducer is free, so the
last tile of a frame leaves without waiting for more input. With four
regions this order cannot deadlock: a closed tile always finds its second
region once the tile ahead of it has been sorted or reduced, and the fill
waits while it does. When no region is free for the fill, the lane stalls,
the point queue fills and ``pt_tready`` falls.

Rates
-----

At ``W = 8`` the sustained rate is one point per cycle, set by the lane.
Columns shorter than 16 points are paced by the interpolator at one pose per
16 cycles. An input point beat carries two records, so the stream-in can
run ahead of the lane until the point queue is full.

=======================================  ======================  ===================================
figure                                   target                  printed by the sustained run as
=======================================  ======================  ===================================
points accepted per cycle, steady state  1.0 at W = 8            ``FIGURE points_per_cycle``
pass-through latency                     exactly 2 cycles        ``FIGURE passthrough_latency_cycles``
=======================================  ======================  ===================================

Clocks, reset and test
----------------------

``clk`` is the only clock. Flip-flops that an enable holds for more than a
few cycles sit behind clock gates (``ICGx1`` in the wrapper
``market_pag_clock_gate``), whose test enable is ``scan_en``. Every
flip-flop has a synchronous reset or none. The port registers are never
gated.

Clock tree
~~~~~~~~~~

Every register, gated or not, is the same number of levels from the pin. A
clock gate drives its registers directly and stands at the level of the last
buffer, so a gated register sees the gate where a free register sees its
leaf buffer. The trunk above these leaf drivers is one tree, built once over
all of them, and nothing has to be balanced between a gated and a free
branch. Run 13's tree put about six trunk levels, the gate, and two levels of
the gate's own tree in front of a gated register, and its free registers
waited behind delay buffers for them.

The clock tree stage builds the tree in four steps:

1. Leaf groups. The registers of each clock gate are halved across their
   longer side until each group spans at most 24 um and holds at most 24
   registers. Each group gets its own copy of the gate at its centre, on
   the same enable and test enable. The ungated registers, spare
   flip-flops included, are grouped the same way under leaf buffers, and
   each macro gets a leaf buffer beside its clock pins. A group of up to
   8 registers gets ``ICGx4DC`` or ``BUFx6f``, a larger one ``ICGx8DC`` or
   ``BUFx12f``. At equal load the gate and the buffer differ by under 2 ps
   at the slow corner.
2. Trunk. A port buffer stands beside the ``clk`` pin on the west edge and
   drives a wire of about 95 um to the root in the middle of the core. The
   tree builder grows an H-tree from the root over the leaf drivers and
   clusters them, at most 10 within 30 um, under one buffer.
3. Macros. Each macro's leaf buffer is moved from its cluster buffer to the
   net above it, since below the cluster the macros were the latest sinks.
4. Balance. The latest arrival below each leaf driver is compared with the
   median over all leaves at the slow corner. A leaf more than 9 ps early
   gets ``BUFx6f`` cells in front of its driver, one for each 18 ps, in two
   passes.

Every clock cell is SLVT, which takes about 5 ps off each level at the slow
corner. Clock wires are estimated on M5 and routed on M4 to M7.

==========  ========================  ==================================  ============
level       cell                      drives                              arrival (ps)
==========  ========================  ==================================  ============
pin         ``clk``                   port buffer, 1 um                   7
1           ``BUFx24`` port buffer    the 95 um trunk to the root         33
2           ``BUFx24`` root           two H-tree branches                 82
3 to 5      ``BUFx24`` H-tree         two, four, then up to 13 buffers    115 to 189
6           ``BUFx24`` cluster        up to 10 leaf drivers in 30 um      215 to 238
7           gate or leaf buffer       up to 24 registers in 24 um         250 to 280
==========  ========================  ==================================  ============

The arrivals are late arrivals with the 5% derate at the slow corner, on the
clock tree stage's wire estimate, as the own clock check measures them
(preview run 14a, first with this tree). A leaf that the balance delays
has one or two more levels. The aims for the routed design are:

=====================================  ==========  ==============================================
figure (own clock check)               aim         derivation
=====================================  ==========  ==============================================
latest insertion, slow corner          300 ps      the block owner's; the SoC's tree balances to it
port-register spread, each corner      30 ps       the block owner's; sign-off allows 5% (50 ps)
skew on each of the 20 worst paths     25 ps       launch arrival less capture arrival less the
                                                   common-path pessimism, the block owner's
=====================================  ==========  ==============================================

The path skew counts the 5% derate and the Liberty capacitance ranges of
the clock pins on the part of the tree that launch and capture do not
share. For two registers whose clocks part at the root, about 180 ps below
it on each side, that alone is about 30 ps at the slow corner (preview 14d),
so the aim can hold only where connected registers share a branch below the
root.

From the clock tree stage to the routed design, run 13's latest arrival grew
by 4%, so the tree is built for about 280 ps at the stage. Port registers
must also be clocked within 5% of the period (50 ps) of the mean arrival at
the registers, at every corner, for sign-off. In the first ECO round, on the
routed wires, each leaf whose earliest port register is more than 30 ps
before that mean at the slow corner (arrival with the 5% late derate) gets
one ``BUFx2`` in front of its leaf driver, which moves the whole leaf later.
Every other leaf whose earliest register is more than 12 ps before that
mean then gets one ``BUFx6f`` in front of its driver for each 18 ps, since
the tree stage balances its leaves on estimated wires only. The timing
repair of that round follows.

``rst_n`` is synchronous to ``clk`` and active low. It is registered once,
and a two-stage tree, replicated for each group of units, resets the rest.
A flip-flop ``port_block`` is set from the pin and the three reset stages
and releases one cycle after the last of them; it forces ``pt_tready`` and
``vx_tvalid`` low. If ``rst_n`` is low at rising edge ``k``:

* from edge ``k`` on, ``pt_tready`` and ``vx_tvalid`` are low, so no
  transfer completes at edge ``k+1`` or later;
* at edge ``k+3`` every flip-flop with a reset takes its reset value, and
  clock gates are enabled during reset so that gated flip-flops see it;
  ``vx_tlast`` and ``vx_tuser`` are then 0 until the first beat is loaded,
  so that no control output is unknown after reset.

If ``rst_n`` is high again from edge ``j`` on, the units leave reset at edge
``j+3`` and the ports one cycle later, so the first transfer can complete at
edge ``j+4``.

Reset discards all data in flight: points in the queue, poses, tiles in the
banks and voxels not yet sent. A voxel packet cut by reset ends without
``vx_tlast``. The voxel edge, the origin and the error flag return to their
reset values; the pose table keeps its contents, since the SRAM is not
reset, but a pose-table write that is still waiting for an earlier header
at edge ``k`` is discarded. After reset the block accepts and discards point beats until the
first header arrives, since their header was lost. The pass-through
flip-flops are not reset and keep their two-cycle latency throughout.

Reset length
~~~~~~~~~~~~

The reset must cover the three register stages from the pin to the units'
reset inputs and one edge at which the units take it: four cycles. The
valid bits of every pipeline (lane, interpolator multipliers, network
queues, reducer) are reset, so no data pipeline needs to be flushed with the
clock running. The specified minimum is 16 cycles, which leaves 12 cycles of
margin over the four that the logic needs. The testbench applies resets of
exactly 16 cycles.

Scan
~~~~

Every functional flip-flop is on one of 16 scan chains, and the unused
spare flip-flops (see Spare cells) are on none. The two spare flip-flops
that the start flag ECO uses join chains 11 and 14 (see Start flag ECO). The chains are stitched by
location after placement, in 16 bands from south to north, and stitched
again after the clock tree: within its band, each chain takes the clock
leaves in windows of 10 ps of arrival at the fast corner, from the latest
window down, and runs through each leaf from its latest flip-flop to its
earliest. A shift hop then rarely reaches a flip-flop clocked later than the
one that launched it, which keeps hold buffers off most hops. The kit's scan
flip-flop has only an inverted output, so chains invert. Each chain enters from ``scan_in[i]`` on the west edge and leaves on
``scan_out[i]`` on the east edge through an AND gate with ``scan_en`` at each
end, so that in ``func`` mode both ports are constant and their 2 ns budgets
never meet the 1 ns functional paths. In ``func`` mode ``scan_en`` is 0 by
case analysis. In ``shift`` mode ``clk`` runs at 10 ns and ``scan_en`` is
timed as an input at its budget: its paths to the scan multiplexers' selects,
the clock gates' test enables and the chain-end AND gates are checked for
setup and hold, which covers its change into and out of each capture cycle,
and with ``scan_en`` free both inputs of every scan multiplexer are timed.
No multicycle or false path is used.

Port budgets
------------

The port budgets of the point, voxel and pass-through streams come from the
block owner's requirements. The others are derived here.

==============================  ======  ============  =============================================
ports                           mode    budget        derivation
==============================  ======  ============  =============================================
``rst_n``                       func    input 500 ps  the SoC's reset register sits beside the block
                                                      like the DMA; half the period, as the cross-die
                                                      pass-through bus, bounds its wire
``scan_en``                     func    case 0        held low in functional operation
``scan_in``, ``scan_out``       func    2000 ps       unused in func; timed as in shift so that
                                                      nothing is unconstrained
every input                     shift   2000 ps       20% of the 10 ns shift period, from the tester;
                                                      ``scan_en`` too, which the tester holds high
                                                      while shifting and takes low around each
                                                      capture cycle
every output                    shift   2000 ps       20% of the 10 ns shift period, to the tester
==============================  ======  ============  =============================================

Drivers are ``BUFx2_ASAP7_75t_R`` and loads 10 fF on these ports, as on the
streams. Releases 1.1 and 1.2 miss the 0 ps minimum on ``scan_en`` in
``shift`` mode by up to 7.0 ps at FF (Scan enable hold), so on them the
tester must not change ``scan_en`` earlier than 10 ps after the clock edge.
Release 1.3 meets it.

Memories
--------

==================  ===================  =============  ========  ======================================
instance            macro                words x bits   ports     placement
==================  ===================  =============  ========  ======================================
``u_pose_table``    fakeregfile_64x64    64 x 64        1R 1W     west strip, pins east (MY)
``u_bank[0..3]``    fakeregfile_128x64   128 x 64       1R 1W     west bank column, pins east (MY)
``u_bank[4..7]``    fakeregfile_128x64   128 x 64       1R 1W     east bank column, pins west (R0)
==================  ===================  =============  ========  ======================================

Reads are synchronous: the word addressed at a rising edge with the read
enable high appears 218 ps after that edge (typical view) and holds while
the enable is low. Writes are full words with the mask tied high. A bank and
the pose table never read and write one address in the same cycle, and an
assertion in each wrapper checks it. The kit's views of these macros are
typical only, so their paths carry a 10% derate, and figures that rest on
them are estimates.

Floorplan
---------

Data flows from west to east. The west strip holds the stream-in, the pose
table, the interpolator and the lane. The two bank columns face a central
network corridor holding the row sorter (west part), the merger (middle),
the scheduler and bank ports, and the reducer (east part). The east strip
holds the stream-out. The pass-through bus enters on the north edge, bit 0
westmost, and leaves on the south edge at the same x. Its first stage is
fixed in the three rows along the north edge under its pins and its second
in the three rows along the south edge above its pins, before global
placement: bit i takes row i mod 3 at its pin's x, pushed east past taps,
the pose table's keep-out and the bit before it in that row, so each row
keeps the bit order. The floorplan check fails a flip-flop that leaves its
rows or lies more than 10 um from its pin's x. The crossing from the first
stage to the second is one 1 ns path of about 150 um, buffered by the
electrical repair.

Each bank column stacks four banks of 33.6 um, which sets the core height
near 142 um. The starting utilization is 46%. The outline was sized from
the first synthesis and is frozen in the flow's settings at RTL freeze (see
below); its aspect stays between 1:1 and 1.3:1 with east-west the longer
side. Signals use M1 to M7; M8 and M9 carry power, and
the supply pins are on M9. The static drop is at most 2% on each rail, with
2.5 mW in each bank and 1.0 mW in the pose table.

Spare cells
-----------

Groups of spare cells are spread over the core so that a later fix can be
made in the metal layers alone. Each group contains eight RVT cells, placed
side by side in one row, from west to east:

=============  ========================  ==========================================
kind           cell                      use in a metal-only change
=============  ========================  ==========================================
``flop``       ``DFFHQNx1_ASAP7_75t_R``  a register without scan, output inverted
``nand2``      ``NAND2x1_ASAP7_75t_R``   a two-input NAND
``nor2``       ``NOR2x1_ASAP7_75t_R``    a two-input NOR
``tie``        ``TIELOx1_ASAP7_75t_R``   holds every input of the group low
``inverter1``  ``INVx1_ASAP7_75t_R``     an inverter
``inverter2``  ``INVx1_ASAP7_75t_R``     an inverter
``buffer``     ``BUFx2_ASAP7_75t_R``     a buffer
``ao22``       ``AO22x1_ASAP7_75t_R``    an AND-OR, or a multiplexer with its select
                                         and its inverse
=============  ========================  ==========================================

The cells of group ``n`` are named ``spare_n_kind`` (for example
``spare_17_nand2``), and the tie cell drives the group's one net,
``spare_n_low``, which holds the group's 12 data inputs low. The net is not
named after its tie cell, since a Verilog netlist cannot hold a net and an
instance of one name. The spare flip-flop's ``CLK`` is on ``clk`` and gets a
leaf of the clock tree like any ungated register, so that a change which
uses it needs no clock wiring, and the timer sees no unclocked register. It
is on no scan chain until a change uses it. Every output is left open. The tie cell counts as a
spare, so the groups add 880 cells, about 1% of the placed cells.

The clock tree stage lays the groups as soon as it has read the repaired
placement. The grid divides the core into columns and rows of at most 16 um,
which gives 12 columns of 15.48 um and 10 rows of 15.50 um. Column ``i``
stands at x = 9.90 + 15.48 i um and row ``j`` at y = 9.91 + 15.50 j um. A
grid point inside a macro or its 2.16 um halo gets no group. The group is
centred on its point in the row under it, moved inside that row where the
point lies near a keep-out, and legalized. Groups are numbered row by row
from the south-west corner:

=====  ========  ==========  =============================================
row    y (um)    groups      columns without a group
=====  ========  ==========  =============================================
0      9.91      0 to 11     none
1      25.41     12 to 22    10 (east bank column)
2      40.91     23 to 33    10
3      56.40     34 to 44    10
4      71.90     45 to 55    10
5      87.40     56 to 66    10
6      102.90    67 to 77    10
7      118.40    78 to 88    10
8      133.89    89 to 98    0 (pose table) and 10
9      149.39    99 to 109   0 (pose table)
=====  ========  ==========  =============================================

Every spare but the flip-flop, and every tie net, is marked dont_touch, so
that no repair resizes, buffers or removes them. The flip-flop is left
unmarked, since the clock tree stage moves its clock pin onto a leaf, which
a dont_touch cell refuses. With its data input tied and its output open it
lies on no timed path, so no repair takes it up.

The spare cell check holds the final database to these limits:

===========================  =====================  ==============================================
figure                       limit                  derivation
===========================  =====================  ==============================================
groups                       one within 5 um of     half a group (1.5 um) where a group is moved
                             every grid point       inside its row, and legalization
                             outside a keep-out
cells of a group             the eight kinds above  data inputs on the group's tie net, the
                                                    flip-flop's clock on a clock net, outputs
                                                    open
nearest neighbour            at most 20.0 um        the block owner's spacing, of which the 16 um
                                                    pitch leaves 4 um for legalization
row site to nearest group    at most 16.0 um        one pitch. Inside the grid a site is at most
                                                    11 um from a group, and beside a keep-out
                                                    whose grid point has none, up to a pitch
share of standard cells      0.8% to 1.2%           about 1%, taps, fill and macros aside
===========================  =====================  ==============================================

Distances are taken between group centres, the mean of the cells' centres,
and the row sites are sampled every micron. On an ECO's database the check
reads the ECO's change list (``ECO_CHANGES``). Every pin that the list names
must be on its listed net, the other inputs of a used spare on its group's
tie net and its other outputs open, and each used spare keeps its master.
The spares that the list does not name are held to the rules above, and the
check reports how many groups still hold an unused cell of each kind. In run 16 the spares moved at
most 1.19 um in legalization. On its final database the farthest nearest
neighbour was 15.66 um away, and the farthest row site lay 15.13 um from a
group, just east of the pose table's keep-out.

Start flag ECO
--------------

Release 1.2 drives ``vx_tuser[1]``, constant 0 until then, as the first-beat
flag of the voxel stream (Interface specification, Voxel stream beats). The
change is made in the metal layers alone, on release 1.1's final database,
with spare cells only. The RTL of release 1.1 stays as it is, so that make
rebuilds its database, and the patched RTL, model and testbench are made in
a copy by the patches in ``eco/``. The change list ``eco/start_flag.changes``
names every pin that the ECO connects, the net that it joins and the RTL
signal that the net carries.

The flag needs two registers in the stream-out's register slice, one in the
skid entry and one in the port entry. The first-beat term is taken at the
slice's source:

::

   source_first  = vb_valid & ~in_packet & ~readback_valid
   first_pending = skid_valid ? skid_first : source_first

``skid_first`` is loaded with ``source_first`` whenever the skid entry is
empty, like the rest of the skid entry. A readback beat is never first, and
it leaves ``in_packet`` low, so the voxel beat after it is first. Because
``source_first`` includes ``vb_valid``, ``first_pending`` is 0 when no beat
is offered, and the port entry needs no ``pending`` term. As for the valid
flags, the port bit's next value is worked out from flip-flops for
``vx_tready`` high and for ``vx_tready`` low, reset included:

::

   first_if_ready   = ~rst & ((~main_valid | ~port_block) ? first_pending : main_first)
   first_if_stalled = ~rst & (~main_valid ? first_pending : main_first)
   main_first      <= vx_tready ? first_if_ready : first_if_stalled

The buffered ``vx_tready`` then selects between the two in one AO22, in the
group nearest its input buffer, so that no chain of x1 spares lies between
the pin and the register (design review case E3). The inverse select comes
from an inverter beside it, and the port flip-flop's scan multiplexer
follows, 16 um south. The port flip-flop holds ``~main_first`` (the spare
flip-flop has only an inverted output), and its ``QN`` drives the pin through
its group's spare buffer, since a switching port needs a port buffer. The
released constant driver of ``vx_tuser[1]``, a buffer on a tie cell, keeps
its place with its output open.

The groups are the ones nearest the slice, whose control registers lie at
x = 181 to 186 um and y = 111 to 118 um, and the pins of the voxel port,
at x = 189.9 um and y = 150 to 155 um. Column 11 of the grid, at
x = 178.74 um, runs between them. Its four groups beside the slice and the
port (77, 88, 98 and 109) have one AO22 each, so the other two AO22s come
from group 66, the next one south in the column, and group 108, the nearest
west of group 109. Places are those of each group's flip-flop:

=======  ====================  ======================================================
group    x, y (um)             use
=======  ====================  ======================================================
88       178.74, 118.26        ``source_first``, ``first_pending``, ``~rst``: 5 um from
                               the slice's source registers
77       178.74, 103.14        ``skid_first`` and its scan multiplexer, the load
                               terms of ``first_if_ready`` and ``first_if_stalled``.
                               Its flip-flop is on the clock leaf of the skid entry's
                               data registers
66       178.74, 87.21         ``first_if_stalled``
108      163.24, 149.31        ``first_if_ready``
109      178.74, 149.31        the selection by ``vx_tready``: 9 um from its input
                               buffer
98       178.74, 133.65        ``main_first``, its scan multiplexer and the port
                               buffer. Its flip-flop is on the clock leaf of four
                               port registers of ``vx_tdata``, so the port-register
                               spread needs no new clock wiring
=======  ====================  ======================================================

The two new flip-flops keep full scan. Each one's ``D`` is driven by an AO22
used as a scan multiplexer: ``A1`` is on the ``scan_en`` net of the flip-flops
beside it, ``B1`` on an inverter of that net, ``A2`` takes the chain from the
flip-flop before it and ``B2`` the functional value. ``skid_first`` joins
chain link ``skid_data[12]`` to ``skid_data[7]``, and ``main_first`` joins
``skid_data[125]`` to ``skid_data[124]``, each between two flip-flops on its
own clock leaf. The chains grow by one flip-flop each.

The ECO script takes the listed pins off their tie nets, connects them, and
checks that no cell was added, removed, resized or moved. It then takes the
wires off every touched net, routes those nets globally on M2 to M7 while
every other net keeps its global routes, and runs the detailed router, which
may also move other nets' wires on M1 to M7 to clear its markers. V7 and the
supply straps on M8 and M9 stay as released. The released layout has no
metal fill, and its rows keep their filler cells since no cell moves, so no
fill is redone. The ECO's database, netlist and GDS are written to
``build/eco`` by ``make eco-build``.

Scan enable hold
~~~~~~~~~~~~~~~~

In ``shift`` mode ``scan_en`` is timed at its budget (Port budgets), 0 to
2000 ps after the clock edge at the mean clock arrival. Release 1.1's layout
misses hold on it by 7.0 ps at FF and 1.9 ps at TT, at 16 endpoints (run
19): the port buffer, a ``BUFx12`` 2 um from the pin on the west edge,
drives the select pins of the stream-in skid buffer's flip-flops beside it
directly, which ``scan_en`` reaches about 25 ps after that edge, while
their clocks arrive up to about 20 ps after the mean. The
flow's repair leaves paths from ``scan_en`` to shift mode
(``flow/scan_timing.tcl``), so no hold buffer was put on them. Release 1.2's
start flag ECO does not touch this tree, and its layout misses by 6.5 ps at
FF and 3.4 ps at TT, at 15 endpoints (record of run 20).

Release 1.3's metal-only change (``eco/scan_enable.changes``, applied after
the start flag's list) connects two spare buffers between the pin and the
released port buffer: group 56's, 12 um north-east of the pin, which becomes
the port buffer, and group 45's, 14 um south-east of the pin. They delay the
whole tree by about 43 ps at FF. Setup in ``shift`` mode keeps over 3 ns,
and ``scan_en`` is held at 0 in ``func`` mode, so no functional path
changes. The scan check follows ``scan_en`` through both buffers. In run
20, release 1.3's release run, hold on ``scan_en`` is +36.4 ps at FF, and
hold in ``shift`` mode is met at every corner.

RTL freeze
----------

The RTL is frozen from the commit that declares it here, after the first
whole sign-off run on a routed layout. The only RTL change that run called
for, a reset on the two control bits of the voxel port (the four-state reset
check found ``vx_tlast`` and ``vx_tuser`` unknown after reset), has landed.
The misses still open are answered in the flow and the power grid.

The 46% starting utilization of the synthesized netlist (10,764 um2 of
cells and 2,481 um2 of macros) gives a core of 185.814 x 154.980 um and a
die of 190.134 x 159.300 um (aspect 1.19), which the layout keeps.

From freeze on, an RTL change needs a reason from a report, a review or a
failing test, and coverage is checked at every landing.

Size
----

The plan's estimate of about 50,000 placed cells was low. Synthesis gives
76,232 cells, 16,699 of them flip-flops and 161 clock gates, and the
routed design of run 16 (commit d456035) holds 81,464, under the
ceiling of 100,000:

==============================  =========
placed cells                    run 16
==============================  =========
logic                           57,138
scan flip-flops                 16,699
scan gates and buffers          49
clock tree (1,045 clock gates)  1,609
hold buffers                    1,132
repair and port buffers         3,957
spare cells                     880
total                           81,464
==============================  =========

The clock tree count includes the 61 buffers that the first ECO round puts
in front of leaf drivers whose registers are clocked more than 12 ps
before the mean. Taps, fill and the nine macros are not counted.
