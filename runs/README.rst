Runs
====

One row per run that decided something, failed ones too. Each row names the
commit it was made from, and a short record of the run stands beside this
table. Slack is at the slow corner with estimated parasitics until routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - 4412640
     - synthesis, W = 8 and W = 4
     -
     -
     -
     -
     -
     - 63,987 and 52,132 cells
     - ``01_width_choice.rst``
   * - 02
     - 4412640
     - placement, no setup repair
     - -828.2
     - -686.3
     - -9.2
     -
     -
     -
     - ``02_first_placement.rst``
   * - 03
     - work tree with the network edits of 563649b in progress
     - placement, then setup repair in a separate session
     - -267.3, then -6.5
     - -70.2, then -0.27
     - -11.7
     -
     -
     - 72,817 cells, 596 SLVT
     - ``03_placement_repair.rst``
   * - 04
     - the commit that adds ``flow/repair.tcl``
     - setup repair as its own stage, on run 03's database
     - -2.6 during repair
     -
     -
     -
     -
     -
     - ``04_repair_stage.rst``
