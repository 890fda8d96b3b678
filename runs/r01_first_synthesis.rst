===================================
r01: first synthesis of the partition
===================================

The first synthesis of ``cfr_partition`` at full size, with GENERATORS = 3,
Yosys mapping to LVT and RVT cells at the slow corner for a 941 ps target
(the flow's delay-oriented ABC script), before scan and repair. RTL at
commit 4944c7e.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Per instance
     - Flops
   * - ``cfr_cancel_clip``
     - 8
     - 45,259
     - 5,657
     - 5,640
   * - ``cfr_pulse_gen``
     - 3
     - 16,839
     - 5,613
     - 621
   * - ``cfr_peak_detect``
     - 8
     - 10,200
     - 1,275
     - 2,024
   * - ``cfr_crossbar``
     - 1
     - 5,415
     - 5,415
     - 0
   * - ``cfr_coef_unit``
     - 1
     - 4,583
     - 4,583
     - 352
   * - ``cfr_part_ctrl``
     - 1
     - 2,126
     - 2,126
     - 344
   * - ``cfr_request_select``
     - 1
     - 1,539
     - 1,539
     - 147
   * - ``cfr_delay_line``
     - 1
     - 1,234
     - 1,234
     - 494
   * - partition glue
     - 1
     - 641
     - 641
     - 311
   * - Total
     -
     - 87,836
     -
     - 9,933

Standard-cell area 22,450 um², 158 clock gates, no SLVT.

Cause
=====

The count is three times the plan's 28,000, and above the 84,000 that
sign-off accepts for a synthesized netlist (1.5 times the ceiling of
56,000). Two things dominate. The multipliers give 11,770 XNOR2 and 5,539
MAJ cells: every clip has a 16 × 12 and two 17 × 10 products, and every
generator four 16 × 12. Every ASAP7 flop with a scan twin has only a QN
output, so 10,438 INVx1 cells sit behind flops, and a pure pipeline flop
costs two cells. The clip carries the whole sample through seven stages,
and the delay line's data is read at stage 56 and then carried five more.

A Booth-encoded mapping (``synth -booth``) gave 93,716 cells with the same
ABC script, so it was not taken.

Fix
===

* The delay line's data is read at the stage where the subtract needs it,
  and only the valid and index stay at stage 56.
* Pipeline registers are narrowed to the bits that are used, and the clip
  limit is registered beside each clip instead of fanning out from the
  control unit.
* GENERATORS is set to 2, the value in the accepted range of 2 to 4 that
  comes nearest the estimate (the review's fault R7).

The figures after these changes are in the run table.
