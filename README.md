# wasp-cfr

wasp-cfr is the crest-factor-reduction engine of a 64-antenna massive-MIMO
radio unit, built in ASAP7. It takes 64 streams of 16-bit I/Q samples from
the up-converter, cancels every peak above a programmed threshold with a
scaled 64-tap pulse, hard-clips what is left, and hands the streams to the
DPD block exactly 72 cycles later. The top level, `cfr_top`, holds eight
copies of one hardened partition, `cfr_partition`, each serving eight
antennas, with the peak arbiter and the configuration parser in a spine
between partitions 3 and 4. The clock is 1.02 GHz at netlist freeze and
1.0625 GHz after the timing ECO.

![routed cfr_partition, cells by unit, fillers grey](runs/images/cfr_partition_route.png)

![routed cfr_top (r28, d9dec55): each partition copy with its own cells by unit, the spine between copies 3 and 4, the north and south strips](runs/images/cfr_top_final.png)

Both pictures are drawn by `scripts/layout_image.py` from the final DEF.

`cfr_partition` is signed off at 1.02 GHz and at 1.0625 GHz under the
present constraints: `signoff` printed SIGNOFF PASS on its base and on
its 1.0625 GHz revision at 0d15228 (run r24, rebuilt from an empty build
folder; the layout of r17), with `scan_en` timed in shift. `cfr_top` is
signed off at 1.02 GHz: `signoff` printed SIGNOFF PASS on the database
of run r28 (d9dec55), with `scan_en` as a buffer tree and timed in
shift, and the partitions timed by their views. Its layout is r25's up
to the route ECO stage; a window ECO stage then chooses the delay cells,
and the flip-flop's flavour, on each register input that misses hold at
FF or setup at SS (records r26 and r28). The project's flat timing of
both levels passes in both modes at both corners on that database. The
top's 1.0625 GHz revision is **not built yet**, so the design is not
released. Both levels were built stage by stage by `make` from committed
files and signed off by hand; one `make signoff` from a clean checkout
takes several hours here and has not been run (records r23 to r28).
The state of each target is below, and every open item stands in
`signoff/pending` with its figure.

## Targets and results

