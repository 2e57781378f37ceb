Run 12: port register leaves delayed on routed arrivals, ECO margins, sorted synthesis
======================================================================================

Run 11 failed two sign-off items, each by under a picosecond: setup at SS
(-0.9 ps at the enable of a clock gate clone in the point queue) and port
skew at SS (``u_reset/port_block`` clocked 50.9 ps before the mean arrival,
against 50). Run 12 is one ``make signoff`` in a clean clone of commit
4143f9f, untouched while it ran.

Port skew: cause
----------------

The specification holds each register on a port path within 5% of the
period (50 ps) of the mean clock arrival at the registers, at every corner.
The registers at the ports are never gated, and the tree builder hung them
on leaves that arrive early: read from run 11's sign-off timing at SS, the
958 port registers lay from 50.9 ps before the mean to 16.2 ps after it,
with 47 more than 40 ps early. The reset logic's ``port_block`` and
``pin_reset`` on ``clknet_leaf_65_clk_regs`` were the earliest, then the
stream-in skid buffer's registers on leaves 9 to 15. The own clock check
sees the same from the other side: port registers spread over 72 ps.

Two places for a fix were tried on run 11's databases, by hand in a scratch
build folder:

* At the clock tree stage, with the wires estimated, one buffer in front of
  all the loads of each early leaf. The estimate was up to 28 ps off the
  routed arrivals (the stream-out leaves 159 and 160 were 31 ps early at the
  estimate and 3 ps early once routed), and a ``BUFx4`` there moved some
  leaves by 48 ps at the estimate (``u_passthru/north_stage[72]``, from
  26.5 ps before the mean to 21.9 ps after it). With an error of 28 ps
  on top, such a leaf could land more than 50 ps after the mean. This was
  not taken.
* In the first ECO round, on the routed and extracted wires, one cell in
  front of each early leaf's buffer. Without wires on the new net a
  ``BUFx2`` or ``BUFx4`` there moved the leaf by 2 to 9 ps, since the leaf
  buffer then sees a sharper input edge, and the kit's delay cell
  ``HB1xp67`` by about 14 ps. This was taken.

Port skew: fix
--------------

``balance_port_registers`` (``flow/timing.tcl``) times every register's
clock pin at the slow corner, with the constraints' 5% late derate, finds
the port registers as the own clock check does (``port_registers``, now in
``flow/timing.tcl`` for both), and puts one ``HB1xp67`` in front of the
driver of each leaf whose earliest port register is more than 30 ps before
the mean. ``flow/eco.tcl`` calls it before its repair, so the repair and the
full reroute of that round see the new arrivals. The new nets are marked as
clock nets.

A trial of the two ECO rounds with this change, run by hand on run 11's
routed database (scratch build, same scripts as 4143f9f), delayed 34 leaves.
Routed, the delay cell moved ``port_block`` by 45 ps (325.6 to 370.5 ps,
derated, at SS), and the port registers lay from 34.0 ps before the mean to
12.0 ps after it (derated; run 11's database gave 57.1 and 15.0 by the same
script), with none more than 40 ps away.

Setup: cause and fix
--------------------

In run 11 the first ECO round's repair ended at +0.2 ps and its full
reroute left -8.5 ps; the second round's threshold swaps reached +0.5 ps and
the reroute of the swapped cells' nets left -0.9 ps, at a clock gate's
enable driven by an ``AO21x1`` with a 163 ps edge into four gates. Both
rounds repaired to zero margin, so any reroute could undo them. The first
round now repairs setup with a 10 ps margin, the second swaps with 5 ps.

In the trial above, the delayed port leaves first made the clock-gate enable
paths from the port registers worse (-60.7 ps before the repair); the repair
reached +10.1 ps, the reroute left -9.1 ps (71 endpoints, all clock-gate
enables behind ``port_block``), the second round's 6 threshold swaps
reached +6.4 ps, and the final extraction gave:

.. code-block:: text

   Timing: final: setup WNS 5.4 ps, TNS 0.0 ps at slow; hold WNS 4.9 ps at fast
   Timing: final: 1668 hold buffers, 744 on functional paths, 924 on scan paths

Synthesis sorted
----------------

Run 11's record found that synthesis of the same inputs wrote different
netlists (the pairing of tie cells in ``u_interp``), with the order lost at
the ``splitnets`` after ``abc``. ``flow/synth.tcl`` now sorts the design
there. The change reruns every stage, which run 12 does anyway. Run 12's
synthesis and the synthesis of CI's clean clone of the same commit, which
ran at the same time on this machine, wrote byte-equal netlists (MD5
70bb2ea942cb9441bd11dadabeca895d of ``1_synth.v``).

Run 12
------

``make signoff`` ran in a clean clone of 4143f9f, untouched while it ran,
on four threads and eight for detailed routing and the ECO rounds. It took
4 hours 2 minutes to GDS (placement 42 minutes, detailed routing 54, the
first ECO round 64, the second 30). Every routing stage ended with no
marker, and the second round routed in its first attempt. The tree stage
moved 7 registers off trunk nets, with none left after wire repair.

