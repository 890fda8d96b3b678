========================================
r05: top floorplan, grid and placement
========================================

``make place-cfr_top`` with the partitions as preliminary abstracts written
from the placed partition (r03), 4 threads. The die is 919.35 × 292.95 um:
eight partitions of 99.36 × 241.92 um in one row, the east four mirrored
(MY), 9.94 um channels, a 39.96 um spine between partitions 3 and 4, a
19.87 um west margin and strips of about 25 um north and south. The top's
own cells fill 6.2% of the rows outside the partitions. The grid has M7
straps across the partitions, joined to their M6 pins, M8 and M9 meshes,
and 222 bump source points at a 50 um pitch per net, a placeholder until an
early IR run sets the pitch.

The first run failed setup by 112 ps at 0.980 ns, and every one of the ten
worst paths ended on a scan-enable pin:

.. code-block:: text

   scan_en -> u_sample_regs/in_data[1823]/SE   -112.2   slack (VIOLATED)

Cause
=====

The flow times capture and shift together at the functional period, with
``scan_en`` free, so that shift paths get hold repair. At the top the
``scan_en`` net spans the whole die and reaches about 4,900 flops and clock
gates, and a whole functional cycle is not enough for it. That path has no
meaning at the functional period: ``scan_en`` changes only between shift
and capture, and sign-off times it at the 10 ns shift period.

Fix
===

In the flow's mode only, the top's scan SDC leaves out the setup check from
``scan_en`` and keeps its hold check, with the reason written beside it.

.. code-block:: text

   period_ps   wns_ps    tns_ps   hold_ps   failing
   980           48.6       0.0      -2.2         0
   941            9.6       0.0      -2.2         0

These figures cover the top's own paths only: the abstracts have no timing
arcs yet, so the 2,512 endpoints fed only by partition pins are untimed and
listed apart. Hold is with ideal clocks.

The floorplan check passes: one row, the east four mirrored, channels at
most 12 um, pins on their sides and on track, M7 straps across every
partition, every top flop on one of chains 16 to 19. Not yet done: routing,
the top's clock tree, lockup latches where chains cross levels, a
top-side register on the partition chain ends, and fences for the parser.

.. image:: images/cfr_top_place.png

The picture shows the eight partitions (dark), the sample registers in the
strips (blue), the arbiter in the spine (orange) and the parser (green),
which spreads along the north strip from the west margin to the spine.
