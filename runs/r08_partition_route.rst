=====================================
r08: partition detailed route
=====================================

``make route-cfr_partition`` and ``make final-cfr_partition``, 8 threads,
flow of commit 5da3993 (the finish stage with the filler fix of the
commit that adds this record). The global route uses the layer
adjustments of b4451b4 (0.6 on M2, 0.5 on M3, 0.15 on M4 to M6).

Global route
============

No overflow on any layer, and demand now reaches M4 and M5:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        275074   129615      47.12%          0
   M3        514631   246483      47.90%          0
   M4        658775    89782      13.63%          0
   M5        658844   130370      19.79%          0
   M6        445780     1125       0.25%          0

After repair on global-route parasitics the slack is +39.0 ps at 0.980 ns
and 0.0 ps at 0.941 ns, hold +4.6 ps at the fast corner, 78,150 cells.

Port-register clock feeds
=========================

The clock tree left the out_valid registers of clips 5, 6 and 7 about
50 ps after the mean register arrival at the slow corner. They sit at the
south edge beside their port, and the leaf buffers that clock them hang
on a level-4 net that runs about 120 um down from the tree's tip. Moving
them to another existing leaf made it worse (the nearest leaf near the mean
is over 100 um away). Each group now gets one BUFx4 fed from the level-3
net above, placed beside that net's driver, so the tree's own nets take
one more input and no wire:

.. code-block:: text

   2 registers on clknet_leaf_117_clk_regs from +46.8 to +35.1 ps: 1 buffers from clknet_3_6_0_clk_regs
   1 registers on clknet_leaf_115_clk_regs from +49.7 to +33.2 ps: 1 buffers from clknet_3_6_0_clk_regs

Sign-off allows 5% of the period (49 ps) at this kit. The feeds are added
in the route stage, after the hold repair of the global-route stage, and
that order is wrong: see below.

Detailed route
==============

The router reached zero violations in five passes, 1 h 40 min elapsed and
25 GB at its peak. The previous attempt on the stock adjustments stalled
at about 10,800 violations in its second pass (r06).

.. code-block:: text

   pass                       violations   elapsed
   0th optimization              12,950    0:30:06
   1st optimization               1,001    0:45:37
   2nd optimization                 462    0:17:23
   3rd optimization                  11    0:06:43
   4th guides tiles                   0    0:00:20

Wire length is 346,392 um (M2 72,724, M3 144,486, M4 56,554, M5 71,845,
M6 781). Antenna check: 0 net and 0 pin violations. Pin access ran twice,
once before the second global route and once inside the detailed route,
about 6 minutes each. The first is not needed.

Timing on extracted parasitics
==============================

.. code-block:: text

   period_ps   wns_ps   tns_ps   hold_slow_ps   hold_fast_ps   failing
   980           58.1      0.0           -0.5           -5.4         0
   941           19.1      0.0           -0.5           -5.4         0

Setup gained 19 ps against global route at 0.941 ns. Hold fails at the
fast corner on three paths:

.. code-block:: text

   -5.4  g_clip[5].u_clip/valid[71] -> g_clip[5].u_clip/out_data[5]/SI
   -5.1  g_clip[7].u_clip/valid[71] -> g_clip[6].u_clip/out_data[10]/SI
   -2.4  u_delay/valid_pipe[455]    -> u_delay/g_memory[3].u_ram/u_ram/ren_in

The first two are scan-shift paths that start at the registers whose
clock the route stage moved earlier, after hold repair had run. The
feeds belong in the clock-tree stage ahead of repair. The third is an
SRAM read enable that global-route parasitics had left 2 ps short.

Finish
======

The first finish run stopped in filler placement, ``[ERROR DPL-0050] No
fillers found for LVTN``: the rows hold LVT cells as well as RVT, and
each flavour needs its own fillers. The finish stage now fills with both.

Sign-off
========

``signoff run signoff/cfr_partition.toml`` on this database, every check,
both modes. Passed: design, size, structure, crossings, placement, equiv,
grid, bench, macros, coverage, parasitics, electrical, corners, lvs,
exceptions, constrained, sdc, routing, rtl, gatesim, drc, mutants, power
and ir (static, supplies ideal at the 44 M6 pin shapes of each net). The
run took 41 minutes with 10 jobs. The record check stops with an error,
since the run was made without ``--record`` and runs/signoff.csv has no
row yet. Failed:

.. code-block:: text

   FAIL  slack   30 of 36 items passed
         hold/func/FF: -0.00535 ns, g_clip[5].u_clip/valid[71]$_SDFF_PN0_/QN to
         g_clip[5].u_clip/out_data[5]$_DFF_P_/SI; 6 of 19285 endpoints miss, by 0.01733 ns in all
         (the same paths at SS, -0.5 ps, and TT, -3.7 ps, in both modes)
   FAIL  clocks  8 of 10 items passed
         slew/func/TT: 102 ps (at most 60), g_clip[7].u_clip/valid[71]$_SDFF_PN0_/CLK; 3 of 9389 pins over

Setup passes at every corner in both modes, and the port-register window
passes. Both failures come from the clock feeds of the three out_valid
registers: added after hold repair, and driven by a BUFx4 over about
140 um of wire. The clock-tree stage now adds the feeds ahead of repair,
with BUFx12, and the route stage no longer touches them. That flow has not
been run yet.
