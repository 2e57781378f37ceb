Run 07: routing, GDS and the first whole sign-off run
=====================================================

Commit a0f38c9 was taken from the clock tree (run 06) through global
routing, detailed routing and fill, the final database and the GDS
(``make groute route final gds``), then judged by a whole
``signoff run signoff/market_pag.toml --record``.

Global routing on M2 to M7 left no overflow, with 28% of the resources
used (M3 48%, M2 37%). Repair on its parasitics gave::

   Timing: groute: setup WNS -27.1 ps, TNS -48.1 ps at slow; hold WNS 9.4 ps at fast

Detailed routing took 1,635 s at eight threads and converged to no
violation (27,981 after the first pass, 3,449 after the second). Fill added
381,333 filler cells. The final stage read its own extraction back for each
corner::

   Timing: final: setup WNS -7.9 ps, TNS -77.8 ps at slow; hold WNS -28.9 ps at fast
   Clock: final slow: 16708 sinks, latency min 306.4 mean 356.1 max 406.1 ps

The whole sign-off run took about 19 minutes and ended in SIGNOFF FAIL with
24 checks passed, among them gatesim, equiv, rtl, drc (no marker beyond
the stock classes), lvs, routing, placement, grid, power, sdc and
constrained. Four failed::

   FAIL  electrical   slew: u_passthru/north_stage[256]$_DFF_P_/D 0.4911 ns (at most 0.32)
                      port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  slack        setup/func/SS: -0.00793 ns, 28 of 34231 endpoints
                      hold/func/FF: -0.020263 ns, cam_npu_in[260] to u_passthru/north_stage[260]
   FAIL  ir           drop/VDD: 2.2196 % (at most 2), 15.5 mV at u_pose_table.u_macro (6.34, 143.04)
   FAIL  clocks       slew/func/TT: 98.756 ps (at most 60), 66 of 16699 pins over

Port skew passed (33.8 ps from the mean at the worst corner, inside the
rule), with a latency of 356 ps at the slow corner and a skew of 91 ps.
Power on the workload is 110 mW, of which 70.7 mW is the SRAMs' estimate.

Causes found:

* ``buffer_ports`` skipped the 16 scan outputs, whose AND gates are constant
  while ``scan_en`` is held low.
* The SRAM clock pins hung on register leaves stretched those leaves' wires
  over up to 42 um, which gave the registers on them 99 ps of clock slew.
* Setup and hold misses are a few tens of endpoints, near the limits.
* The drop peaks at the pose table in the north-west corner, where the
  supply mesh is thinnest.

The first three are answered by an ECO stage on the routed database
(``flow/eco.tcl``): scan-output buffers, a buffer of its own beside each
SRAM's clock pins, ``repair_design`` and setup and hold repair on the
extracted wires, and routing of the changed nets. The drop needs a change
of the power grid, which reruns every stage after it, and is left open.

Two reads of the same extraction disagreed: taken straight from the
extractor, setup read +55.2 ps and the clock latency 90 ps less; written
and read back as a SPEF for each corner, setup read -7.9 ps, as sign-off
did. The flow and the clock check now read the SPEF back.