Figures name the commit and the run that gave them. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Every
slack rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock at netlist freeze | 1.02 GHz (0.980 ns) | partition: SIGNOFF PASS, setup +53.6 ps at SS, scan_en in shift +3,203.5 ps, hold +5.0 ps at FF and +8.0 ps at TT, outputs at least +32.8 ps; top: SIGNOFF PASS, setup 0.0 ps at SS (the lockup latch of chain 3, which borrows 2.5 ps), hold +2.1 ps at FF and +12.0 ps at TT, shift setup +921.0 ps at SS; scan_en in shift +3,359.4 ps at SS (r25, the tree unchanged since); flat timing of both levels: setup 0.0 ps at SS (the same latches; the next path +0.5 ps), hold +2.2 ps at FF | 0d15228, r24; d9dec55, r28; 08c9195, r25 |
| Clock after ECO | 1.0625 GHz (0.941 ns), repaired in the base flow | partition revision: SIGNOFF PASS at 0.941 ns, setup +14.6 ps, hold +5.0 ps, 0 instances changed, power 56.5 mW, IR 0.40% (again in r24, with scan_en timed in shift); top: revision not built on the present base, which reads WNS −12.0 ps, TNS −6,382.7 ps at 0.941 ns (flow figure, r28); on the previous base (r22, −12.8 ps), round 1 left WNS −7.6 ps, TNS −68.6 ps, hold +0.2 ps at FF, 3.93% of instances changed (flow figures) | fecd387, r18; 0d15228, r24; d9dec55, r28; 87902bb, r23 |
| Top's own logic | 0.980 ns | synthesized, ideal clock: WNS +55.2 ps | 9d90efd, r04 |
| Sample latency | at most 72 cycles, equal on every antenna | 72 on all 64 antennas, in all 12 bench runs | 8c69e19, bench |
| Throughput | 64 samples per cycle | 64.00 (workload run) | 8c69e19, bench |
| Partition size | about 70,000 cells at GENERATORS = 2 (the plan's corrected size), ceiling 140,000 | 69,727 synthesized, 72,148 placed, 78,648 routed before fill | 9d90efd, r03; afdf3a3, r16 |
| Top's own size | about 14,000 cells, ceiling 28,000 | 13,005 synthesized with the configuration-lane stage (11,671 before it) | be98c01, synthesis; 9d90efd, r04 |
| SLVT share | at most 35% per level | partition 0% (r17 and r24, and its revision); top 5.96% of its own cell area, 8.50% of its cells (r28 final, `make slvt-cfr_top`; the window ECO put SLVT delay cells on the up-converter inputs) | 9215656, r17; d9dec55, r28 |
| Partition utilization | 52%, about 1 : 2.5 | outline fixed at RTL freeze: core 97.20 × 246.24 um (1 : 2.53), 50.1% placed, 53.0% routed before fill | b75a27f, r11 |
| Scan | full scan, eight chains per partition | 9,389 scan flops in eight chains of 1,173 or 1,174; top: 16 chains of 4 partition segments and 3 lockup latches (4,692 to 4,696 stages), and its own four of 1,380, 1,380, 1,380 and 1,381 flops; all 20 shift and all 69 clock gates pass every shift edge, with SE reached from scan_en through its tree on 5,598 of 5,598 pins, on the routed netlists of both levels (`make scan-cfr_top`; the partition's eight chains and 127 clock gates pass on its routed netlist too) | 9d90efd, r03; 2376bcb, r17; f3e1428, r28 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 16 of 20; partition 29 of 30, 20 of 20; the five top survivors only add clock edges that nothing reads (record r17, no proof, since sign-off's proof does not run at the top's size); partition survivor 26 shown unkillable (r13) | dbf9f2a, 4f4bf03, sign-off mutants |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | be98c01, sign-off coverage |
| Routing, DRC, LVS, IR drop | per the limits in `signoff/` | partition: SIGNOFF PASS with 0 router violations, 0 DRC markers beyond the stock classes, LVS, IR 0.384% against 0.5%, power 54.8 mW; top: SIGNOFF PASS with routing, LVS and DRC (0 markers beyond the stock classes on 583 of 2,914 windows), IR 1.16% worst against 2.0% (VDD 1.07%, VSS 1.16%), power 464.3 mW with each partition at the 54.8 mW of its own run | 9215656, r17; 0d15228, r24; d9dec55, r28 |
| Top floorplan | one row of eight, east four mirrored, channels at most 12 um | die 936.63 × 301.59 um (282,478 um², goal 282,479), channels 9.94 um, floorplan check met; r17 placed on the routed partition's LEF: +50.1 ps at 0.980 ns and +11.1 ps at 0.941 ns, 18,922 cells | 2376bcb, r17 |

The plan's first estimate of 28,000 cells a partition is corrected to about
70,000 at GENERATORS = 2, the smallest value the plan accepts (runs r01 and
r03). At that setting the array has 48 SRAMs and 16 concurrent pulses and
about 650,000 placed cells, against the requirements' 238,000 cells and 56
SRAMs at the planned three generators. Nothing is padded or cut. The
multipliers (a 16 × 12 and two 17 × 10 products in each of eight clips,
three in each generator) and one inverter behind every QN-only scan flop
account for most of the size, and run record r01 has the breakdown.

### What is open

* No `make signoff` from a clean checkout has run end to end. In r24 the
  partition's flow took 1 h 26 min, and in r25 the top's 3 h 28 min on
  12 threads; the sign-offs take about 3 h more, run one at a time. The
  PASS verdicts are on databases that `make` built from committed files
  in stages (records r21 to r28).
* Flat timing of the top at SS passes at 0.0 ps on two lockup latches
  that borrow, and at +0.5 ps on `in_data[622]`: the window stage's
  margins (2 ps of hold, 1.5 ps of setup in the flow) are not met on
  three up-converter inputs, all above zero (record r28).
* The partition's timing views give each output one arc, which can be
  longer than the shortest path inside: at FF the arcs of
  `u_partition_4`'s requests read up to 20 ps longer than flat timing
  (r25), so sign-off at the top cannot see a hold miss there. The
  window stage times hold on the views' arcs at an early derate of
  0.86, and flat timing checks the result (+2.2 ps at FF on r28).
* The route ECO stage's detailed router ends with markers of its own: 1,533
  in r25 (1,491 metal spacing and 42 shorts, against VDD or VSS in most;
  r22: 555), many of them between the supply rails and clock nets that
  carry the tree's non-default rule. Sign-off's routing check, which
  holds those nets to the LEF's spacing, reads 0 violations, and its
  DRC passes, on r28's layout, which keeps that stage's routing outside
  the window stage's changes. In r25 the stage stopped three times
  on DRT-1231 (a scan flop's SI pin with no access point) and routed
  again, its fourth and last attempt (r22: twice).
* The partition's hold repair asks 20 ps (its 5 ps margin and 15 ps on
  port paths) on estimated wires. Routed, its outputs keep at least
  32.8 ps at FF, but its inputs keep only 10.0 ps (``scan_in[5]`` into a
  chain head) and 16.7 ps (``in_data[112]``); sign-off and flat timing
  pass on them, and no repair was added (record r24).
* The partitions are clocked 0.1 to 45.9 ps after the mean of the top's
  own registers (r28 final: the west four 37.2 to 45.9 ps, the east four
  0.1 to 11.0 ps). It was not tuned.
* The arbiter spine group (bff00b3) is still out of the clock stage; it is
  the fix for the grant loop at 0.941 ns.
* The top's ECO revision at 1.0625 GHz is not signed off. On the
  previous base (r22's layout, WNS −12.8 ps at 0.941 ns in the flow, on
  up-converter input ladders sized at 0.980 ns), round 1, with a
  delay-cell exchange that picks for each endpoint one buffer of lower
  threshold or larger size (lower slow-to-fast delay ratio), left WNS
  −7.6 ps and TNS −68.6 ps, hold at FF +0.2 ps, with 1,126 instances
  changed (3.93% of the 4%) and 0 routing violations (record r23). No
  round has run on the present base (r28: −12.0 ps and TNS −6,382.7 ps
  at 0.941 ns in the flow).
* Top mutants 10, 92, 93, 94 and 96 survive. Each only adds clock edges to
  registers whose extra loads nothing reads. In 330 runs of sign-off's
  mutant bench, with every top output compared in every cycle against the
  unmutated design, none differed, so no check can catch them; sign-off's
  proof does not run at the top's size, so there is no proof (record r17).
* The top chains through four partitions are 4,692 to 4,696 stages long,
  above the plan's figure of about 4,000.

## ECO revision at 1.0625 GHz

The 1.0625 GHz revision of each level is built by ECO rounds on that
level's signed-off base routed database, which `make` rebuilds unchanged
(`make eco-rev-cfr_partition`, `make eco-rev-cfr_top`, scripts in
`flow/eco/`). A round may swap flavours, resize, buffer and move cells,
and keeps the clock tree, macros, pins and outline. The changed instances
are counted against the base by `scripts/eco_count.py`, at most 4% of the
cells and macros. Each revision has its own sign-off configuration,
`signoff/cfr_partition-eco.toml` and `signoff/cfr_top-eco.toml`, with the
same locked limits, a `[frozen]` table on the base database, both modes at
0.941 ns and a goal of `period_ns` at most 0.941.

The base flow already repairs setup at 0.941 ns, so the partition's
revision needed no change: both rounds left WNS at +14.6 ps and hold at
+5.0 ps, 0 instances changed (r17, `runs/r17_partition_eco.rst`), and
`signoff run signoff/cfr_partition-eco.toml` printed SIGNOFF PASS on it
(fecd387, r18, `runs/r18_partition_eco_signoff.rst`). The top's revision
reads the partition revision's views, LEF, netlist, SPEF and GDS. Its
first round ran on the previous base, signed off in r23 with scan_en
held in shift (`runs/r23_top_eco_round1.rst`); the partition's revision
printed SIGNOFF PASS again in the same session. No round has run to its
end on the present base (record r28).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sram/` holds our own simulation models of the two SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected outputs, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: a small library, and setup, floorplan, place, clock, global route, route and finish scripts per level |
| `scripts/` | Python and Tcl scripts of the flow, and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command,
which is the project's sign-off and is required. The ASAP7 platform is read
where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make check

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and `--only lock,design,bench` on the partition, the model's own tests, a
check that the committed cases are what the model writes, the four-state
reset check, the partition flow through placement with its scan shift check
and floorplan check, `signoff run --early` on the placed partition and on
the synthesized top, and the top's placement with its floorplan check.
Verification, the partition's flow and the top's flow run side by side in
three lanes. The top is placed on an abstract written from the partition's
floorplan (outline and pins are fixed there), so it need not wait for the
partition's placement. Each check's output goes to `build/ci_logs/`. It prints a line as
each check ends, the tail of the log of any that fails, and a total.

`signoff` judges everything that it measures. The project's own scripts
cover only what it does not:

| Script | What it checks |
|---|---|
| `scripts/reset_check.py` (`make reset-check`) | Icarus, four-state: no control output of `cfr_top` is unknown after reset, in mid-traffic and after a second reset; the same run compared with Verilator |
| `scripts/scan_shift.py` (`make scan-cfr_partition` on the placed partition, in CI; `make scan-cfr_partition-final` and `make scan-cfr_top` on the routed levels) | the netlist shifts a pattern through every chain with the listed lengths and inversions, and every clock gate passes the shift clock; at the top, each partition is a model of its chains at the lengths and parities that the partition's own run measured, and the lockup latches use the kit's model |
| `scripts/check_floorplan.tcl` (`make check-cfr_partition`) | utilization, aspect, macro columns and orientation, keep-outs, pin sides, routing layers, chains, taps |
| `scripts/check_floorplan_top.tcl` (`make check-cfr_top`) | one row of partitions, the east four mirrored, channels at most 12 um, pins on their sides and on track, straps, bumps, top chains and their balance (the top's own four within 4 flops), every fenced register inside its fence |
| `scripts/check_cases.py` | the committed cases equal what `model/gen_cases.py` writes |
| `scripts/slvt_share.py` (`make slvt-cfr_partition`, `make slvt-cfr_top`) | the SLVT share of each routed level's own standard cells, by count and area, at most 35% |
| `scripts/flat_timing.tcl` (`make flat-timing`) | the top with every partition copy on its routed netlist and SPEF, both corners, both modes, with every loaded net annotated, and port budgets against the mean clock arrival of the top's own registers, as the top's sign-off reads them |

Each was seen to fail on a bad input: a swapped or cut chain, a bypassed
or wrong-phase lockup latch, a partition chain model one stage long, a valid
register without its reset, a rotated macro, a partition moved 2 um off
its track, an edited case file, a chain list that gives one of the top's flops another size (SDFHx2 for SDFHx1), a DEF with its flops swapped to SLVT
(40% of the area), a partition SPEF cut to 4,999 nets for the flat
timing script, and the top's own chains in their old order (3,159, 2,113,
124 and 125 flops) for the chain balance, and, for the flat timing
script's port reference, `FLAT_REFERENCE=all` (the mean over every
register), on which it stops with the reference inside a partition (r18).

Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth-cfr_partition`, `make place-cfr_partition` | the partition's netlist and placed database under `build/cfr_partition/` |
| `make cts-cfr_partition`, `make route-cfr_partition` | the partition's clock tree and routed database |
| `make final-cfr_partition`, `make views-cfr_partition` | the partition's filled database, GDS, netlist, SPEF, and its LEF and one Liberty view a corner |
| `make signoff-cfr_partition` | the full `signoff` run of the routed partition, in `build/signoff/cfr_partition/` |
| `make handoff-cfr_partition` | GDS, LEF, Liberty, netlist, SPEF and SDC of the partition, in `build/handoff/` |
| `make eco-cfr_partition`, `make eco-cfr_top` | the timing ECO on each routed level (`5_2_eco.odb`, flavour swaps only), which finish reads; `make eco-route-cfr_top` adds buffers with an incremental route and is not in the flow |
| `make signoff` | every level from a clean checkout to GDS, with sign-off of both and the own checks (`make -k signoff` goes on past a failing level) |
| `make signoff-cfr_top`, `make handoff-cfr_top`, `make flat-timing`, `make port-clocks-cfr_top` | the top's full sign-off, its GDS, netlist, SPEF and SDC, flat timing, and the port-register window on the routed top |
| `make synth-cfr_top`, `make place-cfr_top` | the top's netlist and placed database, partitions as abstracts |
| `make cts-cfr_top`, `make route-cfr_top`, `make final-cfr_top` | the top's clock tree, routed database and GDS with the partition's layout under each copy; `PARTITION_LEF`, `PARTITION_VIEW_DIR` and `PARTITION_GDS` select other partition views |

`build/` holds every result and is rebuilt from committed files.
