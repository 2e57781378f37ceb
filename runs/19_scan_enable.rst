Run 19: scan enable timed in shift mode, and its hold fix previewed
====================================================================

Until commit 9a38b73 the shift-mode constraints held ``scan_en`` at 1 by
case analysis, so its 2000 ps budget started no path: its tree to the
scan multiplexers' selects, the clock gates' test enables and the chain-end
AND gates was never timed. Commit 9a38b73 drops that case analysis, so that
``scan_en`` is timed in shift mode at its budget (0 to 2000 ps, ``BUFx2``
driver), with both inputs of every scan multiplexer timed at the 10 ns
period; functional mode still holds it at 0. The flow's scripts read only
the functional constraints, so no layout changes with it.

Run 19 is the timing of that check on run 18's databases, and a preview of
the metal-only fix on a copy of run 18's release 1.1 database, both in a
clone of commit cbde092 while run 18's own sign-off runs went on. It is not
a release run.

Release 1.1's layout
--------------------

``signoff run signoff/market_pag.toml`` at commit cbde092, on a copy of
run 18's flow folder, read:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1686 s
           fail hold/shift/TT: -0.0019 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 3 of 52875 endpoints miss, by 0.005248 ns in all
           fail hold/shift/FF: -0.006956 ns (at least 0), scan_en to u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE; 16 of 52875 endpoints miss, by 0.04608 ns in all
   PASS  exceptions   3 of 3 items passed, 2647 s
   PASS  constrained  19 of 19 items passed, 2648 s
   PASS  clocks       10 of 10 items passed, 2649 s
   PASS  sdc          20 of 20 items passed, 2651 s

Lock, size, structure, design, placement, LVS, equivalence, grid,
crossings, bench, parasitics, electrical, corners, coverage, power and
macros passed too. The run was stopped after ``sdc``, before DRC, routing,
IR drop, gate-level simulation, RTL, mutants and record, since its memory
and run 18's sign-off and the preview's detailed routing would not fit
together in the machine's 47 GB. Those checks read nothing that the
constraint change touches, and run 18 passed them on the same database.

The worst path at FF, from sign-off's report:

.. code-block:: text

   0.1511   clock edge at the mean clock arrival (a port register's clock pin)
   0.1531 v scan_en (in)
   0.1751 v scan_enable_buffer12557/Y (BUFx12_ASAP7_75t_R), 25 loads
   0.1765 v u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE
   0.1716 ^ the same flip-flop's CLK, 20.5 ps after the mean
   0.1834   required, with 8 ps of uncertainty and 3.8 ps of hold
  -0.0070   slack

The port buffer sits 2 um from the pin on the west edge and drives, beside
three buffers of the tree, the select pins of the 18 skid-buffer
flip-flops and 3 lane flip-flops around it, and the AND gate at the head of
chain 9. Those flip-flops' clocks arrive up to about 20 ps after the mean,
and ``scan_en`` reaches them about 25 ps after it, so hold misses by up to
7.0 ps at FF and 1.9 ps at TT. At SS hold passes. The flow's repair takes
paths from ``scan_en`` out of its timing (``flow/scan_timing.tcl``), so no
hold buffer was put on them. Setup in shift mode is +3,455.5 ps at SS, on a
``scan_en`` path (+7,568.4 ps with ``scan_en`` held at 1).

Release 1.2's layout
--------------------

The start flag ECO does not touch the ``scan_en`` tree. A scratch timing
script (not committed) read both of run 18's final databases with the
flow's own SPEF and the constraints of commit 9a38b73: both give 15
endpoints under 0 at FF, worst -6.5 ps, and +6.3 ps at SS, the same figures
to the tenth of a picosecond. Sign-off's extraction reads 0.5 ps more on
release 1.1's layout; sign-off was not run on release 1.2's layout with
these constraints.

The fix, previewed
------------------

``eco/scan_enable.changes`` connects the spare buffers of groups 56 and 45
between the ``scan_en`` pin and its released port buffer. Before the
build, it was tried on run 18's routed database ahead of its ECO rounds
(``6_route``), alone: with the two new nets still unrouted, the worst
``scan_en`` hold at FF read +13.1 ps by the scratch script; the routing of
that trial stopped three times on DRT-1231 at pins of other nets and was
stopped, since that database is not the one the ECO starts from.

``make -f scripts/common.mk -f scripts/eco.mk eco-build`` then built the
ECO of commit cbde092, the start flag's list and this one, on a copy of run
18's release 1.1 folder. The release's own makefile was left out so that
no release stage could be rebuilt against the new constraint files' keys.
A first start was stopped in its routing, for memory, while run 18's own
ECO routed; the second reused the patched synthesis, and its routing was
paused twice for memory while run 18's sign-off ran and went on in the
same session. The stage took 1,775 s with those pauses, in one routing
attempt, with no marker:

.. code-block:: text

   Eco: 73 pin connections listed
   Eco: 27 cells reconnected, 22 nets created, 45 nets touched
   Route: no marker left in build/eco/reports/eco_drc.rpt
   Route: every net with two or more pins has a wire
   Eco: 45 nets routed again
   Timing: eco_final: setup WNS 25.3 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps at fast

The start flag's new paths read the same slack as in run 18. On the
final database with its SPEF, the scratch script reads the worst
``scan_en`` hold at FF +36.4 ps over 17,778 endpoints, the two spare
buffers and their wires adding 42.8 ps ahead of the port buffer:

.. code-block:: text

   151.6   clock edge at the mean clock arrival
   155.6 v scan_en (in)
   172.0 v spare_56_buffer/Y (BUFx2_ASAP7_75t_R)
   191.5 v spare_45_buffer/Y (BUFx2_ASAP7_75t_R)
   218.4 v scan_enable_buffer12557/Y (BUFx12_ASAP7_75t_R)
   219.8 v u_stream_in/u_skid_buffer.main_data[85]$_DFFE_PP_/SE

Before the sign-off run, ``signoff run signoff/market_pag_eco.toml --only
exceptions,constrained,sdc --record`` renewed the ECO's record for the
figures that the constraint change moves: one exception in place of two
(the case analysis in shift mode is gone) and 88,848 timed endpoints in
place of 71,104. ``signoff run signoff/market_pag_eco.toml`` (48 minutes)
then ended in:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 342 s
   PASS  slack        36 of 36 items passed, 827 s
   PASS  clocks       10 of 10 items passed, 1986 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 392 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS market_pag_eco: 31 passed; not applicable: antenna, rebuilt, levels

Its worst hold in shift mode, +8.9 ps at FF, lies on a functional path, as
in functional mode; its worst setup in shift mode, +3,355.4 ps at SS, on a
``scan_en`` path. The ECO's own checks (the ``make eco-checks`` list, run
through the same makefiles as the build) pass but the listed path skew:
scan shift through 16,701 flip-flops, whose tracer follows ``scan_en``
through both spare buffers; the four-state reset check on the patched RTL;
the spare check against both lists, with 23 spares used and 102 of 110
groups wholly unused. ``scripts/eco_table.py`` against run 18's release
1.1, whose sign-off held ``scan_en`` at 1 (hence its shift-mode setup):

