=====================================================================
r16: the partition again from a clean build folder, and the new top
=====================================================================

The build folder of r15 was lost when the machine was replaced, so the
partition was built again from its RTL with the east M5 strap pair
(afdf3a3), ``make views-cfr_partition NUM_THREADS=8`` in an empty
``build/``. The top was synthesized and placed on the RTL of dbf9f2a, in
which the lockup latches, the partition reset registers and the arbiter's
release registers changed as r15's sign-off asked, with the new bump
model and V6 cut pitch (eee4843).

Partition
=========

Every stage gave the figures of r15 to the tenth of a picosecond and the
same cell counts, so the flow repeats at a fixed thread count.

.. code-block:: text

   stage             WNS 0.980 / 0.941 ns   hold slow / fast   cells    util
   placement           +26.4 / +1.6          (ideal)           72,148   50.1%
   clock tree          +36.4 / -2.6           +6.5 / +1.3      78,404   52.9%
   global route         +0.6 / -38.4         +12.2 / -1.5      78,404
   after repair        +39.0 /  0.0          +12.3 / +5.0      78,648   53.0%
   detailed route      +61.1 / +22.1          +9.9 / -2.7      78,648   (extracted)
   ECO (147 swaps)     +53.6 / +14.6         +14.3 / +5.0      78,648   (extracted)

Detailed route: 0 violations, 0 antenna violations, 1 h 37 min on 8
threads beside other jobs, 25.2 GB peak. The ECO swapped 147 cells
(0.19%), all for hold. SLVT share 0%.

While the clock tree ran, a second make for the top rebuilt the
partition's floorplan and placement at 4 threads, because a change to the
shared scan library had changed their inputs. That placement gave the
same report (72,148 cells, +26.4 / +1.6 ps), and the routed partition is
the one from the 8-thread placement. The clock-tree stamp was rewritten
for the new placement database by hand, so that make does not build the
partition again.

Sign-off
========

``signoff run signoff/cfr_partition.toml -j 10``, every check in both
modes, about 75 minutes: 27 passed, and the only failure was the pending
row of the VSS drop, which no longer fails, so the row is removed. The run
was not repeated without it, so no SIGNOFF PASS verdict has been printed
yet.

.. code-block:: text

   ir      VDD 0.357%, VSS 0.384% against 0.5% (r13: VSS 0.528%),
           worst at clkbuf_sram_2 (21.76, 181.71)
   slack   setup +53.6 ps (SS), hold +8.8 ps (SS, scan_in[5])
   power   54.8 mW
   drc, lvs, equiv (9,389 registers), gatesim, mutants, record: pass

Top
===

Synthesis of the new RTL has 48 DLLx1 latches in ``cfr_scan_lockup``
instances and eight ``cfr_reset_stage`` instances for the partition
resets. The place stage found the 48 latches and moved each beside its
receiving ``scan_in`` pin; the chain report has 16 chains of four
partition segments and three latches, and four chains of the top's own
flops (3,159, 2,113, 124 and 125). The bump model gives 184 VDD and 168
VSS bumps at 40 um, 920 and 840 source points.

.. code-block:: text

   3_place of cfr_top (preliminary partition abstract)
   period_ps   wns_ps   tns_ps   hold_ps
   980          +30.0      0.0     +18.7
   941           +4.7      0.0     +18.7
   cells 19,109, utilization 74.65% of the free core, SLVT 0

The floorplan check met every target, and CI passed on a clean clone of the same commit. The
top was not taken past placement in this run: its clock tree needs the
routed partition's views, and there was no time left for the route, the
ECO and the sign-off. Since 68d5cc0 the top is floorplanned on the routed
partition's LEF, which this placement does not use yet.
