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
