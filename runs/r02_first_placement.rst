=====================================
r02: first placement of the partition
=====================================

The first placed ``cfr_partition``, on the RTL of the area pass while it was
in progress (GENERATORS = 3), with every flop swapped for a scan flop, eight
chains stitched by location, timing-driven global placement, repair of
design rules and of setup towards 0.941 ns, and detailed placement.

.. code-block:: text

   period_ps   wns_ps     tns_ps    hold_ps  failing  failing_%
   980         -303.4   -45801.4      -8.4    25799      28.84
   941         -342.4   -74644.3      -8.4    37471      41.88

   core_area 23514.62   cell_area 11457.87   macro_area 1989.68
   cells 89470   utilization 57.58   slvt_share 0.0

Cause
=====

Nearly every failing path ran through a generator's complex multiply or a
clip multiply in one stage. The worst, 303 ps short at 0.980 ns, starts at a
generator's kernel register and ends in its product register:

.. code-block:: text

   Startpoint: g_generator[1].u_generator/kernel_sum[2]$_DFF_P_
   Endpoint: g_generator[1].u_generator/low_q[23]$_DFF_P_
   -303.4   slack (VIOLATED)

The kernel word waited in flops for four stages and the multiply was then
pressed into three, and each clip did C_e·R and |y|·g in one stage each.
Repair could not recover that, and it grew the netlist by 17% in buffers and
upsized cells.

Fix
===

The stages between the read port (56) and the output register (71) were
spent where the arithmetic needs them: the generators multiply in
carry-save form from stage 58 and finish at 60, the sample leaves the delay
line beside the product sum at 61, and each clip multiply gets two stages
(commit c822180). The unplaced netlist then had +23.5 ps at 0.941 ns with
ideal clocks. The placed result is r03.
