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
   * - 05
     - bcc3eb4, then 7dc2c18
     - placement and setup repair
     - -107.9, then -4.0; -198.6, then -4.5
     - -1.32, then -0.015; -3.66, then -0.016
     - -11.7; -11.8
     -
     -
     - 75,523 and 76,021 cells, 89 and 138 SLVT
     - ``05_placement_at_commit.rst``
   * - 06
     - 7dc2c18 with the stage scripts of the next commit
     - clock tree, with hold and setup repair
     - -0.8
     - -0.0035
     - -25.0
     -
     -
     - 89,434 cells, 10,091 hold buffers, 320 SLVT
     - ``06_clock_tree.rst``
   * - 07
     - a0f38c9
     - routed, GDS, whole sign-off run: SIGNOFF FAIL, 4 checks open
     - -7.9
     - -0.078
     - -20.3
     - 0
     - 0
     - 90,128 cells, 14,123 um2
     - ``07_first_signoff.rst``
   * - 08
     - 02d0b4d
     - ECO on run 07's routed database, whole sign-off run: SIGNOFF OPEN
     - -19.9
     - -0.23
     - -10.9
     -
     - 0
     - 90,412 cells, 14,151 um2
     - ``08_eco.rst``
   * - 09
     - 6d41a58, ECO rounds at 3cee1ce and 7a8f936
     - clean clone to GDS with two ECO rounds, whole sign-off run: SIGNOFF FAIL on stale pending rows and record only, 2 checks open
     - +0.4
     - 0.0
     - +2.8
     - 0
     - 0
     - 89,464 cells, 14,078 um2
     - ``09_second_eco.rst``
   * - 10
     - 4a23d2a
     - clean clone to GDS at one commit, whole sign-off run: SIGNOFF FAIL on a stale pending row and record only, clock slew open on 3 pins
     - +0.4
     - 0.0
     - +5.0
     - 0
     - 0
     - 83,579 cells, 13,869 um2, 1,592 hold buffers
     - ``10_closure.rst``
   * - 11
     - e19ba7d
     - clean clone to GDS at one commit, whole sign-off run: SIGNOFF FAIL on setup (2 endpoints at SS)
     - -0.9
     - -0.001
     - +5.0
     - 0
     - 0
     - 83,465 cells, 13,860 um2, 1,663 hold buffers
     - ``11_release.rst``
   * - 12
     - 4143f9f
     - clean clone to GDS at one commit, whole sign-off run: SIGNOFF FAIL on hold (1 endpoint at FF, -0.5 ps); port skew and setup closed
     - +5.1
     - 0.0
     - -0.5
     - 0
     - 0
     - 83,257 cells, 13,837 um2, 1,568 hold buffers
     - ``12_closure.rst``
   * - 13
     - 7359824
     - clean clone to GDS at one commit, whole sign-off run: SIGNOFF PASS; the release run of 1.0
     - +5.8
     - 0.0
     - +2.6
     - 0
     - 0
     - 83,315 cells, 13,844 um2, 1,566 hold buffers
     - ``13_release.rst``
   * - 14
     - 99e64ba to 909359c, stages from the clock tree on, started from run 13's repair-stage database (preview 14c, carried on as 14d)
     - whole sign-off run (preview 14d): SIGNOFF FAIL on the record check only (cell area 3.2% under run 13's record); own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.4
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 1,132 hold buffers, 880 spares
     - ``14_clock_tree.rst``
   * - 15
     - ba075d0, clean clone, one ``make signoff``
     - whole sign-off run: SIGNOFF FAIL on the record check only (the clone holds run 13's record); every sign-off figure equal to preview 14d's; own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.4
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 1,132 hold buffers, 880 spares
     - ``14_clock_tree.rst``, section Run 15
   * - 16
     - d456035, clean clone, one ``make signoff``
     - whole sign-off run: SIGNOFF PASS; the release run of 1.1; own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.4
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 1,132 hold buffers, 880 spares
     - ``16_release.rst``
   * - 17
     - acb0893, run 16's database copied, ``make eco-build`` and the ECO's sign-off
     - ECO preview of release 1.2: SIGNOFF PASS with the frozen table, faults and goals; the first attempt left the 20 new nets without wires (LVS opens), fixed; own clock check fails on path skew at SS (35.9 ps), as in run 16
     - +25.3
     - 0.0
     - +8.9
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 21 spares used, 41 nets rerouted
     - ``17_eco_preview.rst``
   * - 18
     - d6d58dd, clean clone, one ``make signoff``
     - the release run of 1.2: release 1.1 rebuilt (DEF and netlist equal to run 16's), then the start flag ECO; both sign-off runs SIGNOFF PASS (29 and 31 checks); own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.9
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 21 spares used, 41 nets rerouted
     - ``18_release.rst``
   * - 19
     - cbde092, run 18's databases copied; sign-off with ``scan_en`` timed in shift mode, and the ECO with the ``scan_en`` fix
     - release 1.1's layout misses hold on ``scan_en`` at FF by 7.0 ps (16 endpoints) and at TT by 1.9 ps; preview of release 1.3 (start flag and two spare buffers ahead of the ``scan_en`` port buffer): SIGNOFF PASS, 31 checks; own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.9 (1.3 preview); -7.0 in shift mode on 1.1
     - 0
     - 0
     - 81,464 cells, 23 spares used, 49 nets rerouted
     - ``19_scan_enable.rst``
   * - 20
     - 1625d2f, clean clone, one ``make signoff``
     - the release run of 1.3: release 1.1 rebuilt (DEF and netlist equal to runs 16 and 18's), then the ECO with both change lists (DEF and netlist equal to run 19's); ECO sign-off SIGNOFF PASS (31 checks), release 1.1's SIGNOFF OPEN on the two listed ``scan_en`` hold rows (28 passed); ``scan_en`` hold on 1.3 +36.4 ps at FF; release 1.2's layout, timing group only: -6.5 ps at FF; own clock check fails on path skew at SS (35.9 ps)
     - +25.3
     - 0.0
     - +8.9 (1.3); -7.0 in shift mode on 1.1
     - 0
     - 0
     - 81,464 cells, 13,396 um2, 23 spares used, 49 nets rerouted
     - ``20_release.rst``
