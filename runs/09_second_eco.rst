Run 09: denser supply mesh, macro clock buffers and a second ECO round
======================================================================

Run 08 left four sign-off checks open: setup and hold slack, one slew pin,
clock slew on long leaves, and IR drop at the pose table. Each change of
this run was first tried on run 08's own databases in scratch folders, and
run 09 then rebuilt every stage with ``make signoff`` from a clean clone.

Trials on run 08's databases
----------------------------

Supply mesh. The grid was rebuilt on run 08's routed database and solved
with sign-off's per-instance currents in a scratch OpenROAD session (not a
sign-off run). The unchanged grid gave sign-off's own figure, so the
session matches it:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - M7 at 10.8 um, M8 and M9 at 21.6 um (run 08)
     - 2.22%
   * - M8 and M9 at 10.8 um
     - 1.54%
   * - as above, with M6 and M7 straps at 2.7 um over each macro
     - 1.46%
   * - M7 at 5.4 um, M8 and M9 at 10.8 um
     - 1.43%

The last was taken, since M7 carried only 2.3% of the signal demand at
global route and M8 and M9 carry none. The drop is worst at the macros,
each of which draws 6.5 to 8 mW through 8.36 um of width.

Clock tree. ``flow/cts.tcl`` was run on run 08's repaired placement and
judged with ``make check-clock-tree`` (clock wires estimated on M5). Each
macro now gets a ``BUFx12`` beside its clock pins, hung on the net that
feeds the nearest ungated register leaf, and ``repair_clock_nets`` buffers
long clock wires:

.. list-table::
   :header-rows: 1

   * - slow corner
     - run 08
     - wires capped at 50 um
     - wires capped at 80 um
   * - insertion, latest pin
     - 444.2 ps
     - 515.6 ps
     - 469.4 ps
   * - flip-flop spread
     - 86.0 ps
     - 175.4 ps
     - 132.3 ps
   * - port register spread
     - 46.3 ps
     - 72.9 ps
     - 62.3 ps
   * - macro mean against flip-flop mean
     - +30.6 ps
     - -4.9 ps
     - +19.6 ps

The 50 um cap buffered 42 nets, and the tool warned that lengths under
178 um add delay (RSZ-0065); 80 um buffered 19. The cap of 80 um was taken
for the clock slew that sign-off judges, at the cost of the own check's
insertion and spread, which were already over their aims.

Second ECO round. ``flow/eco2.tcl`` was tried eight times on run 08's
``6_eco.odb``. The attempts stopped at these points in turn:

* A flavour swap outside the router's incremental mode crashed OpenROAD
  (signal 11 in ``grt::GlobalRouter::addDirtyNet``). Swaps now run inside
  it.
* ``repair_design`` stopped on a net that no edit had touched::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_network/u_merger/place6431/Y' and net 'u_network/u_merger/net6431'

  so slew is left to the first round, whose ``repair_design`` now works 20%
  inside the limit, and hold is mended pin by pin with one ``HB4xp67``
  where setup slack exceeds 150 ps.
* Paths found before the first edit are freed by it (signal 11 in
  ``sta::Path::vertex``), so the endpoint names are taken first.
* The detailed router rejected 12,296 kept wires (``pin not visited``),
  since the incremental global router had given every net new routes. The
  untouched nets now get their old routes back.
* 81 nets were still rejected (``checkConnectivity break``). Extraction in
  the same session had dropped the router's patches from their wires. The
  first round now writes the SPEF after its database, and the second reads
  it.
* The router stopped at 55% of its first pass::

     [ERROR DRT-1231] Pin u_stream_in/u_point_queue.g_slot\[26\].slot_value\[49\]$_DFF_P_/SE
     does not have access point

  The stage now keeps the router's log, takes the wire off each such
  pin's net and routes again, and it takes the wires off the nets of each
  new cell's row neighbours beforehand. The trial of that retry was killed
  by the kernel for want of memory beside run 09's own routing (about
  19 GB each), so run 09 was its first whole test.

On that database the round swapped 63 cells to a faster flavour, which
took setup from -19.9 ps to +0.4 ps at the slow corner before routing, and
mended 138 hold endpoints.

Run 09
------

``make signoff`` ran in a clean clone of 6d41a58. The clone was brought
forward to 3cee1ce before the first ECO round started and to 7a8f936 before
the second, so each stage ran the scripts of the commit named for it. The
stages took 143 minutes to the end of the sign-off run, beside other runs
on the same machine.

The first round, with ``repair_design`` 20% inside the slew limit, found
48 hold and few setup misses on the routed wires and left, after its full
reroute::

   Timing: eco_before: setup WNS -23.8 ps, TNS -193.6 ps at slow; hold WNS -7.3 ps at fast
   Timing: eco: setup WNS -1.7 ps, TNS -2.4 ps at slow; hold WNS 3.4 ps at fast

The second round swapped 2 cells, mended 4 hold endpoints and routed 31
nets again. The router stopped once on a pin without access point, on a
net that no edit touched::

   [ERROR DRT-1231] Pin u_stream_in/u_point_queue.g_slot\[25\].slot_value\[20\]$_DFF_P_/SE does not have access point
   Timing: eco2: routing attempt 1 stopped at ..., net net12330 to route again

and the second attempt in the same session completed, with 74 markers left
in its own report (44 shorts, 15 end-of-line keep-outs, 9 cut spacing and
6 others). Sign-off's routing check reads 0 router violations and 0 shorts
on the final database, and drc and lvs pass; the markers were not examined
one by one. The final stage then read::

   Timing: final: setup WNS 0.4 ps, TNS 0.0 ps at slow; hold WNS 5.2 ps at fast

The whole sign-off run ends in SIGNOFF FAIL, with 24 checks passed. ir and
slack failed only on their pending rows, under which nothing fails any
more, and record on the setup slack, which had moved from run 08's
figure. ``signoff run --only slack,ir,clocks,electrical --record`` renewed
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 08
     - run 09
   * - setup WNS at SS
     - -19.9 ps, 31 endpoints
     - +0.4 ps
   * - hold WNS at FF
     - -10.9 ps, 13 endpoints
     - +2.8 ps
   * - slew over 0.32 ns at SS
     - 1 pin, 0.346 ns
     - 1 pin, 0.325 ns
   * - clock slew over 60 ps at TT
     - 36 pins, 90.4 ps
     - 10 pins, 70.9 ps
   * - IR drop, VDD and VSS
     - 2.22% and 2.01%
     - 1.31% and 1.01%
   * - own clock check at SS: insertion, port-register spread
     - 499.0 ps, 49.8 ps
     - 462.3 ps, 53.6 ps
   * - placed cells
     - 90,412
     - 89,464
   * - power on the workload
     - 110 mW
     - 110 mW

The slew pin is again a pass-through output buffer whose net runs 152 um
from a repair buffer by the north edge: placement leaves much of the second
pass-through stage there (169 of 288 flip-flops in run 08) instead of in
rows along the south edge. Pinning both stages in their rows before global
placement is the next change, and a shared trunk for gated and ungated
clock branches the one after.
