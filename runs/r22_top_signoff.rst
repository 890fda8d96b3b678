=====================================================================
r22: the top's swap, route ECO and finish on r21's route, and its
first whole sign-off since r18
=====================================================================

r21 ended with the top routed on 8dc8fc5 (0 router violations, hold at
FF -27.6 ps before any ECO). This run took that database through the
swap stage, the route ECO stage with its clock step (the first run of
that step on a routed top), fill and the final views, and then ran the
whole sign-off of the top with ``--record``.

Commands, on 5a7ef39 (flow files as 8dc8fc5 and 1a9cfbd):

.. code-block:: text

   make final-cfr_top NUM_THREADS=12                    01:47 to 03:59
   signoff run signoff/cfr_top.toml -j 11 --record --out build/signoff/cfr_top
   make scan-cfr_top NUM_THREADS=3
   make slvt-cfr_top port-clocks-cfr_top flat-timing NUM_THREADS=3
   signoff run signoff/cfr_partition.toml -j 10 --record --out build/signoff/cfr_partition
   signoff run signoff/cfr_top.toml -j 12 --record      (stopped, out of memory)
   signoff run signoff/cfr_top.toml -j 14 --only power,ir,levels --out build/signoff/cfr_top_loaded

Swap stage (5_2_eco)
====================

The same as r20 on r19's route, swap for swap:

.. code-block:: text

   swapped      1,451 of 28,658 instances (5.06%): 17 clock, 232 clock for hold,
                932 + 164 hold, 116 setup, 0 slew
   at 0.941 ns  slow  WNS -30.5 > -13.6 ps   hold -4.1 > +16.9 ps
                typ.  WNS +76.5 > +81.1 ps   hold -16.0 > +1.7 ps
                fast  WNS +131.7 > +135.3 ps hold -25.6 > -15.1 ps
   port registers: worst offset -28.0 ps, 0 outside 30 ps

Route ECO stage (5_3_eco_route)
===============================

.. code-block:: text

   resized          808 cells: 793 delay cells on 800 register inputs under 2 ps,
                    and 15 clock buffers (42 tried; round 1: 32 tried, 15 changed;
                    round 2: 16 tried, 0 changed)
   new cells        3: 2 delay cells (HB2xp67, BUFx2) kept of 18 tried, 1 slew buffer
   moved            361 new or resized cells for a free site on each side, at most 1.67 um
   rerouted         1,606 signal nets
   detailed route   DRT-1231 on u_cfg_parser/ctl_addr[6] SE (attempt 1) and on
                    u_sample_regs/g_output[13].word[16] SI (attempt 2), as in r20;
                    attempt 3: 1,445 > 1,057 > 1,051 > 559 > 555, then 555 to the
                    64th pass; detailed routing 02:21 to 03:30 on 12 threads,
                    the stage 02:02 to 03:41
   extracted        0.980 ns: WNS 0.0 ps; hold SS / TT / FF +16.9 / +9.6 / -0.7 ps
                    (r20: +16.9 / +11.5 / -5.0)
                    0.941 ns: WNS -12.8 ps, TNS -5,606.9 ps, 3,152 endpoints
   port registers   worst offset +28.9 ps, 0 outside 30 ps

