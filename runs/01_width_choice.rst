Run 01: choice of W from the first synthesis
============================================

Both widths were synthesized from commit 4412640 with the flow's synthesis
stage (``make synth``, and ``make synth W=4``), mapped to the kit's LVT and
RVT cells at the slow corner. Counts are cells after mapping, before scan,
buffering and repair.

=============  =========  =========
unit           W = 8      W = 4
=============  =========  =========
u_stream_in    5,516      5,515
u_interp       6,831      6,831
u_lane         10,266     10,306
u_network      35,875     23,981
u_reducer      2,986      2,986
u_stream_out   1,305      1,305
u_passthru     576        576
u_reset        24         24
total          63,987     52,132
flip-flops     15,663     12,329
=============  =========  =========

W = 4 comes nearer to the planned 50,000 cells, but W = 8 is kept, for two
reasons. The sustained rate is a locked goal of one point per cycle, which
only W = 8 reaches; the testbench's workload run measures 1.0000 at W = 8
and 0.5217 at W = 4, and 0.5217 also misses the 0.571 that the requirements
give for W = 4 (case C3 of the design review). The requirements accept W = 4
only if trial synthesis runs over, and 63,987 cells lie well under the
ceiling of 100,000 in the specification's limits.

The network is 46% over the plan's 24,500 cells. Its flip-flops alone
(16 merge queues of four words, two fill rows, the partial merger's stages
and the bank port registers) come to 8,614.
