Run 20: the release run of 1.3
==============================

Run 20 is one ``make signoff`` in a clean clone of commit 1625d2f, beside
the locked limits, untouched while it ran, on four threads and eight for
detailed routing and the ECO rounds. Commit 1625d2f carries release 1.1's
flow unchanged, the constraints that time ``scan_en`` in shift mode
(commit 9a38b73), and the ECO with both change lists,
``eco/start_flag.changes`` and ``eco/scan_enable.changes`` (commit
cbde092). ``make signoff`` rebuilt release 1.1 from synthesis to GDS, ran
release 1.1's sign-off run and own checks, built the ECO beside them, and
then ran the ECO's sign-off run and own checks. The whole target took
3 hours 55 minutes and ended with an error, as it must while an own check
fails: the clock check's listed path skew, in both folders.

Repeatability
-------------

Every stage log of the flow reads the same figures as run 18's, line for
line, and the final DEF and netlist are byte-equal to runs 16 and 18's
(MD5 8ef04121 and 98129eb0), so release 1.1's layout was rebuilt exactly.
By MD5 the databases up to the clock tree equal run 18's; from global
routing on they differ in bytes, as in runs 16 and 18, and which bytes
differ was not looked for.

The ECO's stages printed the figures of run 19, the preview, line for
line: 73 pin connections, 27 cells reconnected, 22 nets created, 45 nets
touched and routed again on the first attempt with no marker, and the
same new-path slacks. Its final DEF and netlist are byte-equal to run 19's
(MD5 032e2d1b and 56fd1abd), and its mask change report gives run 19's
figures.

Stages
------

The flow reached GDS in 2 hours 54 minutes: synthesis 179 s, floorplan 19,
power grid 66, placement 1,695, repair 101, clock tree 427, global route
1,338, detailed route 2,085, the first ECO round 2,405, the second 1,914,
the final stage 192 and GDS 28 (run 18: 2 hours 45 minutes). Every
routing stage ended with no marker in the router's own report. Beside
release 1.1's sign-off run, the ECO's build took 149 s to synthesise the
patched RTL, 1,473 s to connect the spares and route, 173 s for its final
stage and 21 s for its GDS:

.. code-block:: text

   Eco: base database build/flow/6_final.odb, change lists eco/start_flag.changes eco/scan_enable.changes
   Eco: 73 pin connections listed
   Eco: 27 cells reconnected, 22 nets created, 45 nets touched
   Route: no marker left in build/eco/reports/eco_drc.rpt
   Route: every net with two or more pins has a wire
   Eco: 45 nets routed again
   Timing: eco_final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast
   Timing: eco: vx_tready to the port flag setup slack 210.8 ps at slow
   Timing: eco: port flag to vx_tuser[1] setup slack 255.1 ps at slow
   Timing: eco: vx_tready to the port flag hold slack 18.6 ps at fast
   Timing: eco: port flag to vx_tuser[1] hold slack 56.4 ps at fast

Release 1.3: the ECO's sign-off run
-----------------------------------

``signoff run signoff/market_pag_eco.toml`` took 29 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 337 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  clocks       10 of 10 items passed, 1264 s
   PASS  sdc          20 of 20 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1506 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 240 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.025326 hold_slack_ns=0.008869 timed_endpoints=88848 exceptions=1 ...
   SIGNOFF PASS market_pag_eco: 31 passed; not applicable: antenna, rebuilt, levels

Lock, size, structure, crossings, bench, equiv, design, placement, grid,
coverage, mutants, LVS, electrical, parasitics, corners, macros, power,
IR drop, RTL, gate-level simulation, exceptions and constrained passed too.

Release 1.1's sign-off run
--------------------------

