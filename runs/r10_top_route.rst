====================================
r10: top routed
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

Detailed route
==============

The make run's detailed route was stopped in its first pass. A second
run of the same route stage on the same global-route database, 6 threads
in a folder of its own, reached zero violations in 1 h 15 min (5,642, 662,
342, 21, 13, 10, 10, 3, ..., 1, 0), 16.8 GB at its peak, 368,566 um of
wire. The antenna check found 0 net and 0 pin violations.

.. code-block:: text

   period_ps   wns_ps    tns_ps    hold_slow_ps   hold_fast_ps
   980          -93.2   -8103.4          -68.2          -74.0
   941         -132.2   -4405.1         -101.3          -74.0

The route stage's own port-register feeds found nothing to improve: the
worst port registers stay at +30.6 and +31.2 ps (five dpd_valid registers
of column 5), just outside the 30 ps target.

Finish
======

The top's finish stage and GDS ran in the same folder, with the r09
partition's GDS under each copy (``stream_gds.py --block-gds``): 1,599,595
fillers, 182 cells in the GDS, the SRAMs left as black boxes as in the
partition's own GDS. On the final parasitics the top stands at -93.2 ps
(0.980 ns) and -132.2 ps (0.941 ns), hold -52.1 ps slow and -74.0 ps fast.

Extracted wires move the clock arrivals far from the tree stage's
estimates:

.. code-block:: text

   partition        slow_pin  slow_regs   slow_off   fast_off
   u_partition_0       496.1      815.8       -9.2       -0.4
   u_partition_2       541.0      860.7      +35.7      +36.2
   u_partition_3       528.8      848.5      +23.4      +25.1
   u_partition_7       504.0      823.7       -1.4       +7.2
   top mean                       825.1
   port registers: worst offset -99.7 ps, 2582 outside 30 ps

The tree stage balanced on M5 wire estimates, and the routed clock nets
are slower and uneven; the balance has to be judged on routed or at
least globally routed clock nets.

Not run
=======

No sign-off, flat timing, port-register check (scripts/port_clocks.tcl)
or IR run of the routed top yet.
