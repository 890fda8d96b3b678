==========================================================
r26 and r27: the top's window ECO on r25's routed database
==========================================================

r25's routed top missed hold at FF by 7.2 ps on 169 up-converter inputs
and setup at SS by 3.3 ps on three, in sign-off, and flat timing read
hold at FF -16.7 ps on the requests from ``u_partition_4`` into the
arbiter. This run adds one timing ECO stage after the route ECO stage,
``5_4_eco_window`` (``flow/cfr_top/eco_window.tcl``), and runs it and the
finish stage on r25's route-ECO database, which the present flow
rebuilds unchanged. Nothing before the route ECO stage changed.

Cause
=====

OpenSTA on r25's route-ECO database and SPEF, the partitions as their
views, at the sign-off period (``report_checks`` through
``u_sample_regs/in_data[617]$_DFF_P_/D``):

.. code-block:: text

   FF hold   403.7 ps  reference register u_sample_regs/in_data[1114] clock, early
             405.1     upc_data[617] (in)
              19.7     input1659/Y (HB2xp67_ASAP7_75t_L)
              56.0     hold10547/Y (HB4xp67_ASAP7_75t_R)
             479.5     u_sample_regs/in_data[617] clock, late
              -9.1     slack
   SS setup  +30.0     slack, same path

The input budget counts from a reference register whose clock path shares
no pessimism removal with the input register's, so the 5% derates act on
about 440 ps of latency on both sides: the window between hold at FF and
setup at SS is narrow. The delay cells that the earlier stages put on
these paths cost setup at SS at a high ratio to the hold they give at FF.
Changing ``hold10547`` alone, from the fastest cell up (gain in hold at
FF against loss in setup at SS, from BUFx3_SL):

.. code-block:: text

   HB2xp67_SL  13.9 / 34.2   2.46      HB2xp67_R  22.7 / 65.1   2.87
   HB3xp67_SL  21.7 / 47.5   2.19      HB3xp67_R  34.1 / 90.7   2.66
   HB4xp67_SL  30.2 / 64.1   2.12      HB4xp67_R  46.3 / 122.1  2.64
   HB4xp67_L   36.3 / 85.3   2.35

The route ECO stage had only the LVT and RVT cells. Of the 587 inputs
that the flow read under 2 ps of hold at FF, 151 could not meet 2 ps of
hold and 0.5 ps of setup at a ratio of 2.4; at 2.0, 98 could not.

The arbiter requests are another case. The partition's view gives
``req_mag[15]`` one arc of 279.1 ps at the top's load at FF (265.1 ps
after the top's early derate), where flat timing reads 243.4 ps from the
partition's clk pin to its output through the netlist. A view of the
routed partition written at FF with the derates set to 1.0 and one with
0.95 and 1.05 had the same arcs, so the difference is not a derate:
``write_timing_model`` gives each output one arc, longer than the
shortest path. So the top read hold there at +3.5 ps and flat timing at
-16.7 ps.

What changed
============

* ``flow/cfr_top/eco_window.tcl`` (7f734ec, then 9630295): for each
  register input under 2 ps of hold at any corner or 1.5 ps of setup at
  SS, the single-load cells on its worst hold and setup paths are changed,
  one at a time or two together, to the master that most raises the
  smaller of the two margins. A delay cell or buffer may take BUFx2 or
  HB1xp67 to HB4xp67 in SLVT, LVT or RVT; any other cell only its other
  flavours. Where hold is still the smaller margin, up to two new cells
  go in front of the input. Round 1 works on the route ECO stage's
  extraction; cells that change size and new cells are legalized with a
  free site on each side and routed again. Round 2 works on the routed
  round's extraction with flavours alone.
* While it chooses, the stage sets an early derate of 0.86 on the
  partitions' views (0.95 in the SDC), which sets ``req_mag[15]``'s arc at
  240.0 ps, below flat timing's 243.4 ps. The report gives hold with and
  without it.
* The finish stage reads the new stage's database (``Makefile``,
  ``FINAL_SOURCE_cfr_top``).

Runs
====

First, on 7f734ec (single changes only, one round), ``make
eco-window-cfr_top NUM_THREADS=8``, 10:58 to 11:36:

.. code-block:: text

   609 register inputs, 979 cells changed (867 resized), 4 new cells,
   1,532 nets routed again, 1 route attempt, 0 violations
   hold at FF   -9.1 -> -1.3 ps (views as written), -22.3 -> -1.3 ps (views at 0.86)
   setup at SS  -3.6 -> -3.7 ps (u_sample_regs/in_valid[12])

