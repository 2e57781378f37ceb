Run 06: the first clock trees, and hold buffers
===============================================

``flow/cts.tcl`` takes the nine SRAMs' clock pins off ``clk``, builds the
tree with ``BUFx24`` at the root and ``BUFx12`` below it, and hangs each
SRAM clock pin on the nearest leaf that drives registers alone. The builder
stopped at first on its own dummy load::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

so the tree is built with ``-dont_use_dummy_load``. Clusters of 24 sinks
within 40 um gave a latency of 270 to 439 ps at the slow corner. Clusters
of 16 within 20 um gave, on run 05's first database::

   Clock: cts slow: 16708 sinks, latency min 310.5 mean 365.4 max 403.2 ps
   Clock: cts fast: 16708 sinks, latency min 183.7 mean 219.2 max 253.0 ps

Hold repair then found 9,831 endpoints with hold violations. The hold paths
show why: the builder makes one tree for the 160 clock gates and another
(``clk_regs``, behind three delay buffers that balance it with the gated
branches) for the registers, and the two part at the ``clk`` port. No
clock path is shared between a gated and an ungated flip-flop, so the 5%
derates act on the whole latency of both and no reconvergence credit is
given::

   u_network/u_merger/g_lane[5].u_queue_a.pair[3] to .second[67]
     launch clock 207.1 ps (register tree), capture 253.3 ps (gated branch)
     clock reconvergence pessimism 0.0, slack -12.1 ps

Three ways were tried from the same tree database:

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - ``BUFx2`` only (the platform's ``*xp*`` bars the HB cells)
     - 15,409, at the 20% limit
     - -12.4
     - -25.8
     - 93,088
   * - HB cells freed
     - 9,872
     - -0.4
     - +8.9
     - 87,539
   * - ``-no_insertion_delay`` and HB cells
     - stopped: 11,079 hold endpoints, latency 232 to 471 ps at slow
     -
     -
     -

The HB cells are now free in hold repair. The tree is still about 65 ps
deeper than the 300 ps that the specification aims at, and a shared trunk
for gated and ungated branches, which would cut the hold buffers, is open.

The HB cells are free only during hold repair. Free during setup repair as
well, the resizer swapped a placement buffer on the reset fan-out for an
``HB2xp67`` (122 ps, fanout 5) and left a clock gate's enable at -43.4 ps.

Two electrical faults were found on the way and fixed in the same stage.
``scan_en`` reached all 16,892 scan enables without a buffer (slew 203 ns
against 320 ps): ``repair_design`` leaves a net alone while case analysis
holds it, and the placement stage times it as constant. Every other port
also had no buffer. The stage now runs ``buffer_ports`` (431 input and 418
output buffers), gives ``scan_en`` its first buffer by ``insert_buffer``
and repairs it while it is free (312 buffers). Repair also times the
shift paths now, with ``scan_en`` free and only setup at the chain ends
and paths from ``scan_en`` itself left to shift mode
(``flow/scan_timing.tcl``): with the functional case analysis every path
into a scan input was untimed, and shift mode would have had no hold repair.

On commit 7dc2c18 with these changes (``make cts``)::

   Clock: cts slow: 16708 sinks, latency min 322.4 mean 370.4 max 417.7 ps
   Clock: cts fast: 16708 sinks, latency min 191.4 mean 222.3 max 260.7 ps
   Timing: cts: setup WNS -0.8 ps, TNS -3.5 ps at slow; hold WNS -25.0 ps at fast
   Timing: 320 of 89434 cells are SLVT (0.4%)

with 10,091 ``HB4xp67`` cells. The hold misses left are five scan-input
endpoints that hold repair did not take (RSZ-0064).
