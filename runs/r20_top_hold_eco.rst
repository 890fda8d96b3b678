=====================================================================
r20: top hold at FF, read on r19 and repaired after routing
=====================================================================

r19's routed top met setup at 0.980 ns but missed hold at FF by 15.1 ps.
This record reads why, changes the swap stage (``5_2_eco``), and tries
a post-route hold stage (``5_3_eco_route``) with resized and new delay
cells. Both ran on r19's routed database (``make eco-cfr_top`` and
``make eco-route-cfr_top`` with NUM_THREADS=12, 12 threads for detailed
routing); ``finish`` now reads the route stage (``make final-cfr_top``
NUM_THREADS=8).

Analysis probes on r19
======================

Own openroad sessions on r19's swap database and its SPEF, with the
committed SDC (scripts kept outside the repository):

* Port budgets count from the register nearest the mean clock arrival.
  With three corners loaded, the flow's SDC takes
  ``u_sample_regs/g_output[42].word[12]``; sign-off, one corner a
  session, takes ``g_output[44].word[11]`` at FF. The flow's reference
  lies 1.1 ps before sign-off's at FF and 2.0 ps after it at SS, so the
  flow's hold and setup are both slightly pessimistic. The flow's worst
  hold at FF equals sign-off's (-15.1 ps); the reference is not the cause.
* With slow and fast loaded, 811 register inputs missed hold at FF: 784
  up-converter data inputs, 25 valid inputs and 2 scan hops between DPD
  output groups (TNS -3,327 ps).
* Clock offsets of the up-converter input registers from the mean at
  FF, by the partition that each feeds (routed, extracted):

  .. code-block:: text

     inputs of partition   0      1      2      3      4      5      6      7
     mean offset (ps)    +10.2  +15.8  +15.9  +12.4   -5.0   -6.2  -16.6  -13.3

  The tree stage had put them all 12 ps before the mean
  (``port_register_skew``); global-route estimates read them 30 to 38 ps
  before it. Every failing input lies in a register whose clock comes
  +5 to +20 ps after the mean (443 of them at +10 to +15 ps).
* The window between hold at FF and setup at SS is narrow on those
  paths: the median failing input had 21.5 ps of setup slack at 0.980 ns.
  A delay cell costs about 2.3 times its FF delay at SS; an earlier
  clock costs about 1.5 times. So a clock cell's faster flavour comes
  first, and delay cells need finer steps than a new cell gives: the
  smallest, BUFx2, costs about 20 ps of setup at SS.

Swap stage: clock for hold at the sign-off period
=================================================

Step 1b of ``flow/cfr_top/eco.tcl`` (a faster flavour on a clock cell
above a failing input register) judged setup at the repair period, where
these inputs already missed, so r19 kept only leaf swaps (162). It now
looks up to ten levels, times setup at 0.980 ns, and keeps a swap where
the sum of hold misses under the target and setup misses under 2 ps over
the registers below the cell shrinks, no hold that they launch falls
under the target, and they stay inside the port window.

.. code-block:: text

   5_2_eco             r19             r20
   clock for hold      162 swaps       232 swaps
   swapped in all      1,404 (4.90%)   1,451 (5.06%)
   WNS 0.980 / 0.941   0.0 / -13.6     0.0 / -13.6 ps
   TNS 0.941           -1,550.6        -1,771.2 ps (1,201 failing, was 973)
   hold SS / TT / FF   +16.9 / +1.7 / -15.1 ps (both)
   hold misses at FF   811, TNS -3,327 ps   627, TNS -1,854 ps (probe, slow and fast loaded)
   port registers      worst -28.0 ps, 0 outside 30 ps

The worst hold is still the scan hop ``g_output[31].word[1]`` to
``g_output[39].word[1]`` (SI), whose path has no cell that a swap can
slow.

Post-route hold stage
=====================

``flow/cfr_top/eco_route.tcl`` now:

* resizes the delay cells already on each failing path first: every
  buffer or hold cell with one load on the worst hold path may take any
  master of the ladder (BUFx2, HB1 to HB4, LVT and RVT), up to two
  changes a path, and the one that meets 2 ps of hold with the most
  setup slack at SS (at least 1.5 ps at 0.980 ns) is kept;
* then puts a new delay cell before each input still under 2 ps, on D
  and on SI;
* moves the changed and new cells to a spot with a free site on each
  side, routes their nets again, and gives the nets of the route stage's
  violations a new global route;
* catches DRT-1231, whose text reaches only the log (the Tcl error says
  ``DRT-1231``), unroutes the signal nets of that pin's instance and runs
  the detailed router again, at most four times.

A first version with new cells only, on r19's swap database, added 373
delay cells for 946 inputs under 2 ps and left 667 under, since the
smallest cell broke setup on most of them. Its detailed route stopped
with DRT-1231 on ``u_cfg_parser/ctl_addr[6]`` SE at 10% of the first
pass, and ran on after the retry.

On r20's swap database:

.. code-block:: text

   804 register inputs under 2.0 ps; 798 delay cells resized; 273 left under 2 ps
   2 new delay cells (the scan hops), 1 slew buffer; 364 cells moved, at most 1.67 um
   1,595 signal nets routed again
   detailed route: DRT-1231 on u_cfg_parser/ctl_addr[6] SE (attempt 1, first pass)
                   DRT-1231 on u_sample_regs/g_output[13].word[16] SI (attempt 2, second pass)
                   attempt 3: 1,423 > 1,106 > 1,103 > 590 > 585 violations, then 585
                   for every pass up to the 64th
   after extraction, at 0.980 ns:
     hold SS / TT / FF   +16.9 / +11.5 / -5.0 ps   (was +16.9 / +1.7 / -15.1)
     setup               -1.4 ps, 5 endpoints        (was 0.0)
     setup at 0.941 ns   -15.1 ps, TNS -6,335 ps, 3,206 endpoints
     slew                0 pins over (was 1); port registers worst -28.1 ps, 0 outside