Left: the valid inputs, whose paths (for ``in_valid[12]``: HB1xp67_R,
HB2xp67_L, HB4xp67_R and the AND2x4_R of the synchronous clear) had no
single change that raised the smaller margin. A search of two changes at
once on that database found one for each: for ``in_valid[12]``, the
input buffer and ``hold10389`` both to HB4xp67_SL, the smaller margin
from -5.2 to +2.6 ps. Routing the resized cells also moved setup at SS
by up to 4 ps against the stage's estimate (``in_data[708]``: -2.4 ps
after routing). So 9630295 adds the changes of two cells together and
round 2.

A run on 9630295 as first written counted the design's slew violations
after every change (about a second a call) and had not finished 20
inputs after 12 minutes; it was stopped, and the count was replaced by a
check of slew on the nets of the changed cells (limit 300 ps).

The run: ``make eco-window-cfr_top NUM_THREADS=8`` on 9630295, 12:03 to
12:47, then ``make final-cfr_top NUM_THREADS=8``, 12:47 to 12:57.

.. code-block:: text

   round 1     609 register inputs, 1,108 cells changed (938 resized),
               4 new cells, 2 still under a margin; 338 cells moved for a
               free site (at most 2.05 um); 1,635 nets routed again;
               1 route attempt, 0 violations
   routed      hold at FF +0.7 ps, setup at SS -2.3 ps
   round 2     35 register inputs, 33 cells changed in flavour alone
   changes     441 HB1xp67_R to HB2xp67_SL, 108 HB3xp67_L to HB4xp67_SL,
               103 HB2xp67_L to HB3xp67_SL, 86 HB1xp67_R to HB2xp67_L,
               79 BUFx2_R to HB2xp67_SL, 42 HB4xp67_R to HB4xp67_SL, ...

   stage        WNS 0.980 / 0.941   TNS 0.941   hold SS / TT / FF     failing 0.941
   route ECO       -3.6 / -17.2    -4,068.4    +14.6 / +11.5 /  -9.1  3,053
   window ECO       0.0 / -12.8    -6,401.5    +14.7 / +12.0 /  +0.7  3,320

   final       30,165 cells; SLVT 8.49% of cells, 5.93% of cell area
               (make slvt-cfr_top; r25: 5.61% and 4.28%)

At 0.941 ns the up-converter inputs now fail by more in sum (TNS
-6,401.5 against -4,068.4 ps), since the stage trades their setup at
0.980 ns for hold; WNS there improved. The ECO revision starts from this.

Sign-off and flat timing
========================

