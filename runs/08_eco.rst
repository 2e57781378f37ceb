Run 08: the ECO stage on the routed database
============================================

``flow/eco.tcl`` reads run 07's routed database, extracts it and reads the
result back for each corner, buffers the 16 scan outputs, gives each SRAM's
clock pins a ``BUFx4`` of their own, and runs ``repair_design`` and setup
and hold repair with the placed cells locked. It first took the wires off
the changed nets only; the detailed router then stopped on 77 nets whose
kept wires no longer met their new guides::

   Error: checkConnectivity break, net u_network/net9739

so every signal net is now routed again on its guide (27.9 minutes at
eight threads, no marker left). The repair itself found::

   Timing: eco_before: setup WNS -7.9 ps, TNS -77.8 ps at slow; hold WNS -28.9 ps at fast
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   [INFO RSZ-0046] Found 245 endpoints with hold violations.

A whole sign-off run on the result (``signoff run --record``, about 24
minutes) ends in SIGNOFF OPEN, with every miss in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - run 07
     - run 08
   * - setup WNS at SS
     - -7.9 ps, 28 endpoints
     - -19.9 ps, 31 endpoints
   * - hold WNS at FF
     - -20.3 ps, 8 endpoints
     - -10.9 ps, 13 endpoints
   * - slew over 0.32 ns
     - 3 pins, 0.491 ns
     - 1 pin, 0.346 ns
   * - ports without a buffer
     - 16
     - 0
   * - clock slew over 60 ps at TT
     - 66 pins, 98.8 ps
     - 36 pins, 90.4 ps
   * - IR drop, VDD
     - 2.22%
     - 2.22%
   * - checks passed
     - 25
     - 24 and 4 open

Setup is worse because the repair timed the old wires and every net was
then routed again. The clock slew left is on long register leaves, not only
on those that fed the SRAMs. The SRAMs' clock buffers add about 60 ps to
their clock, which the own clock check reads as 499 ps of insertion at the
slow corner. Next: a second round of repair on the rerouted wires, a
shared trunk for gated and ungated clock branches, smaller leaves, and a
denser supply mesh at the pose table.
