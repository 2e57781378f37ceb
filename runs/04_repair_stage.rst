Run 04: setup repair as a stage of its own
==========================================

With ``repair_timing`` inside the placement session (after global placement,
and again after legalization), the repair printed its first line and then
made no progress for fifteen minutes in two runs, so both were stopped::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -279.548 | -35696.9 | -65149.4 | 497 | u_interp/quat_y[3]/D

The same repair read back from the written placement database, in a session
of its own (``flow/repair.tcl``, ``make repair``), converged in under a
minute on the database of run 03::

   0*    | 0  | 0   | 0   | 0 | 0  | +0.0% | -267.322 | 830
   1688* | 12 | 682 | 101 | 8 | 70 | +0.1% |   -2.604 | 830

Repair was therefore moved to a stage of its own after placement. The cause
of the stall inside the placement session was not found. CI runs the flow
through placement only.