Sign-off's slack check alone, on the final database of this run
(pending rows for the top's slack taken out):

.. code-block:: text

   signoff run signoff/cfr_top.toml --only slack -j 2 \
       --out build/signoff/cfr_top_r26_slack              12:57 to 13:08
   PASS  slack        30 of 30 items passed, 606 s
         note: timed by the project's Liberty views as given, not flat: cfr_partition
   figures: period_ns=0.98 setup_slack_ns=0 hold_slack_ns=0.002125

Flat timing (``make flat-timing NUM_THREADS=2``), both levels on their
routed netlists and SPEF:

.. code-block:: text

   corner slow, mode func    setup_wns_ps -0.3    hold_wns_ps 14.7    FAIL
   corner slow, mode shift   setup_wns_ps 921.0   hold_wns_ps 14.7    PASS
   corner fast, mode func    setup_wns_ps 143.5   hold_wns_ps 2.2     PASS
   corner fast, mode shift   setup_wns_ps 949.9   hold_wns_ps 2.2     PASS

   slow setup: upc_data[621] to u_sample_regs/in_data[621]$_DFF_P_ -0.3 ps
   (HB3xp67_R input buffer, BUFx2_SL, HB4xp67_R); fast hold: worst
   g_ctl_stage[1] parser_rdata[14] to u_cfg_parser/partition_rdata[46]

The arbiter requests meet hold in flat timing. ``in_data[621]`` is one
of the two inputs that round 1 left under its margins and that round 2
could not lift with flavours alone (flow: hold +2.5 ps at FF, setup
+0.8 ps at SS); flat timing reads its setup 1.1 ps worse than the flow.
It is a miss of the project's own check, left as it is in this run.

The whole sign-off
==================

With the pending rows for the top's slack taken out, and with the
crossing entry of 5260f14 (below):

.. code-block:: text

   signoff run signoff/cfr_top.toml -j 12 --record --out build/signoff/cfr_top
                                                          13:27 to 14:36
   SIGNOFF FAIL cfr_top (not signed off): 26 passed; failed: routing, drc, lvs;
       not applicable: frozen, antenna, rebuilt, faults, record

   PASS  slack        30 of 30; setup func SS 0.0 ps, hold func FF +2.1 ps
   PASS  clocks       port skew func 25.5 / 23.4 / 24.0 ps at SS / TT / FF (limit 49),
                      shift 58.4 ps at SS over 5,521 registers (limit 500); clock slew 20.6 ps
   PASS  ir           VDD 1.07%, VSS 1.16% (limit 2%)
   PASS  power        464.3 mW, each partition at the 54.81 mW of its own run
   PASS  crossings, electrical, corners, parasitics, grid, macros, placement, sdc,
         constrained, exceptions, levels, goals, and the RTL and netlist checks
   FAIL  drc          V1.M2.EN.2 21,374, M3.S.6 432, M2.S.6 62, M4.S.2 2
                      ("stock blocks have none"), on 583 of 2,914 windows;
                      gds/wires: 3 wires of the database missing from the GDS
   FAIL  routing      Min_Area M2 27,411, M3 831, M4 2,578, M5 1,245, M6 12;
                      Corner_Spacing M2 69, M3 557, M4 338, M5 190, M6 3; M4 end of line 4
         note: no wire has a patch: extract_parasitics drops them, so write the
               database and the DEF before it
   FAIL  lvs          gds/wires, the same 3 wires

A first start of the same run, without 5260f14, failed crossings in
shift: ``rst_n (asynchronous) to u_reset_ctrl.u_sync.first_stage (clk)``
had no entry, since shift now leaves scan_en free and the reset pin
reaches the synchronizer there as in func; the top's configurations
list the pin's reset scheme for shift too (5260f14), and the run was
started again.

Cause of the DRC, routing and LVS failures. The window stage extracted
parasitics after its detailed route and saved its database after round
2, and extraction drops the detailed router's patches. DEFs written from
the databases:

.. code-block:: text

                         patches (RECT)   V2 on V1 with no M2 between
   5_3_eco_route (r25)        48,477              0
   5_4_eco_window (r26)        4,828         24,543
   partition final           127,786              0

Sampled on the DEF, every V1.M2.EN.2 marker lies on such a via (18,241
on signal nets, 3,133 on clock nets): for example, on
``clknet_leaf_4_clk_north_2`` at the CLK pin of
``u_cfg_parser/done_seen[2]``, a V2 stands on a V1 and the M2 between
them is only the two vias' pads. c2dce65 writes the stage's routed
database before extraction, as every other stage does, and runs round 2
in a second session on that database. Run r27 below rebuilds the stage
with it.

r27: the stage with its routed database written before extraction
==================================================================

``make final-cfr_top NUM_THREADS=8`` on c2dce65, 14:21 to 15:23 (the stage's two sessions to 15:12). Round 1
and the routing came out as in r26 (609 register inputs, 1,108 cells
changed, 938 resized, 4 new, 338 moved, 1,635 nets routed again; the
thread count was the same).

.. code-block:: text

   round 2      35 register inputs, 33 cells changed in flavour alone, as in r26
   stage        WNS 0.980 / 0.941 0.0 / -12.8 ps, TNS 0.941 -6,401.5 ps,
                hold SS / TT / FF +14.7 / +12.0 / +0.7 ps (flow, as in r26)
   final DEF    48,387 patches, 0 V2 on V1 with no M2 between
   final        30,165 cells; SLVT 8.49% of cells, 5.93% of cell area

   signoff run signoff/cfr_top.toml --only drc,routing,lvs,slack -j 14 \
       --out build/signoff/cfr_top_r27                    15:23 to 16:07
   PASS  slack        30 of 30 items passed, 869 s
   PASS  lvs          7 of 7 items passed, 958 s
   PASS  routing      5 of 5 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 2533 s (583 of 2,914 windows; 302,846 markers in 18 stock classes, not judged)
   SIGNOFF PARTIAL cfr_top (not signed off): 4 passed; not run: the other checks

   flat timing (make flat-timing NUM_THREADS=1)
   corner slow, mode func    setup_wns_ps -0.3    hold_wns_ps 14.7    FAIL
   corner slow, mode shift   setup_wns_ps 921.0   hold_wns_ps 14.7    PASS
   corner fast, mode func    setup_wns_ps 143.5   hold_wns_ps 2.2     PASS
   corner fast, mode shift   setup_wns_ps 949.9   hold_wns_ps 2.2     PASS

The checks that r26 failed pass on r27 where they have run. The whole
sign-off has not run on r27's database, so the top is not signed off;
r26's other checks ran on a database that differs from r27's only in
the router's patches. Flat timing still reads -0.3 ps on
``in_data[621]``. ``make views-cfr_top`` has not run on r27's database.
