======================================================================
r28: the window ECO's round 2 may change an input's flip-flop; sign-off
======================================================================

Run r27's top (record r26) passed sign-off's routing, DRC, LVS and slack
checks, but flat timing read setup at SS of -0.3 ps on
``upc_data[621]`` into ``u_sample_regs/in_data[621]$_DFF_P_``, and the
whole sign-off had not run on that database. This run changes round 2
of the window ECO stage and rebuilds that stage and the finish stage on
r25's route-ECO database, which the present flow rebuilds unchanged.
Nothing before the window stage changed.

Cause
=====

The window stage left ``in_data[621]`` at hold +2.5 ps at FF and setup
+0.8 ps at SS in the flow, under its setup margin of 1.5 ps. Flat timing
read its setup 1.1 ps lower. Round 2 changes flavours alone, on the
cells of the input's paths: the input buffer ``input1664``
(HB3xp67_R), ``hold19526`` (BUFx2_SL) and ``hold10210`` (HB4xp67_R).
OpenSTA on r27's final database and SPEF, each cell on its own changed
to another master (hold at FF / setup at SS, ps):

.. code-block:: text

   as built                          2.48 /   0.81
   input1664  HB3xp67_L             -2.02 /  22.37
   input1664  HB4xp67_L              5.01 /   1.69   (a resize: not in round 2)
   hold19526  BUFx2_L                3.53 /  -3.81
   hold19526  HB1xp67_SL             2.70 /   0.89
   hold10210  HB4xp67_L             -3.22 /  28.26
   flip-flop  SDFHx1_SL              1.64 /   3.49   (QN: hold 17.0, setup 662.0)
   flip-flop  SDFHx1_R               4.78 /  -5.78   (QN: hold 34.1, setup 609.7)

A flavour of a delay cell on this path moves hold and setup by several
picoseconds at once. The flip-flop's own flavour moves its setup and
hold times against each other, and keeps its footprint, so round 2 can
use it.

What changed
============

* ``flow/cfr_top/eco_window.tcl`` (d9dec55): in round 2 the input's own
  flip-flop is a candidate too, with its flavours. While it is, the
  flip-flop's other pins (scan input, scan enable, output) are guarded:
  a change that takes the hold or setup slack of any of them under the
  stage's margin, or lower where it was already under, is never chosen.
  Round 1 is unchanged.

Runs
====

``make final-cfr_top NUM_THREADS=8`` on d9dec55, 16:51 to 17:37 (the
stage's two sessions to 17:29). Round 1 and its routing came out as in
r26 and r27 (609 register inputs, 1,108 cells changed, 938 resized, 4
new, 1 route attempt, 0 violations; the thread count was the same).

.. code-block:: text

   round 2      35 register inputs, 40 cells changed in flavour alone
                (r27: 33): 25 SDFHx1_L to SDFHx1_R, 4 SDFHx1_L to SDFHx1_SL,
                11 delay cells and buffers
   still under  in_valid[21] hold 0.9 setup 2.2; in_data[410] hold 1.9
                setup 3.1; in_data[395] hold 2.0 setup 2.3 (r27: 17 inputs,
                in_data[621] at setup 0.8); and the lockup latch of chain 3,
                setup 0.0 ps, since a latch borrows what it needs
   stage        hold SS / TT / FF +14.7 / +12.0 / +0.9 ps (r27: +0.7 at FF),
                setup at SS 0.0 ps at 0.980 ns

   final        0.980 ns: WNS 0.0, TNS 0.0, hold +0.9 ps (flow)
                0.941 ns: WNS -12.0, TNS -6,382.7 ps, 3,321 endpoints (flow)
                30,165 cells; SLVT 8.50% of cells, 5.96% of cell area
                (make slvt-cfr_top)

The layout picture is the same as r27's (the changes are flavours
alone).

Flat timing
===========

``make flat-timing NUM_THREADS=2``, both levels on their routed netlists
and SPEF, 17:38 to 17:54:

.. code-block:: text

   corner slow, mode func    setup_wns_ps 0.0     hold_wns_ps 14.7    PASS
   corner slow, mode shift   setup_wns_ps 921.0   hold_wns_ps 14.7    PASS
   corner fast, mode func    setup_wns_ps 143.5   hold_wns_ps 2.2     PASS
   corner fast, mode shift   setup_wns_ps 949.9   hold_wns_ps 2.2     PASS

   slow func: 0.0 ps on the lockup latches of chains 3 and 2 (borrowing);
   next upc_data[622] to u_sample_regs/in_data[622] +0.5 ps; in_data[621]
   is no longer among the worst paths listed
   fast func: worst u_cfg_parser/partition_rdata[46] +2.2 ps, as in r27

