=====================================================================
r19: the top rebuilt with the new grid and hold repair at 0.980 ns
=====================================================================

The top was built again from its floorplan on 340aee1
(``make final-cfr_top NUM_THREADS=12``), on the routed partition of r17.
Four changes went in together, each from a reading of r18:

* Grid. Sign-off's drop feeds a partition's current into each of its M6
  supply pins at the pin's middle, the partition's centre line. The
  current file of r18 shows about 1.5 mA on each M6 pin segment between
  the nearest V6 array (766.26 um) and the centre (769.392 um) of
  u_partition_6. So each partition now has an M7 VDD strap on its centre
  line and VSS straps beside it, with V6 arrays on every pin of their net
  and V7 arrays on M8 (22 straps; two VSS targets were already served by a
  grid strap). M8 carries no signal, and its straps are now 1.9 um every
  5.4 um (were 1.6 um every 10.8 um). The V6 cut pitch of 8ccd2e0 is in.
* Hold at global route is repaired against setup at the sign-off period
  (0.980 ns), not the repair period, where r17's passes stopped with
  RSZ-0064. A delay cell per register input then covers what the passes
  leave (``hold_ladder`` in ``flow/cfr_top/hold.tcl``).
* The ECO clock step now also moves late port registers, by a faster
  flavour on a clock buffer above them.
* The global-route slew margin is 25% (was 15%).

Analysis probes before the run
==============================

Sign-off's own drop script of r18 (``ir/VDD.tcl``), run on r18's routed
database with one layer group's resistance cut to a quarter at a time:

.. code-block:: text

   resistance x 0.25           worst VDD drop (mV)
   none (r18 sign-off)         16.4
   M9                          15.3
   M8                          12.7
   M7 and V6                   14.4
   V7 and V8                   16.1
   M6 alone                     8.5
   M1 to M5, V1 to V5          16.3
   with the centre straps added and M8 at 0.42 (the new straps):
                                9.6 VDD (1.36%), 9.8 VSS (1.40%)

On r18's routed database the changed ECO clock step left no port
register outside the 30 ps window (worst -28.9 ps), where 32 response-lane
registers had been 30.6 to 31.7 ps late.

Flow
====

.. code-block:: text

   stage           WNS 0.980 / 0.941   TNS 0.941   hold SS / TT / FF     failing 0.941
   clock tree        0.0 /   0.0            0.0    -14.1 / -20.2 / -27.0      0
   global route      0.0 / -34.3          -90.5    -15.5 / -22.8 / -31.7     88
   after repair    -33.6 / -47.3       -14946.6    +24.1 / +16.5 /  +1.4   3,814
   detailed route   -9.2 / -22.8         -591.2    -11.0 / -19.9 / -27.6     580
   swap ECO          0.0 / -13.6        -1550.6    +16.9 /  +1.7 / -15.1     973

   hold repair at 0.980 ns (global-route estimates): pass 1 (HB4) -37.5 to -24.2 ps,
   pass 2 (HB1) 1,691 buffers to -1.4 ps; ladder: 403 inputs under 10 ps,
   96 delay cells, 331 left between +0.8 and +9.9 ps
   detailed route: 39 min 51 s on 12 threads, 1 violation left after 64 passes
   (a short on M6 between partition_wdata[221] and u_partition_1's abstract
   at (232.63, 265.86), the partition's east edge)
   swap ECO: 1,404 of 28,658 instances swapped (4.9%); 0 port registers
   outside the window; 1 slew pin (wire6885/A, 344.5 ps at SS)

The global-route stage took 1 h 30 min, most of it in the two hold passes.
Hold fell by 29 ps at FF from global route to the extracted route (+1.4 to
-27.6 ps) while setup rose (-33.6 to -9.2 ps). The worst hold path after
routing is a scan hop between two DPD output groups,
``u_sample_regs/g_output[31].word[1]`` to ``g_output[39].word[1]`` (SI),
whose clocks arrive 80 ps apart at FF (387 and 467 ps); why the routed
tree moved them apart was not read.

Sign-off, by groups
===================

A whole run with DRC takes about two hours, so sign-off ran in three
groups side by side on the final database, each with its own ``--out``:
``--only timing,power,ir -j 6``, ``--only
placement,macros,grid,routing,antenna,lvs,equiv -j 3`` and ``--only drc
-j 3``. None of them gives a verdict on the whole, and nothing was
recorded.

.. code-block:: text

   slack       setup passes in both modes at every corner; hold passes at SS and TT
               hold/func/FF  -0.015139 ns, u_sample_regs/g_output[31].word[1] QN to
                             u_sample_regs/g_output[39].word[1] SI; 745 of 13,718 endpoints
               hold/shift/FF the same
   electrical  slew: 1 pin over at every corner, wire6885/A 0.3445 ns at SS (at most 0.32)
   clocks, sdc, constrained, exceptions, corners, parasitics, power: pass
   ir          drop/VDD 1.07% (7.5 mV)         r18: 2.34%
               drop/VSS 1.16% (8.1 mV)         r18: 2.24%
   routing     fail rules/Short/M6: 1, inst:u_partition_1 and partition_wdata[221]
               at (232.642, 265.872) um
   equiv, placement, grid, macros, lvs: pass; antenna not applicable

With the partition's own drop (r17: VDD 0.357%, VSS 0.384%) the sums per
rail are 1.43% and 1.54% against 2.5%. Every slack rests on the
kit's typical-only SRAM views inside the partition's views and is an
estimate.

DRC had finished 330 of its 583 windows at the time of this record, at
about three windows a minute on three jobs. The raw window reports hold
no V6.S.1-2-3 marker. Before sign-off's own filtering they also hold
markers of rules outside r18's list, in the north strip's cells and near
partition edges (GCUT.AUX.1 in 58 windows, M4.W.5 in 11, M2.A.1 in 13,
V1.M2.EN.2 in 9, M2.S.2 in 1). Whether sign-off counts them was not read,
since the run had not ended.

Own checks on the same database
===============================

.. code-block:: text

   slvt-cfr_top        PASS  609 of 28,658 cells SLVT, 2.13% by count, 2.19% by area
   scan-cfr_top        PASS  20 of 20 chains, 69 of 69 clock gates
   port-clocks-cfr_top PASS  slow -29.6 ps, typical -26.0 ps, fast -23.9 ps worst,
                             4,294 port registers, 0 outside the 30 ps window
   flat-timing         FAIL  slow func   setup  0.0 ps, hold +16.5 ps
                             slow shift  setup +921.8 ps, hold +20.8 ps
                             fast func   setup +150.1 ps, hold -15.1 ps
                             fast shift  setup +950.1 ps, hold -14.3 ps

What is left, and why
=====================

* Hold at FF is the one timing class left. The worst endpoints are scan
  hops between DPD output groups whose routed clocks stand 80 ps apart,
  then up-converter inputs, which the swap stage left at -11.8 ps. The hold
  repair before routing reached +1.4 ps on estimates and lost 29 ps in
  routing, so it needs a margin of that size or a post-route buffer
  stage. The route ECO with buffers stopped with DRT-1231 in r18; the next
  try destroys the wires of the nets whose pins have no access point as
  well, and routes again.
* The router left one short on M6 at partition 1's east edge, against the
  abstract's blockage. It was not in r17's route; the cause was not read.
* One slew pin, on a wire buffer (``wire6885``), 24.5 ps over at SS.
* The flow figure at 0.941 ns fell from -12.3 ps (r18) to -13.6 ps, with
  973 failing endpoints, since hold at global route was now repaired
  against 0.980 ns.
