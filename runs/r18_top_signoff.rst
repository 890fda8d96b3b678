=====================================================================
r18: the top's first sign-off on the new RTL, and its hold ECO
=====================================================================

Base database
=============

The top of r17 (RTL of dbf9f2a, routed partition's LEF and views) went on
from its flavour-swap ECO stage (``5_2_eco``) to finish and GDS, with
``make final-cfr_top`` on 4dcf8c1. The clock stage is r17's: the arbiter
spine group of bff00b3 was taken back out of it, since a run from the
clock stage (about three hours to the swaps) and a top sign-off (about two
hours) did not both fit before this record. It stays the fix to
run for the grant loop at 0.941 ns.

The swap stage (flow figures, extracted parasitics, scan enable free):

.. code-block:: text

   corner   WNS 0.941 before / after   TNS 0.941 after   hold before / after   slew pins
   slow          -42.6 / -12.3             -365.4          -11.6 / +11.5         10 / 5
   typical       +72.5 / +68.4                0.0          -18.8 /  -5.2
   fast         +138.2 / +137.8               0.0          -29.7 / -15.6

   at 0.980 ns: WNS 0.0, 0 failing endpoints
   2,770 instances swapped of 27,960 (9.9%): 6 clock, 213 clock cells for hold,
   2,360 + 245 hold, 82 setup, 4 slew

Sign-off
========

``signoff run signoff/cfr_top.toml -j 6 --record`` on that database:

.. code-block:: text

   SIGNOFF FAIL cfr_top (not signed off): 25 passed; failed: ir, drc, slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

   passed   lock, size, structure, design, equiv, bench, rtl, gatesim, coverage,
            placement, mutants, grid, lvs, power, macros, crossings, parasitics,
            corners, exceptions, clocks, constrained, sdc, routing, levels, goals
   slack    setup passes in both modes at every corner
            hold/func/TT  -0.006187 ns, upc_data[883] to u_sample_regs/in_data[883]; 29 of 13,718 endpoints
            hold/func/FF  -0.016989 ns, upc_data[850] to u_sample_regs/in_data[850]; 917 of 13,718 endpoints
            (shift the same)
   electrical  slew/SS: 5 pins over, worst g_ctl_stage[4].u_ctl_stage/place7860/A 0.3603 ns,
            u_peak_arbiter/_2153_/B 0.3593 ns (at most 0.32); TT and FF: 2 pins each
   ir       drop/VDD 2.3393 % (at most 2), 16.4 mV at u_partition_6 (769.392, 150.477)
            drop/VSS 2.2391 % (at most 2), 15.7 mV at u_partition_1 (182.088, 150.093)
            920 VDD and 840 VSS source points (the 40 um bump array, five under each pad)
   drc      rule/V6.S.1-2-3: 60,197 markers, first at (280.46, 287.01) in cfr_top;
            583 of 2,914 windows; 417,741 markers in 19 stock classes not judged
   power    464.04 mW, each cfr_partition with the 54.81 mW of its own run

The run took 2 h 5 min on 6 jobs, DRC 1 h 15 min of it. equiv, rtl,
macros, levels and record, which failed in r15, now pass; the figures
are recorded in ``runs/signoff.csv``. Every slack rests on the kit's
typical-only SRAM views (inside the partitions' views) and is an estimate.

Causes, read from the reports and the flow:

* Hold: the up-converter input paths that the swaps could not slow enough
  (all their cells are RVT already); see the buffer ECO below.
* Slew: five nets of the configuration stages and the arbiter that the
  swap stage cannot buffer; the buffer ECO stage buffers them.
* IR: r15 read 3.75% and 4.12%; this run has the 40 um bump array with
  five source points under each 16 um pad. The worst points are at the
  middles of partitions 1 and 6 (y = 150 um, the die's middle). The fix is
  in the grid over the partitions (M7 to M9, bump points), not the limit;
  it has not been tried. With the partition's own drop (r17 sign-off:
  VDD 0.357%, VSS 0.384%) the sums per rail are 2.70% and 2.62% against
  2.5%.
* DRC: the markers lie in the top's own grid, not over the partitions. The
  core grid joins the M2 rails to the M7 straps with ``add_pdn_connect
  -layers {M2 M7}``, which has no ``-cut_pitch``, so its stacked via
  arrays at V6 stand 34 nm apart; only the M6 to M7 connection of the
  partitions' macro grid has ``-cut_pitch {0.34 0.08}``. That connection
  has the same cut pitch now (8ccd2e0). A floorplan-only run of it, read
  by the generated vias' parameters, gives V6 arrays of 1 x 2 cuts 308 nm
  apart where the base had 1 x 8 cuts 34 nm apart (V5 single cuts in
  both). The top has not been rebuilt or signed off with it, and the
  fewer cuts may raise the drop a little.

Own checks on the same database
===============================

.. code-block:: text

   slvt-cfr_top        PASS  514 of 27,960 cells SLVT, 1.84% by count, 2.17% by area
   scan-cfr_top        PASS  20 of 20 chains shifted (16 through the partitions, the
                             top's own four of 1,380, 1,380, 1,380 and 1,381), 69 clock gates
   port-clocks-cfr_top FAIL  slow: mean 626.8 ps, 4,294 port registers, worst +31.7 ps,
                             32 outside the 30 ps window (u_cfg_parser/rsp_data, response
                             lane outputs, 30.7 to 31.7 ps); the script stops at the first
                             corner that fails, so typical and fast were not read
   flat-timing         FAIL  reference: the register nearest the mean of the top's own
                             registers (5,569 of 80,729 in func)
                               slow func   setup -0.7 ps (upc_data[249]), hold +12.4 ps
                               slow shift  setup +921.6 ps, hold +8.2 ps
                               fast func   setup +151.5 ps, hold -15.8 ps (up-converter inputs)
                               fast shift  setup +950.1 ps, hold -14.3 ps

Flat timing now measures the port budgets from the same reference as the
top's sign-off: slow func setup -0.7 ps flat against +1.4 ps in the top's
own timing on that path (the partitions' real clock paths in place of
their views), and fast hold -15.8 ps against sign-off's -17.0 ps.
With ``FLAT_REFERENCE=all`` (the mean over every register, the
partitions' included, as r15 measured it) the script stops, as it should:

.. code-block:: text

   ERROR: flat_timing: port reference u_partition_4/g_detect[7].u_detect/candidate_sample[23]$_DFF_P_/CLK is inside a partition, not one of the top's registers

Hold ECO with buffers (``5_3_eco_route``)
=========================================

After the swaps the up-converter inputs still miss hold by up to 15.6 ps
at FF, while the same paths keep about 70 ps of setup slack at SS
(upc_data[850]: hold -15.6 ps FF, setup +71.8 ps SS at 0.980 ns), so only
added delay closes them. The stage's ``repair_timing -hold`` placed 257
buffers for 963 endpoints and stopped with RSZ-0064 (worst -15.6 to
-14.8 ps). The stage now gives each register input still under the 2 ps
margin a delay cell of its own, tried from a ladder of BUFx2 and
HB1 to HB4 in LVT and RVT and kept where it meets the margin with the
most setup slack at 0.980 ns (3 ps setup margin):

.. code-block:: text

   827 register inputs under 2.0 ps after repair
   627 delay cells kept, 237 taken out again (no cell fitted the setup slack)
   237 still under 2 ps, most between 0 and 2 ps; worst in_valid[12] -3.0 ps
   (setup +6.6 ps), in_valid[8] -1.1 ps, in_data[441] -0.4 ps
   889 new cells in all (5 slew buffers, 257 from repair, 627 from the ladder)

The first two runs (the ladder's first try had a unit slip that left the
margins at 0, and was stopped) routed 7,041 nets again, the new cells'
and those of 4,735 neighbours within 1 um. Detailed routing took 45
minutes for its first pass (2,941 violations), then 670, and in the third
pass stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_sample_regs/g_output\[44\].word\[18\]$_DFF_P_/SI does not have access point

after 1 h 40 min, although that flop's nets had been routed again: a
delay cell flush against the flop took the pin's access. The placer's
padding (``set_placement_padding -masters``) crashed in
``PlacementDRC::checkPadding`` on this database, so the stage now moves
each new cell after legalization to the nearest spot that leaves a free
site on both sides (303 of 889 moved, at most 1.13 um), checked by
``check_placement``. The same pin failed again in detailed routing:
no new cell lies within 3 um of that flop, and its SI net had kept its
wire, so it is the stop on an untouched net that sign-off's closing notes
describe. The stage now routes every signal wire but the clock's again on
the incremental global route (32,076 nets). That run (on 9a62f28's
stage) was stopped after 30 minutes of detailed routing still at 10% of
its first pass (r17's route from scratch reached 10% in a minute), so it
was not going to end in time for this record; why that part of the die is so slow
in an incremental route was not read. Finish still reads the swap stage
(``FINAL_SOURCE_cfr_top`` in the Makefile). The stage saves its placed
change as ``5_3_eco_placed.odb`` before detailed routing, so the next
attempt can start the router on it alone.

.. image:: images/cfr_top_final.png

The routed top of this record, drawn by ``scripts/layout_image.py``.
