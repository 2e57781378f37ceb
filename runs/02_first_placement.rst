Run 02: first placement of the whole block
==========================================

The flow ran from the RTL of the first complete set of units (network as
committed in 4412640) through synthesis, floorplan, power grid, scan swap,
global placement, stitching and ``repair_design``, without
``repair_timing``. Timing is at the slow corner with estimated parasitics
and an ideal clock.

Result::

   place: setup WNS -828.2 ps, TNS -686250.5 ps at slow; hold WNS -9.2 ps at fast

All twenty worst paths ran through the merger's one-cycle loop::

   Startpoint: u_network/u_merger/g_lane[2].u_queue_b.read_pointer[1]
     QN 100.5 -> slew buffers 204.0 -> INVx1 (fanout 9, slew 139 ps) 281.5
     -> head word select (AO222) 599.2 -> 68-bit compare mapped as a chain 986.0
     -> choice 1280.2 -> wire buffers 1678.7
   Endpoint: u_network/u_merger/g_lane[2].u_queue_b.popped[3]
   data arrival 1764.7, data required 936.5, slack -828.2

The loop selected each queue's head out of its entries by a read pointer,
compared, chose, and updated pointers and counts, all in one cycle. The fix
was in the RTL: each queue now holds its head and the next word in
flip-flops, each lane compares ahead of time the heads that either choice
leaves, and the loop keeps only the choice and a 2:1 select. The read
requests, the advance condition and the last merge rank were pipelined in a
second step. The network alone, placed on its own at the slow corner, went
from -675 ps to -359 ps and then to -128 ps, and from 35,270 to 45,366
cells. The sort still takes 237 cycles a tile on average and 242 at most.
