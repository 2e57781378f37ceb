Run 11: registers off trunk nets, and the release candidate
===========================================================

Run 10 left one sign-off check open: clock slew at TT on 3 of the 16,699
flip-flop clock pins (81.5 ps against 60). The worst of them was a
merge-queue flip-flop that the tree builder had hung on a level-4 tree net,
``clknet_4_3_0_clk_regs``, whose ``BUFx12`` also drove six leaf buffers and
the clock buffer of bank 1 over 33 x 27 um. A register on a trunk net sees
that net's slew and a clock one buffer earlier than its neighbours.

Cause and fix
-------------

The builder clusters the registers into leaves, but a few registers stay on
the nets above the leaves. ``flow/cts.tcl`` now walks the tree from
``clk`` after it is built and the macro clock buffers are hung on it, and
moves every register whose clock net also drives tree cells onto the
nearest net below that trunk, through buffers only, that drives registers
alone. The register's clock gate therefore stays the same. The stage prints
each move and, after the long clock wires are buffered, the count of
registers left on trunk nets.

In a trial build of the same commit (the flow run by stage in the working
copy) the tree stage moved 4 registers, 9.0 to 21.7 um from their new leaf
buffers. Run 11 moved 2:

.. code-block:: text

   Clock: u_network/u_merger/g_lane\[2\].u_queue_a.push_select\[0\]$_DFF_P_ moved from clknet_4_2_0_clk_regs to clknet_leaf_201_clk_regs, 20.4 um away
   Clock: u_network/u_merger/g_lane\[2\].u_queue_b.push_select\[3\]$_DFF_P_ moved from clknet_4_3_0_clk_regs to clknet_leaf_19_clk_regs, 23.0 um away
   Clock: 2 registers moved off trunk nets
   Clock: 0 registers on trunk nets after wire repair

Synthesis is not repeatable
---------------------------

The trial build and run 11 placed different netlists from the same inputs:
the trial cloned 483 clock gates, run 11 cloned 479, and run 10 had 482.
A probe ran synthesis four more times. Every run gave the same 76,232 cells,
but about 2,400 lines of the netlist differ between runs, whether the runs
go alone or side by side. The cells and their connections are the same
except for 56 to 58 buffers in ``u_interp``, each driven by a tie cell,
whose pairing with the constant bits of the kept ``carry_generate`` arrays
changes. The order is first lost at the ``splitnets`` after ``abc``, and
``hilomap`` turns it into different names, which change the placer's
start. A ``sort`` between that ``splitnets`` and the ``opt_clean`` after it
gave byte-equal netlists in two runs of the probe. It is not in the flow,
since it would change every stage after synthesis, so a rebuild of any
commit up to this one lands on slightly different figures.

Run 11
------

``make signoff`` ran in a clean clone of e19ba7d, untouched while it ran,
on four threads and eight for detailed routing. The stages took about 4
hours 5 minutes to GDS on this machine (placement 38 minutes, detailed routing
55, the first ECO round 61, the second 44), about 1.7 times run 10's on
the machine before. Every routing stage ended with no marker. The second
ECO round's first routing attempt stopped on DRT-1231 at
``u_network/u_merger/g_lane[0].u_queue_b.rest[41]/SE``, and the second
attempt, in a new session, routed clean.

.. code-block:: text

   Timing: eco: setup WNS -8.5 ps, TNS -26.1 ps at slow; hold WNS -3.8 ps at fast
   Timing: eco2: 15 hold endpoints mended with a delay cell
   Timing: eco2: 6 cells swapped to another threshold flavour
   Timing: final: setup WNS -0.9 ps, TNS -1.0 ps at slow; hold WNS 5.0 ps at fast
   Timing: final: 1663 hold buffers, 743 on functional paths, 920 on scan paths

``slack`` fails on setup at SS in functional mode, as the flow's final
report had shown:

.. code-block:: text

   fail setup/func/SS: -0.000902 ns (at least 0), u_stream_in/u_skid_buffer.main_data[7]$_DFFE_PP_/QN
     to u_stream_in/u_point_queue.g_slot[7].u_gate.u_icg_clone_3/ENA; 2 of 34710 endpoints miss, by 0.001035 ns in all

Sign-off's hold slack is +5.0 ps at FF and +9.5 ps at SS. ``clocks``
no longer fails on slew (no clock pin is over 60 ps at TT), so run 10's
slew row is removed from the pending list. It fails on port skew at SS:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.050878 ns (at most 0.05), u_reset/port_block$_DFF_P_/CLK at 0.3049,
     mean 0.3558; 2 of 958 port registers over

Every other check passed, ``record`` with 18 of 18 figures within 2% of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL market_pag (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

====================================  ================  ================
figure                                run 10            run 11
====================================  ================  ================
setup WNS at SS (sign-off)            +0.42 ps          -0.90 ps
hold WNS at FF (sign-off)             +5.0 ps           +5.0 ps
placed cells                          83,579            83,465
hold buffers                          1,592             1,663
cell area                             13,869 um2        13,860 um2
clock slew at TT, pins over 60 ps     3 (81.5 ps)       0
sign-off port skew at SS              43.6 ps           50.9 ps
own check: latest arrival at SS       470.1 ps          424.6 ps
own check: port-register spread SS    72.6 ps           72.1 ps
IR drop, worse rail                   1.38%             1.13%
router markers after the last round   0                 0
power on the workload                 116.1 mW          115.8 mW
====================================  ================  ================

``make -k checks`` passed scan shift (16 chains of 1,043 or 1,044),
the four-state reset check, the SLVT share (0.9%), utilization (46.00%
synthesized, 57.22% placed) and the outline (aspect 1.194), and failed the
own clock check: latest arrival 424.6 ps at SS against 300, port-register
spread 72.1 ps at SS and 56.3 ps at FF against 30. After the run, ``make
views`` and ``make check-views`` in the same clone passed, ``make
network-report`` gave a worst network slack of +0.47 ps with 3.9% of the
delay in wires, and ``make picture`` drew the README's picture.
``make count-cells`` (commit a28b721, run on this database) splits the
83,465 placed cells into 57,411 logic, 16,699 scan flip-flops, 49 scan
gates and buffers, 3,659 clock tree cells (640 clock gates), 1,663 hold
buffers and 3,984 repair and port buffers.

What is left
------------

The setup miss is a clock-gating check at a gate clone's enable, which the
second ECO round's threshold swap did not reach (it swapped 6 cells). The
port skew miss is the reset logic's ``port_block``, clocked 50.9 ps before
the mean. Both are under a picosecond past their limits. The next change is
an ECO step that also mends clock-gating paths, and a look at where
``port_block`` hangs on the tree, both judged on this run's database, then
another one-piece run. That run must start early in a session: on this
machine the whole ``make signoff`` takes about five hours.
