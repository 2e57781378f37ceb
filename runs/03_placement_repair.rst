Run 03: placement after the merger rework, and setup repair
===========================================================

The same flow on the RTL after the merger rework gave::

   place: setup WNS -267.3 ps, TNS -70235.6 ps at slow; hold WNS -11.7 ps at fast

The twenty worst paths were now in the interpolator, from the carry-save
registers of its two multipliers (``u_multiplier_odd.carry_q``,
``u_multiplier_even.carry_q``) to the ``quat_*``, ``unit_*`` and
``trans_*`` registers: about 30 cells in one stage, the final add of the
product, the rounding, the accumulate and the saturation together.

``repair_timing -setup`` with SLVT cells allowed was tried on that placed
database, followed by ``detailed_placement``::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  | WNS      | Viol
   0*   |       0 |       0 |        0 |      0 |   0 | +0.0% | -267.322 |  830
   final|      12 |     683 |      101 |      8 |  70 | +0.1% |    0.314 |    0
   after detailed placement: WNS -6.5 ps, TNS -0.27 ns
   cells 72817, of which SLVT 596 (0.8%)

Repair took 53 s. It was made part of the placement stage without a setup
margin: with a margin of 20 ps every endpoint counted as violating, and the
repair was stopped after ten minutes. In addition the interpolator was given one more pipeline stage so
that the repair does not have to carry a stage that is too deep.
