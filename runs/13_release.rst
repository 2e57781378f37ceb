Run 13: the release run, SIGNOFF PASS
=====================================

Run 12 failed sign-off on one hold endpoint at FF by 0.54 ps
(``u_stream_out/main_data_inverted[77]/D``), because the ``HB1xp67`` that
the first ECO round put before the stream-out clock leaves took 38 ps at
the fast corner once routed. Commit 013a571 puts a ``BUFx2`` there, and
commit 7359824 removes run 12's hold rows from ``signoff/pending``. Run 13
is one ``make signoff`` in a clean clone of 7359824, untouched while it
ran, on four threads and eight for detailed routing and the ECO rounds.

Repeatability
-------------

Commits 4143f9f and 7359824 differ only in the first ECO round's script,
the pending rows and documents, so run 13's stages up to detailed routing
have the same inputs as run 12's. Their outputs were byte-equal:

==========================  ================================
file                        MD5 in runs 12 and 13
==========================  ================================
``1_synth.v``               70bb2ea942cb9441bd11dadabeca895d
``4_place.odb``             33a0afcd673c4a01b7d62dfce8c6cfbd
``6_route.odb``             a1480c1558d54f3e0a973b573440ebfa
==========================  ================================

The two ECO rounds, the final stage and the GDS of commit 7359824 were
also run in a scratch build folder on a copy of run 12's stages, while
run 13 was still placing, to have its figures early. Its ``6_eco.odb`` and
``6_final.odb`` came out byte-equal to run 13's (MD5 of ``6_final.odb``
5070e38afdf2a05a2bd382bd33bcbdfc), and so did its sign-off verdict and
figures. The layout picture, ``make count-cells`` and the renewed
``runs/signoff.csv`` (``signoff run --record``) were taken from that copy
of the final database; the network report and the views were made on run
13's own.

Run 13
------

Run 13 took 4 hours 39 minutes to GDS (placement 44 minutes, detailed
routing 74, the first ECO round 73, the second 35), slower than run 12,
while the scratch runs above shared the machine. Every routing stage ended
with no marker in the router's own report, and the second round routed in
its first attempt.

.. code-block:: text

   Clock: mean arrival 387.2 ps at slow over 16699 registers, 958 of them at ports
   Clock: 41 leaves delayed for port registers
   Timing: eco_before: setup WNS -11.9 ps, TNS -131.2 ps at slow; hold WNS -2.5 ps at fast
   Timing: eco: setup WNS -53.9 ps, TNS -196.4 ps at slow; hold WNS -3.5 ps at fast
   Timing: eco2: 120 hold endpoints mended with a delay cell
   Timing: eco2: 2 cells swapped to another threshold flavour
   Timing: final: setup WNS 5.8 ps, TNS 0.0 ps at slow; hold WNS 2.6 ps at fast
   Timing: final: 1566 hold buffers, 639 on functional paths, 927 on scan paths

The ``BUFx2`` went before the same 41 port leaves as run 12's delay cell.
The second round again left three stream-out endpoints
(``u_stream_out/main_data_inverted[25]``, ``[76]`` and ``[77]``) within its
5 ps hold margin, since their setup slack (74 ps) is under its 150 ps
guard. The worst of them, ``main_data_inverted[77]/D``, is again the
design's worst hold endpoint, now at +2.6 ps at FF instead of -0.5 ps.

The first round repeated run 12's weakness. Its hold repair put
``u_network/hold15763``, an ``HB4xp67``, on the 33-load net behind
``u_network/u_ports.g_bank[2].pad_held``, and after the full reroute that
cell took 147.9 ps at SS with a 126 ps edge, leaving -53.9 ps at
``u_network/u_merger/b_pop[5]``. The second round's threshold swaps brought
setup back to +5.8 ps, as in run 12. The cause (the round judges the new
cell with its net unrouted) is still not confirmed by a timing before the
reroute, and stays open.

The whole ``signoff run`` ended in:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS market_pag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +5.8 ps at SS (+137.8 ps at TT, +205.4 ps at FF) and hold +2.6 ps
at FF (+7.9 ps at SS and TT), in both modes. Sign-off's port skew is
35.9 ps at SS, 26.3 ps at TT and 27.0 ps at FF against 50, and the worst
clock slew at TT is 25.9 ps. IR drop is 1.30% on VDD and 1.01% on VSS.

``make -k checks`` passed scan shift, the four-state reset check, the SLVT
share (0.9%), utilization (57.16% routed) and the outline (aspect 1.194),
and failed the own clock check, as in runs 11 and 12: latest
arrival 443.4 ps at SS (262.2 ps at FF), port-register spread 58.7 ps at SS
and 52.2 ps at FF against 30. The earliest port registers are now the
stream-in skid buffer's; that the ``BUFx2`` moves their leaves less than
run 12's delay cell did is the likely reason, not measured leaf by leaf. ``make count-cells`` splits the 83,315 placed
cells into 57,419 logic, 16,699 scan flip-flops, 49 scan gates and buffers,
3,683 clock tree cells (640 clock gates, 41 port leaf cells), 1,566 hold
buffers and 3,899 repair and port buffers.

====================================  ================  ================
figure                                run 12            run 13
====================================  ================  ================
setup WNS at SS (sign-off)            +5.06 ps          +5.84 ps
hold WNS at FF (sign-off)             -0.54 ps          +2.62 ps
sign-off port skew at SS              29.5 ps           35.9 ps
placed cells                          83,257            83,315
hold buffers                          1,568             1,566
cell area                             13,837 um2        13,844 um2
own check: latest arrival at SS       443.6 ps          443.4 ps
own check: port-register spread SS    50.4 ps           58.7 ps
IR drop, worse rail                   1.29%             1.30%
router markers after the last round   0                 0
power on the workload                 115.6 mW          115.6 mW
sign-off verdict                      FAIL (hold)       PASS
====================================  ================  ================

What is left
------------

The own clock check's insertion and spread aims stay missed and listed.
The first ECO round's hold repair on unrouted new nets stays a weakness,
recovered by the second round in both runs. Setup and hold margins are
under 6 ps.
