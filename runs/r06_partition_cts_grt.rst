==================================================
r06: partition clock tree and global route
==================================================

``make route-cfr_partition`` up to global route, 8 threads, with the flow
of commit c8255b5. The clock tree hangs the SRAM clock pins on the
register tree, estimates clock wires on M5, and is followed by the SDC
read again with the tree built, setup repair at 0.941 ns and hold repair at
the slow and fast corners. Slack is with propagated clocks.

.. code-block:: text

   stage                     period  wns_ps  tns_ps  hold_slow  hold_fast  cells
   4_cts                       980    41.2     0.0      11.9        0.6    78,175
                               941     2.2     0.0
   5_1_global_route            980     4.4     0.0      14.1       -0.6
                               941   -34.6  -330.3
   5_2_global_route_repaired   980    39.1     0.0      12.9        5.0    78,127
                               941     0.1     0.0

Global route has no overflow on any layer. M2 is 32% used and M3 40%, while
M4 to M6 stay under 11%:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        561150   178019      31.72%          0
   M3        774566   312736      40.38%          0
   M4        590651    42889       7.26%          0
   M5        589176    61241      10.39%          0
   M6        390698      336       0.09%          0

Global-route parasitics cost 35 to 40 ps against placement, which the
repair after global route recovered. The clock-tree stage added about 6,100
cells, tree buffers and hold repair together. At the slow corner a
delay-line macro's write clock arrives 114 ps after the flops that feed it,
which hold repair has to cover:

.. code-block:: text

   359.4 source latency u_delay/write_address[1]$_SDFF_PN0_/CLK ^
  -473.0 target latency u_delay/g_memory[3].u_ram/u_ram/wclk ^
  -154.3 hold skew

Detailed routing from this global route had not finished when the session
ended. Its first pass left 14,746 violations, and 30% of the first
optimization pass (ten minutes) brought them to 10,808. The router put
nearly all vias on M1 to M3 (439,639 up-vias from M2, 44,539 from M3,
5,806 from M4) while M4 to M6 stayed almost empty:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 14746 violations.
       Completing 30% with 10808 violations.
       elapsed time = 00:09:42, memory = 23466.34 (MB).

A global route of the same clock-tree database with more of M2 and M3
held back (adjustments 0.6 on M2, 0.5 on M3, 0.15 on M4 to M6, against
0.25 everywhere) moved demand up with no overflow:

.. code-block:: text

   Layer   Demand 0.25 everywhere   Demand 0.6/0.5/0.15   Overflow
   M2                    178019                 129615          0
   M3                    312736                 246483          0
   M4                     42889                  89782          0
   M5                     61241                 130370          0
   M6                       336                   1125          0

The flow now uses those adjustments. The detailed route on them is the
next run.