.. code-block:: text

   | Figure | 1.1, run 18 | 1.3 preview, run 19 |
   |---|---|---|
   | Setup slack, func, SS | +25.3 ps | +25.3 ps |
   | Hold slack, func, FF | +8.4 ps | +8.9 ps |
   | Setup slack, shift, SS | +7568.4 ps | +3355.4 ps |
   | Hold slack, shift, FF | +8.4 ps | +8.9 ps |
   | vx_tready to the port flag, setup at SS | - | +210.8 ps |
   | port flag to vx_tuser[1], setup at SS | - | +255.1 ps |
   | vx_tready to the port flag, hold at FF | - | +18.6 ps |
   | port flag to vx_tuser[1], hold at FF | - | +56.4 ps |
   | Cells added | - | 0 |
   | Cells removed | - | 0 |
   | Cells moved | - | 0 |
   | Cells resized | - | 0 |
   | Nets rerouted | - | 49 |
   | Spares used | 0 | 23: 6 ao22 (66, 77, 88, 98, 108, 109), 3 buffer (45, 56, 98), 2 flop (77, 98), 7 inverter (77, 77, 88, 88, 98, 108, 109), 3 nand2 (77, 88, 98), 2 nor2 (77, 88) |
   | Changed GDS layers | - | M2 (+326 -246), M3 (+404 -267), M4 (+86 -43), M5 (+28 -6), M6 (+10 -3), VIA_VIA12 cells on M1 M2 V1 (+111 -86), VIA_VIA23 cells on M2 V2 M3 (+478 -305), VIA_VIA34 cells on M3 V3 M4 (+112 -61), VIA_VIA45 cells on M4 V4 M5 (+26 -7), VIA_VIA56 cells on M5 V5 M6 (+19 -5) |
   | GDS instances (vias) added, removed, moved | - | 746, 464, 0 |
   | Power | 113.7 mW | 113.7 mW |
   | Clock power | 15.3 mW | 15.3 mW |
   | Wire length | 610,109 um | 610,689 um |
   | Placed cells | 81,464 | 81,464 |

The masks that change are those of the start flag ECO and a few more
shapes on M2 to M6: the detailed router moved wires of other nets too.

The ECO's two fail demos (``scripts/check_fail_demos.sh eco_spares
eco_scan_select`` on the preview's database) failed their checks as they
must: the spare check, given both lists with one pin of the start flag's
moved to a wrong net, failed on that listed pin alone, and the scan tracer
failed with a scan multiplexer's select off ``scan_en``.

Release 1.1's record
--------------------

``signoff run signoff/market_pag.toml --only exceptions,constrained,sdc
--record`` and then ``--only slack --record`` on the same copy of run 18's
flow folder renewed release 1.1's figures that the constraint change moves:
one exception, 88,842 timed endpoints and hold slack -6.956 ps. That last
run's slack check failed on the two items above, which ``signoff/pending``
now lists.

Release 1.1's whole sign-off run
--------------------------------

With the rows in ``signoff/pending`` and the renewed record, ``signoff run
signoff/market_pag.toml`` at commit 6cecd04 on the same copy of run 18's
flow folder (28 minutes, 12 cores) ended in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1065 s
   PASS  exceptions   3 of 3 items passed, 1606 s
   PASS  clocks       10 of 10 items passed, 1607 s
   PASS  routing      6 of 6 items passed, 1665 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN market_pag (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its slack check failed on the two listed items alone, with the figures
above.

Not run
-------

No sign-off of release 1.2's layout under these constraints; the scratch
figures above stand for it. The views and the network report of the
preview were not made. No release run of 1.3 was made.

