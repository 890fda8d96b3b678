==========================================================
r15: the top's first full sign-off, and its flavour-swap ECO
==========================================================

Two things on the top of the frozen RTL (dc07efa): the full ``signoff``
run on r14's routed database as it stood, and a timing ECO stage on that
routed database (``flow/cfr_top/eco.tcl``, ``make eco-cfr_top``), which
finish now reads. Both rest on the r13 partition views, LEF and GDS; every
slack is an estimate on the kit's typical-only SRAM views.

Full sign-off of r14
====================

``signoff run`` with every check, both modes, 5 cores, on r14's final
database and GDS (a copy of ``signoff/cfr_top.toml`` with ``[files]`` on
r14's build folder): 2 h 24 min, of which DRC ran for about 2 h, on
583 of the die's 2,914 windows. **SIGNOFF FAIL**, 21 passed (lock, size,
structure, design, bench, coverage, gatesim, grid, crossings, placement,
mutants, lvs, power, parasitics, corners, exceptions, clocks, constrained,
sdc, routing, goals), not applicable: frozen, antenna, rebuilt, faults.
Failed:

.. code-block:: text

   equiv        48 of 2,592 macro inputs differ from the synthesized netlist:
                the partitions' scan_in pins, which layout feeds from the 48
                DLLx1 lockup latches; those latches have no partner in the
                synthesized netlist ([[inserted]] can name only top ports)
   rtl          the same 48, and the 8 partitions' rst_n (synthesis merges the
                eight partition reset registers into top_end_reset_n, equal D),
                and 8 arbiter registers: the netlist names the unpacked array
                release_count[8][2] as release_count[bit][partition], so the
                names pair bit 0 of partition 1 with bit 1 of partition 0
                (16 registers, 25 RTL bits without a partner), and count and
                released follow from them
   macros       the top was laid out with the preliminary partition abstract
                (from the placed partition); the routed partition's LEF starts
                its obstructions at x 0.661 um, not 2.16 um (10 differences,
                one a layer)
   ir           VDD 3.75%, VSS 4.12% against 2% (26.3 / 28.8 mV at the middle
                of u_partition_0 and u_partition_1), one source point a bump,
                108 VDD and 114 VSS bumps at a 50 um pitch per net
   drc          V6.S.1-2-3, 58,965 markers: the partition grid's M6-M7 via
                arrays (add_pdn_connect -cut_pitch 0.078) break the 45 nm V6
                spacing; 430,114 markers in 19 rules that stock blocks break too
   slack        setup -3.8 ps at SS (arbiter request_mag[1][8] to
                second_valid), hold -2.4 ps SS, -17.1 ps TT (490 endpoints),
                -25.1 ps FF (1,372 endpoints), all on up-converter inputs
   electrical   slew at SS 50 pins over 320 ps (worst 397 ps, wire6900/A, and
                u_partition_3/ctl_addr[9] at 394 ps), 2 at TT and FF
   levels       the partition's last sign-off report is older than the top's
                RTL files, which its design.json lists too
   record       runs/signoff.csv has no row for cfr_top yet

