====================================
r10: top to global route
====================================

``make final-cfr_top NUM_THREADS=4`` in a build folder of its own, with
the partition's abstract from the r09 placement (the fixed outline), and
the timing views and GDS of the r08 routed partition (same pins, older
outline) given by ``PARTITION_LEF``, ``PARTITION_VIEW_DIR`` and
``PARTITION_GDS``. Flow of commit 4202068; the hold stage of that run
still repeated its hold repair up to three times (the second and third
passes inserted nothing). Slack figures rest on the r08 views and are
estimates.

Pin access
==========

Earlier top attempts stopped in pin access with ``[ERROR DRT-0073] No
access point for u_partition_0/clk (cfr_partition)`` on every copy. The
top had been placed with a preliminary abstract written before the
partition's pin fix, in which the M4 clk pin was drawn across its layer
(0.024 um wide along the track). With the fresh abstract every partition
pin gets an access point.

Clock tree
==========

Most of the top's latency came from the spine trunk: five BUFx4 at 60 um
took about 300 ps of the 680 ps from the clk port to a partition clk pin.
The trunk is now BUFx12 at 120 um, the root has no empty stage, and each
partition clk pin has its own buffer (pin slew 165 ps before, 37 ps now).

.. code-block:: text

                                    before         now (slow / fast)
   partition clk pin arrival        about 680      528 / 335 ps
   top mean register arrival        1,022 / 623    854 / 535 ps
   partition registers - top mean                  -9 to -6 / +4 to +7 ps
   worst top port register                         +31.8 ps (8 dpd_valid registers of column 5)

Timing
======

.. code-block:: text

   stage                          WNS 0.980 / 0.941   hold slow / fast   cells
   placement                        +29.9 / -9.1         (ideal)         17,515
   clock tree, hold repaired       -205.6 / -244.6     -51.5 / -35.8     23,434
   global route, hold repaired    -117.6 / -156.6     -67.9 / -52.1     23,923

Global route has no overflow (M2 8.6%, M3 8.5%, M4 8.1%, M5 4.2%, M6
2.8%, M7 0.1%). Setup repair on global-route parasitics did not finish
one pass over 1,253 endpoints in 25 minutes, nor a pass held to 1,000
moves in 7, so the stage now repairs hold only.

Diagnosis
=========

* **Input-port hold.** Every remaining hold miss after the clock tree is a
  upc input register (1,282 in_data, 23 in_valid). Their budgets count from
  a reference register whose clock path gets no pessimism removal against
  the port register's, so the 5% derates act on the whole 854 ps latency
  on both sides. Each path has one HB4; a second would break its setup at
  0.941 ns (in_data[100]: setup +12.9 ps at 0.980 ns, about -26 ps at
  0.941 ns, hold +1.5 ps at fast against a 10 ps margin). Only a shorter
  latency removes both.
* **Setup.** The configuration broadcast to partitions 6 and 7 and the
  response path from the spine to the west-edge registers run about 450 um
  in one cycle and miss by about 93 to 118 ps. The lockup latches stand at
  the launching partition, so each DLLx1 drives about 110 um to the next
  partition's scan_in, and the views time those pins in every mode: -46 ps
  after the clock tree, -93 ps at global route.
* **Partition inputs.** The views carry no slew limit, so repair leaves
  long nets into the partitions slow (one reached 2.2 ns at the placement
  estimate).

Not run
=======

Detailed route was stopped in its first pass (70%, 2,677 violations after
30 minutes). No GDS, sign-off, flat timing or port-register check of the
routed top yet.
