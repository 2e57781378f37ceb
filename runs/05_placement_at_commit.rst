Run 05: placement at a commit, with the interpolator's third stage
==================================================================

The placement of run 03 was made on a work tree. This run placed commit
bcc3eb4 (the interpolator with a third multiplier stage and prefix adders)
with ``make place repair`` from a clean build folder::

   place: setup WNS -107.9 ps, TNS -1318.7 ps at slow; hold WNS -11.7 ps at fast
   repair: setup WNS -4.0 ps, TNS -15.1 ps at slow; hold WNS -11.7 ps at fast
   Timing: 89 of 75523 cells are SLVT (0.1%)

The interpolator no longer holds the worst paths. Placement took 1,095 s and
repair 59 s.

Commit 7dc2c18 added a reset to two flip-flops of the stream-out slice (the
four-state reset check had found ``vx_tlast`` and ``vx_tuser`` unknown after
reset). The same flow on it gave::

   place: setup WNS -198.6 ps, TNS -3662.9 ps at slow; hold WNS -11.8 ps at fast
   repair: setup WNS -4.5 ps, TNS -15.7 ps at slow; hold WNS -11.8 ps at fast
   Timing: 138 of 76021 cells are SLVT (0.2%)

The change touches two flip-flops, so the difference of 90 ps before repair
is the placer's spread between two near-equal netlists, not the change. After
repair both are within 5 ps of the period. Hold at placement is with ideal
clocks and is repaired after the clock tree.