Figures: 29,225 placed cells, power 464.1 mW (438.6 mW of it the eight
partitions at their own run's 54.8 mW), wire 417,696 um, clock arrival at
SS 629.4 ps, port skew 41.2 ps (clocks passes: its window at ASAP7, 5% of the period,
is wider than the 30 ps that the plan asks of the tree).

Flavour-swap ECO (r15)
======================

The stage takes r14's routed database and its extraction, times slow,
typical and fast (sign-off times TT too, and r14 missed hold there), and
swaps cell flavours only, so no wire changes:

1. clock: each port register more than 25 ps before the mean gets a
   slower flavour on a clock buffer above it, where every port register
   under that buffer is early at every corner (the gated output groups at
   the east end of the south strip);
2. clock for hold: a faster flavour on a clock buffer above an up-converter
   input register whose hold fails, kept where the registers under it stay
   inside the window, their setup keeps zero at 0.941 ns and no hold check
   that they launch falls below 5 ps;
3. hold: a slower flavour on cells of failing hold paths, first with setup
   held at 0.941 ns, then, for what is left under 3 ps, at 0.980 ns;
4. setup: a faster flavour on cells of paths failing at 0.941 ns, where no
   hold check through the cell falls below 5 ps;
5. slew: a faster flavour on the driver of each net over the limit.

.. code-block:: text

   swaps: 2,655 of 29,225 cells (9.1%): 76 clock, 181 clock for hold,
          1,809 + 668 hold, 232 setup, 22 slew
          (1,347 HB1xp67 L->R, 906 HB4xp67 L->R, 176 BUFx12 L->SL clock
          buffers, 73 BUFx12 L->R clock buffers, ...)

   corner   WNS 0.941 ns before / after   hold before / after   slew misses
   slow       -42.8 / -13.6                +0.1 / +19.6            50 / 21
   typical    +72.5 / +65.0               -11.6 /  +9.0            50 / 21
   fast      +135.7 / +135.5              -21.7 /  -7.8            50 / 21

   at 0.980 ns: WNS 0.0 ps (latch borrowing on the lockup latches), TNS 0
   at 0.941 ns: WNS -13.6 ps, TNS -3,158 ps, 1,645 instances on failing paths
   port registers: worst -29.0 ps, 0 of 4,293 outside 30 ps (r14: 307)
   SLVT share 1.76%

A first version held the hold swaps' setup only at 0.980 ns and took 3,415
swaps, which left 3,374 instances failing at 0.941 ns; held at 0.941 ns
alone, hold at FF stayed at -10.1 ps and TT was not timed. The second hold
pass at 0.980 ns (668 swaps) is what moves 0.941 ns from 0 to -13.6 ps.
What is left at FF is on up-converter valid inputs whose paths are all
RVT already and whose setup at SS leaves no room for a slower cell.

Slew and hold ECO with buffers (not in the flow)
================================================

``flow/cfr_top/eco_route.tcl`` (``make eco-route-cfr_top``) puts one
BUFx4 halfway along each net still over the slew limit (20 nets: arbiter
requests, partition read data, lane stages, three scan hops), and the
kit's hold buffers where hold still fails, then routes the new nets
incrementally. Hold repair added one buffer only (431 endpoints under
2 ps; no room for setup at SS). The incremental detailed route ran its
first pass over the whole top (1,329 violations, then 512 after 21 min)
and stopped in the next with DRT-1231 (no access point at
``u_sample_regs/g_output[5].word[28]$_DFF_P_/SI``, a pin on a net that
the stage did not touch). So finish reads the swapped database, and the
stage stays out of the flow until the DRT-1231 nets are unrouted too.

Finish of r15
=============

Finish reads the swapped database (``make final-cfr_top``), fills every
row (1.58 million fill cells) and streams the GDS with the r13 partition's
layout under each copy (270 MB).

.. code-block:: text

   port registers (scripts/port_clocks.tcl, 30 ps window)
     slow   worst -26.2 ps, 0 of 4,293 outside           PASS
     fast   worst -29.0 ps, 0 of 4,293 outside           PASS

   flat timing (make flat-timing, r13 partition netlist and SPEF)
     slow func    setup -25.4 ps (TNS -12,270 ps)   hold +12.3 ps
     slow shift   setup +913.8 ps                   hold +19.0 ps
     fast func    setup +128.9 ps                   hold  +2.1 ps
     fast shift   setup +946.1 ps                   hold  +4.3 ps

Flat setup at slow fails on the up-converter inputs. The flat script holds
each input to its budget against the mean clock arrival of all the
registers that the port feeds, and there the partitions' input registers
arrive 14 to 33 ps after the top's own mean, so the figure mixes the two
trees. Hold passes in every mode at both corners, where r14 read -11.7 ps
at fast.

A sign-off run of part of the checks on the finished r15 top (same
configuration copy as above):

.. code-block:: text

   PASS  lock, structure, gatesim, placement, grid, lvs, routing,
         power (464.5 mW)
   FAIL  equiv    the same 48 partition scan_in pins as r14
   FAIL  macros   the same preliminary abstract as r14
   FAIL  ir       VDD 3.75%, VSS 4.12%, the grid and bumps are unchanged

The timing checks (corners, parasitics, slack, clocks, electrical) were
started beside the partition's detailed route and killed by the kernel's
OOM killer, and their second run was lost with the build folder when the
machine was replaced. So the sign-off slack of the swapped top was not
read. The ECO's own timing above is from OpenROAD on the route stage's
parasitics, not from sign-off.

What followed
=============

The failures of equiv and rtl and the IR and V6 findings went into the
next top build (r16): the lockup latches and the partition reset
registers are now in the RTL, the release registers are one packed
vector, the bumps are given as points under their pads at a 40 um pitch,
and the partition grid's M6 to M7 vias have a cut pitch of 0.34 by
0.08 um.