The clock step resized the trunk and root buffers of the north groups
0 to 3, which feed the up-converter input registers of partitions 0 to
3. Its own figures (cost in ps: the sum of hold misses under 2 ps and
setup misses under 0 ps over the registers below the buffer, timed on
the route's extraction before the change):

.. code-block:: text

   north_0  clkbuf_0_clk_north_0 BUFx12 L > BUFx4f L, root BUFx12 L > BUFx5 L    21.9 > 0.0
   north_1  clkbuf_0 BUFx12 SL > BUFx6f L, root BUFx12 SL > BUFx5 SL, 2 trunk    71.1 > 4.1
   north_2  clkbuf_0 BUFx12 SL > BUFx6f SL, root BUFx12 L > BUFx4 L, 3 trunk     312.9 > 15.4
   north_3  clkbuf_0 BUFx12 L > BUFx4f SL, root BUFx12 SL > BUFx5 L, 2 trunk     24.9 > 1.5

Sixteen up-converter inputs stayed under 2 ps in the stage's own
estimate (worst in_data[574], -3.5 ps); after the new route and
extraction the flow's worst hold at FF was -0.7 ps.

The 555 router markers are 515 metal spacing, 21 shorts, 15 end-of-line
keep-outs, 3 end-of-line spacings and 1 cut short. 487 of them name
VDD or VSS, 476 of those against a clock net (the tree's nets carry a
non-default rule), as in r20; the shorts lie in the north strip near the
up-converter ports. The
router's own count was not read further; sign-off's routing, lvs and
drc checks below are the judges.

Sign-off, first whole run
=========================

``signoff run signoff/cfr_top.toml -j 11 --record`` on final, 04:01 to
05:44 (6,019 s to the routing check):

.. code-block:: text

   SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: levels;
                not applicable: frozen, antenna, rebuilt, faults, record
   slack       PASS 30 of 30; setup 0.0 ps at SS (both modes), hold +16.9 / +9.6 /
               +1.1 ps at SS / TT / FF; 31,738 endpoints timed
   electrical  PASS 13 of 13
   routing     PASS 5 of 5, 0 router violations (r19, r20: 1 M6 short)
   drc         PASS 3 of 3, 0 markers beyond the 18 rules that stock blocks break
               (302,743 markers there, not judged); 583 of 2,914 windows
   lvs         PASS 7 of 7
   ir          PASS, VDD 0.69% (4.8 mV), VSS 0.87% (6.1 mV), with no load in
               the partitions (see below)
   power       PASS, 25.7 mW, partitions 0.0 mW
   equiv, rtl, bench, gatesim, coverage, mutants, crossings, placement, grid,
   macros, parasitics, corners, exceptions, clocks, constrained, sdc, goals: PASS
   levels      FAIL cfr_partition: no run of its own has judged this GDS

The levels check, and the partitions' share of power and IR drop, read
the partition's own sign-off run under the build folder. That run was
lost with the machine (r21 rebuilt the partition's layout, not its
sign-off), so the partitions counted 0 mW here and the IR figures above
are those of the top's own cells alone, not the loaded figures that the
design review asks for. r18 and r19 ran where the partition's run was in place,
and counted 464.0 mW with each partition at the 54.8 mW of its own run
(r19: IR VDD 1.07%, VSS 1.16%). The fix is the order that the Makefile already
has for ``make signoff``: the partition's run first. Its whole run was
started with ``--record`` (``signoff run signoff/cfr_partition.toml -j
10 --record``), and a second whole run of the top after it.

Partition sign-off again
========================

``signoff run signoff/cfr_partition.toml -j 10 --record`` on the same
partition layout (final.gds as r16 to r21), 05:31 to 06:23:

.. code-block:: text

   SIGNOFF PASS cfr_partition: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   setup +53.6 ps, hold +5.0 ps, power 54.8 mW, IR 0.384% (2.7 mV),
   DRC 0 markers beyond the 13 stock rules (58 of 286 windows)

The same figures as r17's run at 9215656.

Second whole run of the top
===========================

``signoff run signoff/cfr_top.toml -j 12 --record``, started at 05:44
beside the partition's run, so that the partition's run had ended before
the top's power, IR and levels checks read it.

It did not end. At 05:53:44, 9 minutes in, the kernel's out-of-memory
killer stopped its main process (python3, 9.4 GB resident; the request
came from an openroad session) while the partition's run had its own
openroad sessions and KLayout DRC jobs going on the same 47 GB machine;
the run printed up to gatesim and ended with status 137. Two whole
sign-offs of these sizes do not fit side by side here: the partition's
run goes first, alone, as ``make signoff`` orders it.

There was no time left in the session for a whole top run (about 100
minutes) after the partition's run, so only the checks that read the
partition's run were run again on the same database, with their own
output folder (``signoff run signoff/cfr_top.toml -j 14 --only
power,ir,levels``, no sign-off):

.. code-block:: text

   SIGNOFF PARTIAL cfr_top (not signed off): 3 passed (power, ir, levels)
   power   PASS, 464.2 mW, each cfr_partition with the 54.81 mW of its own run
   ir      PASS, VDD 1.07% (7.5 mV), VSS 1.16% (8.1 mV) against 2.0%
   levels  PASS

With the partition's own drop (VDD 0.357%, VSS 0.384%, r17 and this
run) the two levels sum to 1.43% and 1.54% against the 2.5% budget, as
in r19. So on this database every check of the top's sign-off has
passed, but in two runs: 28 checks in the first whole run and the three
that read the partition's run in this partial one. That is not one
whole run's SIGNOFF PASS, and the top is not signed off until one whole
run prints it.

What is left
============

* One whole run of the top's sign-off with the partition's run in
  place, alone on the machine (about 100 minutes).
* The route ECO stage takes 1 h 40 min on 12 threads, about 40 minutes
  of it in the two restarts of the detailed router after DRT-1231 on a
  scan or test pin of a kept flop; the 61 passes that leave the router's
  own 555 markers as they are took about 6 minutes. Neither was changed
  in this run.
* At 0.941 ns the base reads WNS -12.8 ps on up-converter inputs. A
  first ECO round of the revision on this base (``make eco-rev-cfr_top
  NUM_THREADS=4``, swaps and sizing only) left 1,022 of 1,079 endpoints
  under 2 ps before it was stopped ahead of its route to free the machine
  for sign-off; the revision needs another kind of change on those
  paths.

Own checks
==========

.. code-block:: text

   scan-cfr_top         PASS  20 of 20 chains shift, 69 clock gates pass all 5,096 shift
                              edges (on the placed netlist, 3_place; the route ECO's two
                              delay cells on scan hops are non-inverting buffers and are
                              not in that netlist)
   slvt-cfr_top         PASS  2.42% of the top's cell area SLVT, within 35%
   port-clocks-cfr_top  PASS  slow: 4,294 port registers, worst offset +28.9 ps in 30 ps
                              (mean arrival 637.0 ps); typical and fast PASS
   flat-timing          PASS  slow func   setup 0.0 ps, hold +16.5 ps
                              slow shift  setup +921.6 ps, hold +20.8 ps
                              fast func   setup +147.9 ps, hold +1.1 ps
                              fast shift  setup +950.1 ps, hold +3.8 ps
                              (against the mean of the top's own registers, as the top's
                              sign-off takes it; r20: slow func setup -2.0 ps, fast func
                              hold -1.2 ps)
