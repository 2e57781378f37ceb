Run 17: preview of the start flag ECO
=====================================

Run 17 is the first build of release 1.2's start flag ECO and its sign-off,
on a copy of run 16's flow folder, whose stage keys all match the scripts
of this commit, so that no release 1.1 stage was rebuilt. It is a preview, not a release run: the flow was not rebuilt from a
clean clone, and the ECO scripts changed between its attempts, as below.

The ECO connects 21 spare cells in six groups by ``eco/start_flag.changes``,
takes the released constant driver off ``vx_tuser[1]``, reroutes the 40
touched nets and writes ``build/eco/6_final.odb``, its netlist, DEF, SPEF and
GDS. The patched RTL, model and testbench are built in ``build/eco/src`` by
``make eco-sources``, and the patched RTL is synthesised for the
equivalence check by ``make eco-synth``.

First attempt: new nets without wires
-------------------------------------

In the first attempt the script created the new nets and connected the pins
before it started the global router's incremental mode, and then took the
wires off the touched nets inside it. The detailed router ended with no
marker, and the stage passed, but sign-off's LVS and parasitics checks
found the 20 new nets open:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 651 s
           fail opens: 20 of 81748 nets open: eco_port_blocked (spare_77_nor2/Y on M1 at 180.398 102.798 um does not reach spare_108_inverter1/A), ...
   FAIL  parasitics   0 of 3 items passed, 812 s
           fail SS: 20 of 81104 loaded nets have no or partial parasitics (unrouted or open?): eco_source_busy, eco_source_first, eco_skid_first_n, eco_skid_first, eco_first_pending and 15 more

The incremental mode routes only nets that change while it is on, so a net
created before it starts gets no global route, and the detailed router
leaves a net without a route alone. The script now starts the mode before
the first edit, fails when a touched net with two or more pins has no
global route after it, and the routing session fails on any signal net with
two or more pins and no wire (``eco/check_wires.tcl``). That check, run on
the connected database of this run before routing, fails as it must:

.. code-block:: text

   Error: wire_demo.tcl, 2 20 nets have no wire, among them eco_source_busy eco_source_first eco_skid_first_n eco_skid_first eco_first_pending

The first attempt's sign-off run also read the release 1.1 testbench, which
fails every run on ``vx_tuser`` = 2 (``BENCH FAIL workload cycle 688:
vx_tuser 10 on a transferred beat``), since the model patch was not yet in.

Second attempt
--------------

The ECO stage took 1,530 s, nearly all of it in the detailed router, which
went over the whole die in four iterations (173, 10, 4 and 0 markers). A
third run of the stage on four loaded cores took 2,054 s, wrote a routed
database of the same content and so left the final stage's key unchanged.
The stage lines:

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

On the path from ``vx_tready`` the selection adds the inverter (18.1 ps) and
the AO22 (43.4 ps) of group 109, and the scan multiplexer of group 98
(43.6 ps), after the input buffer at 839.6 ps.

Sign-off of the ECO
-------------------

``signoff run signoff/market_pag_eco.toml --record`` on the ECO's database
ended in SIGNOFF PASS after about 40 minutes, beside ``make eco-checks``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  electrical   13 of 13 items passed, 761 s
   PASS  slack        36 of 36 items passed, 775 s
   PASS  routing      6 of 6 items passed, 2086 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 285 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS market_pag_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check wrote the ECO's figures and compared nothing; the release
run compares with them. Against release 1.1 on the same database
(``scripts/eco_table.py``):

========================================  ==============  ===============
figure                                    1.1             1.2, run 17
========================================  ==============  ===============
setup, functional, SS                     +25.3 ps        +25.3 ps
setup, functional, TT                     +182.6 ps       +176.6 ps
hold, functional and shift, FF            +8.4 ps         +8.9 ps
``vx_tready`` to the port flag, SS / FF   -               +210.8 / +18.6 ps
port flag to ``vx_tuser[1]``, SS / FF     -               +255.1 / +56.4 ps
cells added, removed, moved, resized      -               0, 0, 0, 0
nets rerouted                             -               41
wire length                               610,109 um      610,642 um
power on the workload                     113.7 mW        113.7 mW
mutants caught                            29 of 30        29 of 30
========================================  ==============  ===============

