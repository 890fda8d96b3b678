===========================================================
r13: partition timing ECO by flavour swaps, top lane fences
===========================================================

Partition
=========

``make eco-cfr_partition NUM_THREADS=4`` on the r11 routed database, with
the ECO stage of dc3fa3d, then ``make views-cfr_partition`` (finish now
reads ``5_2_eco``) and ``make signoff-cfr_partition NUM_THREADS=6``.

The r11 sign-off missed hold at FF by 3.6 ps on 14 endpoints and slew at
SS on one crossbar net. The buffer-inserting ECO that was tried on r11 did
not converge in detailed routing, so the stage now swaps threshold-voltage
flavours only. The kit's RVT, LVT and SLVT cells of one name share
footprint and pins, so no wire changes and the routed database stays
clean. A hold miss gets a slower flavour on a cell of its path, a slew miss
a faster driver, and a swap stays only where the endpoint gains and no path
through the cell falls below zero setup slack at 0.941 ns.

.. code-block:: text

   corner  WNS 0.941 before / after   hold before / after   slew misses before / after
   slow          +23.6 / +15.0          +7.5 / +12.3              6 / 0
   fast         +217.8 / +219.3         -3.6 / +4.1               6 / 0

   swapped 151 of 78,656 instances (0.19%): 150 SDFHx1 LVT -> RVT (launch flops of
   the failing hold paths), 1 INVx1 RVT -> LVT (the crossbar driver)

The stage took about 8 minutes, most of it extraction. After finish the
routed and extracted partition has WNS +54.0 ps at 0.980 ns and +15.0 ps at
0.941 ns, TNS 0, hold +12.3 ps slow and +4.1 ps fast. The SLVT share stays
at 0%.

Sign-off
========

The full run took 35 minutes with six jobs. Slack and electrical now pass,
so their pending rows were removed, and the record was renewed with
``--only slack --record`` (hold slack +0.004117 ns). The verdict is still
``SIGNOFF FAIL``: besides those two rows, only the VSS drop stays open.

.. code-block:: text

   OPEN  ir          drop/VSS: 0.52771 % (at most 0.5), 3.69 mV at clkbuf_3_5__f_g_clip[7].u_clip/stage_clk[70] (98.712, 43.74)
   PASS  slack, electrical, drc, lvs, equiv, gatesim, power (54.8 mW), routing, mutants and 17 others

The drop is worst at the east end of the rows. The M5 straps stand every
5.4 um from 0.3 um inside the core's west edge, so the last one is about
4.4 um from the east edge, and the rail beyond it is fed from one side
only. A strap at the east edge needs a new floorplan and a full partition
run, which was not started here.

The mutation check passed with two survivors in the clips' carry-save
multiplier trees (survivor 14, bit 6 of a sum in ``limit_pair`` of clip 7,
inverted; survivor 26, bit 4 of a sum in ``scaled_pair_q`` of clip 5, stuck
at 0). Neither is killed by the current bench.