``signoff run signoff/market_pag.toml`` on the rebuilt layout took 32
minutes, beside the ECO's build, and ended in SIGNOFF OPEN, 28 checks passed, its record among
them, with slack open on the two rows of ``signoff/pending`` alone:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 854 s
           fail hold/shift/TT: -0.0019 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 3 of 52875 endpoints miss, by 0.005248 ns in all [open: ...]
           fail hold/shift/FF: -0.006956 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 16 of 52875 endpoints miss, by 0.04608 ns in all [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN market_pag (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

These are run 19's figures on the same layout.

Release 1.2's layout
--------------------

In a separate clone of commit 1625d2f, ``signoff run
signoff/market_pag_eco.toml --only timing`` read run 18's ECO database,
release 1.2's, with the flow folder it was built on (17 minutes, while
run 20's synthesis and placement ran). The configuration names release
1.3's ECO, so only the timing group was run, whose checks read the
database, the constraints and the views alone. It ended in SIGNOFF FAIL
on slack, with corners, parasitics, electrical, exceptions, constrained,
clocks and sdc passed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 390 s
           fail hold/shift/TT: -0.003421 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 4 of 52877 endpoints miss, by 0.01112 ns in all
           fail hold/shift/FF: -0.006526 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 15 of 52877 endpoints miss, by 0.03958 ns in all

The start flag ECO does not touch the ``scan_en`` tree; its rerouting of
nearby nets moves these slacks by up to 1.5 ps against release 1.1's.

``scan_en`` in shift mode
-------------------------

The worst slack on paths that start at ``scan_en``, per corner, from the
per-endpoint slack table (``sta.tsv``) of each sign-off run's shift-mode
timing. Setup to a register is at a clock gate's test enable; output setup
is to ``scan_out[14]`` through its chain-end AND gate; hold is at the select
pin of a stream-in skid-buffer flip-flop.

=============  ======  =============  ==========  ===========  ===============
layout         corner  output setup   setup       hold         hold misses
=============  ======  =============  ==========  ===========  ===============
1.1, run 20    SS      +3,455.5 ps    +5,458.9    +6.8         0
1.1, run 20    TT      +3,962.5       +5,960.8    -1.9         3
1.1, run 20    FF      +4,263.4       +6,250.5    -7.0         16
1.2, run 18    SS      +3,455.4       +5,458.4    +6.3         0
1.2, run 18    TT      +3,962.4       +5,959.2    -3.4         4
1.2, run 18    FF      +4,263.3       +6,250.8    -6.5         15
1.3, run 20    SS      +3,355.4       +5,358.3    +95.2        0
1.3, run 20    TT      +3,895.5       +5,892.4    +55.9        0
1.3, run 20    FF      +4,214.9       +6,202.4    +36.4        0
=============  ======  =============  ==========  ===========  ===============

On release 1.3 the worst hold in shift mode is not on ``scan_en``: at FF it
is +8.9 ps from ``pt_tdata[112]`` to a skid-buffer flip-flop's data pin,
at TT and SS +18.3 and +30.7 ps on a chain's path into a readback
register's scan input. The worst setup in shift mode is on ``scan_en``. Its ``scan_en`` hold at FF, +36.4 ps, is the figure
that run 19's scratch timing gave on the flow's own extraction.

Own checks
----------

Release 1.1's and the ECO's own checks pass but the clock check, which
fails on the listed skew of the twenty worst setup paths at SS, 35.9 ps
with 15 of 20 paths over, in both, as in runs 16 to 19. On the ECO's
database the scan check traces 16,701 flip-flops and shifts all 16 chains,
following ``scan_en`` through both new buffers; the reset check on the
patched RTL passes; the spare check passes against both change lists, 27
listed cells, with 23 spares used and 102 of 110 groups wholly unused. The
mask change report:

.. code-block:: text

   Instances: 1437315 in 1.1, 746 added, 464 removed, 0 moved
   Layers with changed shapes: M2 (20/0), M3 (30/0), M4 (40/0), M5 (50/0), M6 (60/0)

``scripts/eco_table.py --names "1.1, run 20" "1.3, run 20"`` printed the
table in the README.

After the run
-------------

On a copy of run 20's build folder, in a clone of commit 1625d2f, ``make
-f scripts/common.mk -f scripts/eco.mk eco-views eco-network-report
eco-fail-demos`` wrote the ECO's views and network report and ran its fail
demos, rebuilding no ECO stage:

* the views' own check passed: every view agrees on 893 pins, directions
  and the outline. Against release 1.2's views (run 18) the LEF is equal,
  the netlist differs by the two buffers' connections, no Liberty table
  entry moves by more than 1.2 ps, and the clock-to-output arc on
  ``vx_tuser[1]`` is 389.7 ps at the smallest load at SS, as before;
* the three ECO fail demos failed their checks as they must: the reset
  check on a start flag without reset, the spare check on a change list
  with one wrong pin, and the scan tracer on a scan multiplexer whose
  select is off ``scan_en``.

Not run
-------

Release 1.1's own fail demos (``make check-fail-demos``) and the views and
network report of release 1.1's folder were not made after this run. The full sign-off of
release 1.2's layout under these constraints was not run, only its timing
group.