The new paths' slack is the ECO final stage's own timing on its extracted
wires, with the 5% derates. Sign-off's slack check covers the same paths
and reports only the worst of each mode and corner. The worst setup path at
SS is unchanged. At TT the worst setup path is, in both runs, from
``vx_tready`` to ``main_data_inverted[74]``, and it lost 6.0 ps: the input
buffer of ``vx_tready`` now also drives group 109's inverter and AO22, so
its load rose from 5.96 to 7.59 fF and its output slew from 21.8 to
26.6 ps, which delays the released slice's select gate behind it (sign-off's
TT setup reports of both runs). The worst hold path at FF gained 0.4 ps.

The release 1.1 configuration, now split into ``signoff/market_pag.toml``
and the shared ``signoff/market_pag_common.toml``, was run again on the
same release 1.1 database: SIGNOFF PASS, 29 passed, with every figure of
the record equal to run 16's.

Own checks on the ECO's database
--------------------------------

``make eco-checks`` passed scan shift through all 16 chains (16,701
flip-flops, chains 11 and 14 with 1,045 each and one scan multiplexer), the
four-state reset on the patched RTL with ``vx_tuser[1]`` known in every
cycle, the SLVT share (3.1%), utilization (46.00% from release 1.1's
synthesis, 55.61% routed), the outline and the spare cells with the change
list: 21 spares used, 104 of 110 groups wholly unused. The clock check
reads the same as run 16's: insertion 273.4 ps at SS, port-register spread
28.5 ps at SS and 23.6 ps at FF with ``spare_98_flop`` among the 959 port
registers, and path skew 35.9 ps at SS, which fails as in run 16 and stays
listed. In the first attempt the utilization check read the patched
netlist and failed at 46.01% against 45.7% to 46.0%; it now reads release
1.1's synthesis, which set the die.

Mask changes
------------

``scripts/mask_changes.py`` against run 16's GDS:

.. code-block:: text

   Layer      GDS      Shapes in 1.1     Added   Removed
   M1         19/0              1601         0         0
   M2         20/0            401145       285       222
   M3         30/0            374915       375       257
   M4         40/0             68646        77        40
   M5         50/0             11008        22         5
   M6         60/0              2300         8         2
   M7         70/0               150         0         0
   M8         80/0                28         0         0
   M9         90/0                34         0         0
   Instances: 1437315 in 1.1, 678 added, 439 removed, 0 moved
   VIA_VIA12                                M1 M2 V1              98        75       0
   VIA_VIA23                                M2 V2 M3             441       296       0
   VIA_VIA34                                M3 V3 M4             101        58       0
   VIA_VIA45                                M4 V4 M5              22         6       0
   VIA_VIA56                                M5 V5 M6              16         4       0

The vias are instances of via cells in this GDS, so V1 to V5 and the M1
enclosures of VIA12 change through them. V6, M7 and everything above, and
every base layer, are unchanged.

Rehearsal of make signoff
-------------------------

``make signoff`` ran once more, in a clone of commit 1f0a5d4 whose build
folder was a copy of run 16's flow folder, so that no release 1.1 stage was
rebuilt. It took 94 minutes. Release 1.1's sign-off ended in SIGNOFF PASS
with 29 passed, the ECO built beside it, and the ECO's sign-off then ended
in SIGNOFF PASS with 31 passed, its record check among them, against the
figures that run 17 wrote. The ECO's routed database had the same MD5 as
run 17's (8cc7c362), and its final DEF was byte-equal. In both the release's
and the ECO's own checks only the clock check's path skew at SS failed
(35.9 ps), so the target ended with an error, as intended. This is not the
release run, since the flow was not rebuilt from a clean clone.

Not run
-------

The ECO's views and network report were made after the sign-off run, as
given in the release notes. No clean-clone run of ``make signoff`` with the
ECO was made in this session.
