Run 18: the release run of 1.2
===============================

Run 18 is one ``make signoff`` in a clean clone of commit d6d58dd, beside
the locked limits, untouched while it ran, on four threads and eight for
detailed routing and the ECO rounds. Commit d6d58dd carries release 1.1's
flow unchanged and the start flag ECO of run 17 (its patches, change list,
layout scripts and sign-off configuration). ``make signoff`` rebuilt
release 1.1 from synthesis to GDS, ran release 1.1's sign-off run and own
checks, built the ECO beside them, and then ran the ECO's sign-off run and
own checks. It ran on a machine that had replaced the one of runs 16 and
17, with the same tool versions as far as their logs show.

Constraints of that commit hold ``scan_en`` at 1 by case analysis in shift
mode, so no path from ``scan_en`` was timed in this run; the last section
gives its timing on this run's databases under the constraints that time
it.

Repeatability
-------------

Every stage log of the flow reads the same figures as run 16's, line for
line (the placement, tree, repair, routing and ECO round lines are those of
``runs/16_release.rst``, Stages). The final DEF and netlist are byte-equal
to run 16's (MD5 8ef04121 and 98129eb0), so release 1.1's layout was
rebuilt exactly. By MD5 the repair-stage and clock tree databases equal
run 16's and preview 14d's (e360e571, 56d8d153); the placement database
(72f2ff26) equals neither run 13's nor run 15's, although the later
stages print the same figures.

The ECO's stages printed the figures of run 17 and its rehearsal line for
line: 68 pin connections, 24 cells reconnected, 20 nets created, 40 nets
touched and routed again on the first attempt with no marker, and the same
new-path slacks. The mask change report equals run 17's, shape for shape
and via for via. The ECO's databases are not byte-equal to run 17's
(routed database MD5 1c23dca2 against 8cc7c362); the flow's own final
database differs in bytes from run 16's as well (runs 16 and 15 showed the
same for every database from global routing on, with equal DEF and
netlist), and which bytes differ was not looked for. The ECO's final DEF
and netlist have MD5 62b3d516 and d5afe3f4.

Stages
------

The flow reached GDS in 2 hours 45 minutes: synthesis 112 s, floorplan 16,
power grid 61, placement 1,387, repair 76, clock tree 329, global route
1,140, detailed route 2,098, the first ECO round 2,695, the second 1,784,
the final stage 179 and GDS 25 (run 16: 3 hours 56 minutes on the earlier
machine). Every routing stage ended with no marker in the router's own
report. The stage lines are those of run 16:

.. code-block:: text

   Timing: cts: setup WNS -0.7 ps, TNS -1.2 ps at slow; hold WNS 5.0 ps at fast
   Timing: groute: setup WNS 19.8 ps, TNS 0.0 ps at slow; hold WNS 5.0 ps at fast
   Timing: eco: setup WNS 23.1 ps, TNS 0.0 ps at slow; hold WNS 2.2 ps at fast
   Timing: eco2: 61 hold endpoints mended with a delay cell

Beside release 1.1's sign-off run, the ECO's build took 141 s to
synthesise the patched RTL, 1,825 s to connect the spares and route (one
attempt, 40 nets), 162 s for its final stage and 20 s for its GDS:

.. code-block:: text

   Eco: 68 pin connections listed
   Eco: 24 cells reconnected, 20 nets created, 40 nets touched
   Route: no marker left in build/eco/reports/eco_drc.rpt
   Route: every net with two or more pins has a wire
   Timing: eco_final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast
   Timing: eco: vx_tready to the port flag setup slack 210.8 ps at slow
   Timing: eco: port flag to vx_tuser[1] setup slack 255.1 ps at slow
   Timing: eco: vx_tready to the port flag hold slack 18.6 ps at fast
   Timing: eco: port flag to vx_tuser[1] hold slack 56.4 ps at fast

The whole ``make signoff`` took 4 hours 1 minute and ended with make's
error status, since the own clock check fails on the listed path skew, as
intended.

Sign-off
--------

Both sign-off runs were judged beside the locked limits, so ``lock`` ran
and passed in each. Release 1.1's run (``signoff/market_pag.toml``, 36
minutes) ended in:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 861 s
   PASS  clocks       10 of 10 items passed, 1950 s
   PASS  routing      6 of 6 items passed, 2148 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS market_pag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's run (``signoff/market_pag_eco.toml``, 39 minutes) ended in:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 423 s
   PASS  slack        36 of 36 items passed, 1052 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 227 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS market_pag_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both records passed against ``runs/signoff.csv`` of commit d6d58dd (run
16's figures for 1.1, run 17's for the ECO). The frozen table held the
base layers, pins, pin order, outline, ports and the layers V7, M8, V8 and
M9 against release 1.1's final database of this run; the goals held no
cell added, removed, moved or resized; each of the six planted faults in
the start flag's logic was caught by its named run of the patched
testbench.

Own checks
----------

Release 1.1's own checks (``make -k checks``) and the ECO's (``make
eco-checks``) printed what they printed in runs 16 and 17. Both fail only
the clock check's skew on the twenty worst setup paths at SS, 35.9 ps
against 25 ps with 15 paths over, which ``signoff/pending`` lists; at FF
it reads 23.1 ps. On the ECO's database scan shift passed through all 16
chains and 16,701 flip-flops, with ``spare_77_flop`` as flop 778 of chain
11 and ``spare_98_flop`` as flop 951 of chain 14; the four-state reset
check on the patched RTL found ``vx_tuser[1]`` known in every cycle after
reset; the spare check found every listed pin on its listed net and 104 of
110 groups wholly unused (21 spares used).

Views, network report and figures
---------------------------------

After the run, in its clone and build folder, ``make eco-views`` wrote the
ECO's views and their own check passed (893 signal pins, 81,473 cells in
the netlists); the Liberty's clock-to-output arc on ``vx_tuser[1]`` is
389.7 ps at the smallest load at SS, as in run 17, and its LEF abstract
equals release 1.1's but for the header line. ``make eco-network-report``,
``make views``, ``make check-views`` and ``make network-report`` ran as
well. ``scripts/eco_table.py --names "1.1, run 18" "1.2, run 18"`` printed
the table in the README, whose every figure equals run 17's.

Scan enable under the restored check
------------------------------------

The constraints of commit d6d58dd held ``scan_en`` at 1 in shift mode, so
this run timed no path from it. Commit 9a38b73 times it instead, and its
timing on run 18's databases is in ``runs/19_scan_enable.rst``: both
release 1.1's and release 1.2's layouts miss hold on ``scan_en`` at FF by
7.0 ps, at 16 select pins beside its pin.