The 585 router violations left are 544 metal spacing on M1 (228) and M2
(316), 22 shorts, 15 end-of-line keep-outs, 3 end-of-line spacings and 1
cut short. 518 of them name VDD or VSS, and the other side is mostly a
clock net (the tree's root nets of the DPD output groups and of the
north groups) whose wire the stage kept. Only 45 of the 585 lie within 1 um of a
resized or new cell, and 479 lie more than 10 um from any, so most are
not where the stage changed anything. Sign-off's routing check on the
same database (below) finds only the M6 short that the route stage had
left; why the router's own check reports the rest was not read.

Sign-off's timing and routing checks were run on this database directly
(``--only timing,routing -j 5``, before fill, from a configuration
copy outside the repository that names it as the database):

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.003404 ns, upc_data[562] to u_sample_regs/in_data[562]; 35 of 13718 endpoints miss, by 0.04261 ns in all
         fail hold/shift/FF: the same
   PASS  electrical   13 of 13 (r19: 1 slew pin)
   PASS  parasitics, corners
   FAIL  routing      4 of 5 items passed
         fail rules/Short/M6: 1, inst:u_partition_1 and partition_wdata[221] at 232.642 265.872 um

Setup passes in both modes at every corner (the flow read -1.4 ps against
its own, later, reference register at SS). The 35 hold misses are all
up-converter data inputs of partition 2 (``in_data[512]`` to
``in_data[575]``), the group whose registers the routed tree clocks
15.9 ps after the mean at FF; the ladder found no cell for them that
kept 1.5 ps of setup. The flow's final database now reads this stage
(``FINAL_SOURCE_cfr_top`` in the Makefile).

Sign-off of r20's final
=======================

``make final-cfr_top NUM_THREADS=8`` on 0b65f39 (fill, netlist, SPEF, GDS),
then sign-off by groups side by side, each with its own ``--out``
(``--only timing,power,ir -j 5`` and ``--only
placement,macros,grid,routing,antenna,lvs,equiv -j 4``) and the own
checks. DRC was left out, since it does not finish in the time left; no
whole run, nothing recorded.

.. code-block:: text

   slack       FAIL hold/func/FF and hold/shift/FF: -0.003404 ns, upc_data[562] to
               u_sample_regs/in_data[562]; 35 of 13,718 endpoints, by 0.04261 ns in all;
               setup passes in both modes at every corner, hold at SS and TT
   electrical  PASS 13 of 13 (r19: 1 slew pin)
   power, parasitics, corners, equiv, placement, grid, macros, lvs: PASS
   routing     FAIL rules/Short/M6: 1, inst:u_partition_1 and partition_wdata[221] at 232.642 265.872 um
   ir          had not ended at the time of this record (r19: VDD 1.07%, VSS 1.16%)

Own checks on the same database:

.. code-block:: text

   slvt-cfr_top        PASS  630 of 28,661 cells SLVT, 2.20% by count, 2.45% by area
   port-clocks-cfr_top PASS  slow -28.1 ps, typical +25.2 ps, fast -23.7 ps worst, 0 outside 30 ps
   flat-timing         slow func   setup -2.0 ps (rst_n to u_reset_ctrl/u_sync/first_stage, its
                                   980 ps bound), hold +16.5 ps
                       slow shift  setup +921.6 ps, hold +20.8 ps
                       fast func   setup +147.4 ps, hold -1.2 ps
                       fast shift  had not ended at the time of this record
   scan-cfr_top        not run on r20 before this record; the route ECO put a delay cell
                       (a non-inverting buffer) on two scan hops (r19: PASS)

What is left, and why
=====================

* Hold at FF, on two causes. The routed tree clocks the west half's
  up-converter input registers 10 to 16 ps after the mean at FF, where
  the tree stage meant them 12 ps before it; the tree stage's and the
  global-route stage's wire estimates both misjudge the routed clock.
  The fix at the cause is a balance of those groups on routed clock
  wires, before the data paths are repaired. And the scan hops between
  DPD output groups, whose clocks stand 80 ps apart, need a delay cell,
  which only the route stage can add.
* The up-converter inputs of partition 2 (35 endpoints, up to -3.4 ps
  at FF) have no delay cell that fits their setup window; only their
  clock, earlier by a few ps, would serve.
* The route stage's detailed router keeps 585 markers of its own against
  the supply rails, which sign-off's routing check does not report; the
  cause was not read, and DRC has not run on this database.
* The M6 short at partition 1's east edge stayed after the net was
  routed again with a new global route: the router drops a via onto the
  pin's end, whose M6 enclosure reaches into the abstract's blockage.
* Flat timing misses by 2.0 ps at SS on the reset input's 980 ps bound
  (rst_n to the synchronizer's first stage), where sign-off's setup
  passes, and by 1.2 ps of hold at FF; the difference was not read.
* The swap and route stages were judged at 0.980 ns. At 0.941 ns the
  resized delay cells cost setup: WNS -15.1 ps, TNS -6,335 ps on 3,206
  endpoints (flow figure), against -13.6 ps and 1,201 before the route
  stage.