The whole sign-off
==================

.. code-block:: text

   signoff run signoff/cfr_top.toml -j 12 --record --out build/signoff/cfr_top
                                                          17:38 to 18:17
   SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record

   slack        30 of 30; setup at SS 0.0 ps (func; the lockup latch of
                chain 3, which borrows 2.5 ps), hold at FF +2.1 ps
                (func and shift), hold at TT +12.0 ps, setup in shift
                +921.0 ps at SS
   clocks       10 of 10; clock slew 20.6 ps, port skew 58.4 ps (shift)
   drc          3 of 3; 583 of 2,914 windows, 302,846 markers in 18 stock
                classes, not judged
   routing      5 of 5;  lvs 7 of 7
   ir           VDD 1.07%, VSS 1.16% (limit 2%)
   power        464.3 mW, each partition at the 54.81 mW of its own run
   crossings, electrical, corners, parasitics, grid, macros, placement,
   sdc, constrained, exceptions, levels, goals, and the RTL and netlist
   checks pass

Views and port clocks
=====================

``make views-cfr_top NUM_THREADS=2`` (one session a corner) wrote the
LEF and the slow, typical and fast Liberty views of this database.
``make port-clocks-cfr_top NUM_THREADS=2``: 4,294 port registers, worst
offset from the mean +25.5 ps at SS, +23.4 ps at TT and +24.0 ps at FF
(window 30 ps), as in r26; the final balance report gives the
partitions 0.1 to 45.9 ps after the top's mean, as in r26.

Left as it is
=============

* The stage's flow figures still read hold at FF +0.9 ps and setup at SS
  0.0 ps (the borrowing latch); sign-off reads +2.1 ps and 0.0 ps, flat
  timing +2.2 ps and 0.0 ps. The margins of the window stage are not
  met on three inputs, all above zero.
* The flip-flops that changed flavour also change the clock pin's load on
  their leaf nets; the stage does not time their neighbours' inputs
  again after each change, and the final timing above covers them.
* The top's scan check runs on the placed netlist, so it does not see
  the flavour changes (same cells, same pins).

Scan shift on the routed netlists
=================================

The top's scan check had run on its placed netlist, which has none of
the delay cells of the route ECO and window stages nor their flavour
changes. Run first on r28's routed netlist (written from ``final.odb``
by ``scripts/write_netlist.tcl``), every chain shifted, but the check
failed on the chain list, which the flow writes at placement:

.. code-block:: text

   FAIL: chain 16: element 161 is flop SDFHx1_ASAP7_75t_R
         u_sample_regs/in_data[621]$_DFF_P_ in the netlist, flop
         SDFHx1_ASAP7_75t_L u_sample_regs/in_data[621]$_DFF_P_ in the chain list
   (and one each on chains 17 to 19)

The kit's flavours of a cell share its function, footprint and pins, so
``scripts/scan_shift.py`` now compares the chain list's cells without the
flavour; a chain list that gives ``in_data[621]`` the cell SDFHx2 still
fails (chain 16, element 161), as do the check's own faults (swap: chains
2 and 3 broken; latch: chain 6). ``make scan-cfr_top`` now runs on the
routed netlists of both levels (``scan-cfr_partition-final`` measures the
partition's chains on its routed netlist for the top's model); CI keeps
the partition's check on its placed netlist.

.. code-block:: text

   make scan-cfr_top NUM_THREADS=4
   partition  457,920 cells, 9,389 scan flops, 127 clock gates, 8 of 8
              chains traced, SE from scan_en on 9,516 of 9,516 pins;
              chains of 1,173 and 1,174 shift; 127 of 127 clock gates pass
              all 1,574 shift edges                            PASS
   top        1,618,567 cells, 5,521 scan flops, 69 clock gates, 8
              partitions, 20 of 20 chains traced, SE from scan_en on
              5,598 of 5,598 pins; chains of 4,692 and 4,696 stages and
              of 1,380 and 1,381 flops shift; 69 of 69 clock gates pass
              all 5,096 shift edges                            PASS

The cell counts include the fill and tap cells of the routed databases.
