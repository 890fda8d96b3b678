====
Runs
====

One row per run that reached a stage worth keeping. Timing is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, on the
placed database with estimated wire parasitics and ideal clocks, unless the
row says otherwise. Hold at placement has no clock tree and is only a
sanity figure. Overflow is global route's, and DRC is the
detailed router's own count. SRAM timing rests on the kit's typical-only views, so every
slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage
     - WNS 0.980 / 0.941 ns (ps)
     - TNS 0.980 ns (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - r01
     - partition, 4944c7e, G = 3
     - synthesis
     - not timed placed
     -
     -
     -
     -
     - 87,836 cells, 22,450 um²
     - ``r01_first_synthesis.rst``
   * - r02
     - partition, working tree of the area pass, G = 3
     - placement
     - −303 / −342
     - −45,801
     - −8.4
     -
     -
     - 89,470 placed cells, 57.6%
     - ``r02_first_placement.rst``
   * - r03
     - partition, 9d90efd (RTL c822180), G = 2
     - placement
     - +41.3 / +2.3
     - 0
     - +0.1
     -
     -
     - 72,053 placed cells, 53.0%
     - ``r03_partition_placed.rst``
   * - r04
     - top, 9d90efd
     - synthesis, partitions as black boxes
     - +55.2 (0.980 ns, unplaced)
     - 0
     -
     -
     -
     - 11,671 cells, 3,835 um²
     - this table
   * - r05
     - top, working tree after 3fb2217
     - placement, partitions as abstracts
     - +48.6 / +9.6 (own paths)
     - 0
     - −2.2
     -
     -
     - 17,505 placed cells (7,317 of them taps)
     - ``r05_top_placed.rst``
   * - r06
     - partition, c8255b5
     - clock tree, global route (repaired)
     - +39.1 / +0.1 (propagated clock)
     - 0
     - +5.0 fast, +12.9 slow
     - 0
     -
     - 78,127 cells, 56.1%
     - ``r06_partition_cts_grt.rst``
   * - r07
     - partition, clean clone of c8255b5
     - placement, pins drawn along their layers
     - +46.0 / +7.0
     - 0
     - −0.9
     -
     -
     - 71,987 placed cells, 53.0%
     - this table; CI run of ``make check``, 11 of 11 passed
   * - r08
     - partition, 5da3993 (finish of the commit adding r08)
     - detailed route, extracted parasitics
     - +58.1 / +19.1 (propagated clock)
     - 0
     - −5.4 fast, −0.5 slow (three paths)
     - 0
     - 0, antennas 0
     - 78,152 cells before fill, 10,932 um², 56.1%
     - ``r08_partition_route.rst``
   * - r09
     - partition, ebf22d2
     - detailed route, extracted parasitics; full sign-off
     - +55.4 / +16.4 (propagated clock)
     - 0
     - −22.6 fast (13 endpoints), +4.2 slow
     - 0
     - 0, antennas 0
     - 78,448 cells before fill, 10,943 um², 53.0% of the fixed core
     - ``r09_partition_outline.rst``
   * - r10
     - top, 4202068, r08 partition views
     - detailed route, finish and GDS, extracted parasitics
     - −93.2 / −132.2 (propagated clock, estimate)
     - −8,103
     - −68.2 slow, −74.0 fast
     - 0
     - 0, antennas 0
     - 23,923 cells, 3,682 um² of the top's own cells
     - ``r10_top_route.rst``
   * - r11
     - partition, b75a27f
     - detailed route, extracted parasitics; full sign-off
     - +62.6 / +23.6 (propagated clock)
     - 0
     - −3.6 fast (14 endpoints), +7.5 slow
     - 0
     - 0, antennas 0
     - 78,656 cells before fill, 10,959 um², 53.0% of the fixed core
     - ``r11_partition_feeds.rst``
   * - r12
     - top, f422501 (see record), new RTL, r09 partition views
     - global route and repair
     - −116.7 / −155.7 (propagated clock, estimate)
     - −1,385
     - +20.5 slow, −12.6 fast
     - 0
     - not routed
     - 29,369 cells
     - ``r12_top_clock_hold.rst``
   * - r13
     - partition, dc3fa3d, r11 routed database
     - timing ECO (flavour swaps), finish, full sign-off
     - +54.0 / +15.0 (routed, extracted)
     - 0
     - +12.3 slow, +4.1 fast
     - 0
     - 0, no new routing
     - 78,656 cells, 151 swapped
     - ``r13_partition_eco.rst``
   * - r14
     - top, dc07efa, r13 partition views
     - detailed route
     - −3.8 / −42.8 (routed, extracted)
     - −3.8
     - −3.2 slow, −23.4 fast
     - 0
     - 2 (M3 spacing), antennas 0
     - 29,225 cells
     - ``r14_top_reset_regions.rst``
   * - r15
     - partition, afdf3a3 (east M5 strap pair), r13 netlist
     - timing ECO, finish, views; no sign-off (build lost)
     - +53.6 / +14.6 (routed, extracted)
     - 0
     - +14.3 slow, +5.0 fast
     - 0
     - 0, antennas 0
     - 78,648 cells, 147 swapped
     - ``r15_partition_east_strap.rst``
   * - r15
     - top, ddd95df (timing ECO), r14 routed database
     - full sign-off of r14; timing ECO and finish
     - 0.0 / −13.6 (ECO, extracted)
     - 0 (−3,158 at 0.941 ns)
     - +19.6 slow, +9.0 typical, −7.8 fast
     - 0
     - r14 drc: 58,965 V6 and 430,114 stock-class markers
     - 29,225 cells, 2,655 swapped
     - ``r15_top_signoff_eco.rst``
   * - r16
     - partition, afdf3a3, clean build folder
     - full sign-off
     - +53.6 / +14.6 (routed, extracted)
     - 0
     - +14.3 slow, +5.0 fast
     - 0
     - 0, antennas 0
     - 78,648 cells, 147 swapped
     - ``r16_clean_rebuild.rst``
   * - r16
     - top, dbf9f2a and eee4843, preliminary abstract
     - placement
     - +30.0 / +4.7
     - 0
     - +18.7 (ideal)
     - not routed
     - not routed
     - 19,109 cells
     - ``r16_clean_rebuild.rst``
   * - r17
     - partition, a00c7af, clean build folder
     - SIGNOFF PASS
     - +53.6 / +14.6 (routed, extracted)
     - 0
     - +8.6 slow, +5.0 fast
     - 0
     - 0, antennas 0
     - 78,648 cells, 147 swapped
     - ``r17_rebuild_top_route.rst``
   * - r17
     - top, 2376bcb, routed partition's LEF
     - placement
     - +50.1 / +11.1
     - 0
     - +19.0 (ideal)
     - not routed
     - not routed
     - 18,922 cells
     - ``r17_rebuild_top_route.rst``
   * - r17
     - top, 2376bcb, routed partition's views
     - global route, after repair
     - −32.0 / −71.0 (estimated wires)
     - −32.0
     - +9.0 slow, −10.7 typical, −25.6 fast
     - 0
     - not routed
     - 24,753 cells after the tree, 2,836 hold buffers
     - ``r17_rebuild_top_route.rst``
   * - r17
     - top, 2376bcb, routed partition's views
     - detailed route
     - −3.6 / −42.6 (routed, extracted)
     - −3.6
     - −13.9 slow, −19.9 typical, −30.1 fast
     - 0
     - 0, antennas 0
     - 412,367 um of wire, 10 slew misses at SS
     - ``r17_rebuild_top_route.rst``
   * - r18
     - partition revision, fecd387
     - SIGNOFF PASS at 0.941 ns
     - +14.6 at 0.941 ns (sign-off)
     - 0
     - +5.0 (worst corner)
     - 0
     - 0 beyond the stock classes
     - 0 instances changed
     - ``r18_partition_eco_signoff.rst``
   * - r18
     - top, 4dcf8c1, r17's layout
     - swap ECO, finish, sign-off
     - setup passes (sign-off); 0.0 / −12.3 (flow)
     - 0
     - +11.5 slow, −6.2 typical, −17.0 fast (sign-off)
     - 0
     - 60,197 V6.S.1-2-3 markers (sign-off)
     - 27,960 cells, 2,770 swapped
     - ``r18_top_signoff.rst``
   * - r19
     - top, 340aee1, from the floorplan
     - swap ECO, finish, sign-off by groups
     - setup passes (sign-off); 0.0 / −13.6 (flow)
     - 0
     - +16.9 slow, +1.7 typical, −15.1 fast (sign-off: passes at SS and TT, −15.1 at FF)
     - 0
     - router: 1 short; DRC not finished
     - 28,658 cells, 1,404 swapped; IR 1.07% / 1.16%
     - ``r19_top_rebuild.rst``
   * - r20
     - top, 8212d13 and 0b65f39, on r19's route
     - swap ECO with clock-for-hold at 0.980 ns, route ECO (resized and new delay cells), finish, sign-off by groups
     - setup passes (sign-off); −1.4 / −15.1 (flow)
     - −1.4 (flow)
     - +16.9 slow, +11.5 typical, −5.0 fast (sign-off: passes at SS and TT, −3.4 at FF, 35 endpoints)
     - 0
     - router: 585 markers of its own against the rails; sign-off routing: 1 short; DRC not run
     - 28,661 cells, 1,451 swapped, 798 resized, 3 added
     - ``r20_top_hold_eco.rst``
   * - r21
     - both levels, 2fa1ca7 and 8dc8fc5, from an empty build folder
     - partition to views and ECO revision; top to detailed route; clock nets routed alone (probe)
     - partition +53.6 / +14.6; top at global route after repair −33.6 / −47.3 (as r16 to r19)
     - top −2,377.5 (global route, estimates)
     - top +24.1 slow, +16.5 typical, +1.4 fast (global route); clock groups misjudged by −21 to +36 ps at FF against their routed wires
     - 0
     - top route: 0 (r19: 1 M6 short); probe: 5 router markers on the clock nets alone
     - partition 78,648 cells; top 28,658 cells
     - ``r21_rebuild_clock_estimates.rst``
   * - r22
     - top, 5a7ef39, on r21's route; partition sign-off again
     - swap ECO, route ECO with the clock step, finish; whole sign-off (fails levels only), partition sign-off (PASS), partial top run (power, ir, levels pass); a second whole run stopped out of memory
     - setup 0.0 at SS (sign-off); 0.0 / −12.8 (flow)
     - 0
     - +16.9 slow, +9.6 typical, +1.1 fast (sign-off, passes at every corner)
     - 0
     - router: 555 markers of its own; sign-off routing 0, DRC 0 beyond the stock classes
     - 28,661 cells, 1,451 swapped, 808 resized, 3 added
     - ``r22_top_signoff.rst``
   * - r23
     - top, bca8057, on r22's database
     - whole sign-off with --record, run alone, the partition's run in place
     - 0.0 (sign-off) / −12.8 (flow, r22)
     - 0
     - +16.9 slow, +9.6 typical, +1.1 fast (sign-off)
     - 0
     - sign-off routing 0, DRC 0 beyond the stock classes; SIGNOFF PASS
     - 28,661 cells (as r22)
     - ``r23_top_signoff.rst``
   * - r23
     - top ECO revision, round 1, 87902bb, on r23's base
     - delay-cell exchange, swaps, gap legalization, incremental route at 0.941 ns
     - − / −7.6 (flow; base −12.8)
     - −68.6 at 0.941 ns (base −5,606.9)
     - +16.9 slow, +12.7 typical, +0.2 fast (flow)
     - 0
     - router: 0 violations, 0 antenna
     - 1,126 changed (3.93%): 477 resized, 649 swapped, 244 moved
     - ``r23_top_eco_round1.rst``

   * - r24
     - partition, 0d15228, from an empty build folder; ECO revision again
     - to views (port hold margin fixed, scan_en free in shift); whole sign-off
     - +53.6 / +14.6 (sign-off at SS; revision 0 changes)
     - 0
     - +8.8 slow, +8.0 typical, +5.0 fast; outputs +80.2 / +51.0 / +32.8 (sign-off)
     - 0
     - router 0; sign-off routing 0, DRC 0 beyond the stock classes; SIGNOFF PASS
     - 78,648 cells (as r17, layout unchanged)
     - ``r24_port_hold_scan_en.rst``
   * - r24
     - top, 28b85da, from an empty build folder on r24's partition
     - to final (r22's layout again); slack-only sign-off and flat timing with scan_en timed in shift
     - 0.0 / −12.8 (flow); shift −1,324.6 at SS (sign-off, scan_en)
     - −320,800 in shift at SS, 499 endpoints (sign-off)
     - +16.9 slow, +9.6 typical, +1.1 fast (sign-off); scan_en +9.7 at FF
     - 0
     - router: 555 markers of its own, as r22; whole sign-off not run
     - 28,661 cells (as r22)
     - ``r24_port_hold_scan_en.rst``
   * - r25
     - top, 07d2580, on r24's partition (stopped)
     - scan_en tree, timed in the flow from global placement on; stopped at global route
     - placement +24.9 / +3.5; clock tree −34.3 / −55.8; global route −37.1 / −58.5
     - −1,858.3 at global route
     - −3.2 slow, −13.9 typical, −24.6 fast (global route)
     - 0
     - not routed
     - 2,835 hold buffers at the clock tree (37 on the previous flow)
     - ``r25_top_scan_enable_tree.rst``
   * - r25
     - top, 08c9195 (finish stage of 8e13877), on r24's partition
     - to final; scan_en tree after global placement; sign-off's slack, routing, electrical, clocks and LVS checks; flat timing
     - −3.3 at SS (sign-off; flow −3.6 / −17.2); shift passes, scan_en +3,359.4 at SS
     - −5.6 at SS, 3 endpoints (sign-off)
     - +14.6 slow, +11.5 typical (flow); −7.2 fast, 169 endpoints (sign-off); flat −16.7 fast
     - 0
     - router: 1,533 markers of its own after 4 route attempts; sign-off routing 0, LVS pass; DRC not run
     - 30,161 cells; SLVT 4.28% of cell area
     - ``r25_top_scan_enable_tree.rst``
   * - r26
     - top, 7f734ec, on r25's route-ECO database
     - window ECO stage, single changes, one round (superseded)
     - −3.7 / not read (flow, at SS)
     -
     - +14.7 slow, +12.0 typical, −1.3 fast (flow)
     - 0
     - router 0 after 1 attempt
     - 979 cells changed, 4 new
     - ``r26_top_window_eco.rst``
   * - r26
     - top, 9630295, on r25's route-ECO database
     - window ECO stage (two rounds), finish; sign-off; flat timing
     - 0.0 / −12.8 (flow); sign-off 0.0 at SS, slack passes
     - 0.0 at 0.980, −6,401.5 at 0.941 (flow)
     - +14.7 slow, +12.0 typical, +0.7 fast (flow); +2.1 (sign-off); flat +2.2 fast, setup −0.3 slow
     - 0
     - router 0 after 1 attempt; sign-off: routing (Min_Area 32,077), DRC (21,870 markers) and LVS (3 wires) fail, the router's patches dropped by extraction; IR 1.16%
     - 30,165 cells; SLVT 8.49% of cells, 5.93% of cell area
     - ``r26_top_window_eco.rst``
   * - r27
     - top, c2dce65, on r25's route-ECO database
     - window ECO stage with its routed database written before extraction, finish; sign-off's routing, DRC, LVS and slack checks
     - 0.0 / −12.8 (flow); sign-off slack passes
     - 0.0 at 0.980, −6,401.5 at 0.941 (flow)
     - +14.7 slow, +12.0 typical, +0.7 fast (flow); flat +2.2 fast, setup −0.3 slow
     - 0
     - router 0 after 1 attempt; sign-off routing 0, LVS pass, DRC passes (0 markers beyond the stock classes on 583 of 2,914 windows)
     - 30,165 cells; SLVT 8.49% of cells, 5.93% of cell area
     - ``r26_top_window_eco.rst``
   * - r28
     - top, d9dec55, on r25's route-ECO database
     - window ECO stage with the input's flip-flop among round 2's candidates, finish; whole sign-off; flat timing; views
     - 0.0 / −12.0 (flow); sign-off 0.0 at SS, slack passes
     - 0.0 at 0.980, −6,382.7 at 0.941 (flow)
     - +14.7 slow, +12.0 typical, +0.9 fast (flow); +2.1 (sign-off); flat +2.2 fast, setup 0.0 slow (a borrowing lockup latch)
     - 0
     - router 0 after 1 attempt; SIGNOFF PASS (routing, DRC on 583 of 2,914 windows, LVS); IR 1.16%
     - 30,165 cells; SLVT 8.50% of cells, 5.96% of cell area
     - ``r28_top_signoff.rst``