.. code-block:: text

   Clock: mean arrival 387.2 ps at slow over 16699 registers, 958 of them at ports
   Clock: 41 leaves delayed for port registers
   Timing: eco_before: setup WNS -11.9 ps, TNS -131.2 ps at slow; hold WNS -2.5 ps at fast
   Timing: eco: setup WNS -61.8 ps, TNS -225.8 ps at slow; hold WNS -7.9 ps at fast
   Timing: eco2: 63 hold endpoints mended with a delay cell
   Timing: eco2: 30 cells swapped to another threshold flavour
   Timing: final: setup WNS 5.1 ps, TNS 0.0 ps at slow; hold WNS -0.5 ps at fast
   Timing: final: 1568 hold buffers, 642 on functional paths, 926 on scan paths

Two things went differently from the trial on run 11's database.

* The first round's repair reached +10.0 ps, and its reroute left
  -61.8 ps on a path from the bank port register
  ``u_network/u_ports.g_bank[2].pad_held`` to the merger's ``b_pop[5]``.
  The path runs through ``u_network/hold15762``, a ``HB4xp67`` that this
  round's hold repair put on the register's 34-load net (it is not in the
  routed database before the round). Routed, that cell took 147.8 ps with a
  126 ps edge. The hold repair judged that cell with its new net
  unrouted, while every other net is timed from the extracted wires; that
  is the likely cause, not yet shown by a timing of the round before its
  reroute. The
  second round's threshold swaps (30 cells) brought setup back to +5.0 ps
  and the final extraction gave +5.1 ps.
* The delay cell before a port leaf took 38 ps at the fast corner, and
  moved ``port_block`` by 45 ps (derated) at the slow corner in the trial,
  not the 14 ps that the test without wires on the new nets had shown.
  The stream-out leaves 161 and 163 moved that much later, so the paths
  from the reducer's ``vb_data`` registers into ``u_stream_out/main_data_inverted``
  lost hold. The first round's hold repair ended with ``RSZ-0064`` (unable
  to repair all hold checks within margin), and the second round left 12 of
  those endpoints unmended, since their setup slack (41 to 62 ps, from the
  ``vx_tready`` input) is under its 150 ps guard. The final extraction
  leaves -0.5 ps of hold at FF.

On the first round's database, with each of the 41 delay cells swapped for
a ``BUFx2`` and the round's extracted wires kept, every port register lay
within 38.4 ps of the mean (derated, slow corner), and the hold slack of
``u_stream_out/main_data_inverted[76]/D`` went from -3.9 to +0.3 ps
(``BUFx3``: 41.6 ps, with 16 port registers more than 40 ps early). The
flow now puts a ``BUFx2`` there (a commit after 4143f9f, not yet run in one
piece).

``make -k checks`` passed scan shift, the four-state reset check, the SLVT
share (0.9%), utilization and the outline, and failed the own clock check
as before, closer on the port registers: latest arrival 443.6 ps at SS
(262.3 ps at FF), port-register spread 50.4 ps at SS and 43.6 ps at FF
against 30 (run 11: 72.1 and 56.3). ``make count-cells`` at the commit
after this run (which counts the port leaves' cells with the tree) splits
the 83,257 placed cells into 57,359 logic, 16,699 scan flip-flops, 49 scan
gates and buffers, 3,683 clock tree cells (640 clock gates, 41 port leaf
delay cells), 1,568 hold buffers and 3,899 repair and port buffers.
``make picture`` drew the README's picture from this run's database.

The whole ``signoff run`` ended in:

.. code-block:: text

   fail hold/func/FF: -0.00054 ns (at least 0), u_reducer/vb_data[77]$_DFF_P_/QN to u_stream_out/main_data_inverted[77]$_DFFE_PP_/D; 1 of 34710 endpoints miss
   fail hold/shift/FF: the same endpoint
   SIGNOFF FAIL market_pag (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

``clocks`` passed: sign-off's port skew is 29.5 ps at SS, 22.9 ps at TT
and 26.2 ps at FF against 50 (run 11: 50.9 ps at SS), and no clock pin is
over 60 ps at TT (worst 25.2 ps). Setup is met at every corner (+5.1 ps at
SS, +142.2 ps at TT, +210.4 ps at FF); hold is +6.7 ps at SS and +6.9 ps
at TT, and misses by 0.5 ps at FF on the one endpoint above, one of the 12
that the second round left. ``record`` passed 18 of 18.

====================================  ================  ================
figure                                run 11            run 12
====================================  ================  ================
setup WNS at SS (sign-off)            -0.90 ps          +5.06 ps
hold WNS at FF (sign-off)             +5.0 ps           -0.54 ps
sign-off port skew at SS              50.9 ps           29.5 ps
placed cells                          83,465            83,257
hold buffers                          1,663             1,568
cell area                             13,860 um2        13,837 um2
own check: latest arrival at SS       424.6 ps          443.6 ps
own check: port-register spread SS    72.1 ps           50.4 ps
IR drop, worse rail                   1.13%             1.29%
router markers after the last round   0                 0
power on the workload                 115.8 mW          115.6 mW
====================================  ================  ================

What is left
------------

One hold endpoint at FF, by 0.5 ps, caused by the delay cell before the
stream-out leaves; the flow now puts a ``BUFx2`` there (commit 013a571),
judged only on this run's first-round database. The first round's hold
repair can also put a slow delay cell on a setup path whose net it sees
unrouted; here the second round's swaps recovered it. Neither change has
run in one piece yet. ``make views``, ``make check-views`` and ``make
network-report`` were not run on this database.

