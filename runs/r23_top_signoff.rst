=====================================================================
r23: the top's whole sign-off on r22's database prints SIGNOFF PASS
=====================================================================

r22 left the top's final database of 5a7ef39 (r21's route, the swap
stage, the route ECO stage with its clock step, and finish) with one
whole sign-off run that failed ``levels`` alone, since the partition's
own sign-off run was not in the build folder. The partition's run
(SIGNOFF PASS, r22) was in place for this run, and nothing else heavy
ran beside it.

Command, on bca8057 (flow files as 5a7ef39), on the database and GDS
that r22's ``make final-cfr_top NUM_THREADS=12`` wrote:

.. code-block:: text

   signoff run signoff/cfr_top.toml -j 12 --record --out build/signoff/cfr_top
                                                         08:21 to 10:12

Result
======

.. code-block:: text

   SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

   slack        30 of 30   setup 0.0 ps at SS (func), +99.2 ps at TT, +149.2 ps at FF;
                           shift +921.6 ps at SS;
                           hold +16.9 / +9.6 / +1.1 ps at SS / TT / FF, both modes
   electrical   13 of 13
   power        464.16 mW (each cfr_partition at the 54.81 mW of its own run;
                the top's own cells 25.66 mW)
   ir           1.16% worst (8.1 mV), static, VDD at 920 and VSS at 840 bump points
   routing      0 router violations
   drc          0 markers beyond the 18 stock classes, on 583 of the die's 2,914
                windows (the deck's own sample)
   lvs          pass (metal and vias traced to the cells' pins; no device
                extraction, as the kit has no LVS deck)
   equiv, rtl, bench, coverage (99.7% lines, 99.4% branches), gatesim,
   mutants (29 of 30, 16 of 20 in control), crossings, clocks, sdc,
   constrained, exceptions, corners, parasitics, grid, macros, placement,
   size, structure, design, lock, levels, goals: pass
   clock        latency 637.0 ps at SS, skew 103.5 ps, port skew 28.9 ps,
                clock slew 20.5 ps
   size         28,661 placed cells, 565,680 cells over all levels,
                die 936.63 x 301.59 um (282,478 um2)

The run took 1 h 51 min on 12 jobs; DRC ended last, 6,598 s into the run.
``--record`` wrote the top's figures to ``runs/signoff.csv``; against
r22's first whole run only ``power_mw`` changed (25.66 mW, the top's own
cells, to 464.16 mW, with the partitions' run in place).

What this does not cover
========================

* The top was built in stages over r21 and r22 (commits 2fa1ca7 to
  5a7ef39, flow unchanged since 5a7ef39), each stage by ``make`` from
  committed files, and then signed off by hand with the command above.
  One ``make signoff`` from a clean checkout, both levels end to end,
  takes about ten hours on this machine (partition flow 2 h 50 min, top
  flow about 4 h 45 min, the two sign-offs 2 h 40 min) and was not run.
* The own checks on this database are r22's (flat timing, SLVT share,
  port-register window, scan shift on the placed netlist); they were not
  run again, since the database is the same file.
* Every slack rests on the typical-only SRAM views and is an estimate.
