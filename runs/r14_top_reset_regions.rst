=========================================================
r14: top with lane fences and a reset register per region
=========================================================

The top on the RTL of dc07efa, built from synthesis in a folder of its own
with the partition views of r13 (``make`` with ``BUILD`` set there and
``PARTITION_VIEW_DIR`` on the main build's views), 6 threads to the clock
tree and 8 from global route on. It follows r13's top run, which was
stopped at global route.

Configuration lane and reset
============================

In r12 the lane's stage registers sat beside their partitions and the
parser's beside its word register, so the whole ~800 um to
``u_partition_7`` fell into one cycle (−116.7 ps at 0.980 ns at global
route). The place stage now fences the parser's command and response
registers and the arbiter's budget a third of the way from the west fence
to the farthest ``ctl`` pin (x 280.9 to 292.4 um), and each lane stage
halfway from there to its partition's pins.

r13 placed these fences and moved the single ``top_reset_n`` register to
the middle of the spine. Its global route then missed by −86.1 ps at
0.980 ns on the reset alone, to the parser's registers in the west fence
and to ``in_valid[1..8]``: from any one point, the farthest sinks lie about
600 um away. So the last reset stage became four registers (dc07efa), one
each for the parser, the input and the output sample registers, and the
arbiter with the lane stages, each in a 4 um fence among its sinks. The
reset edge is unchanged, and the top bench, coverage, mutants and the
four-state reset check pass on the new RTL.

The timing-driven placer stopped on the scan-enable net (RSZ-2008, "wire
step options empty" on the port buffer that drives all 5,591 SE pins), so
that net is left alone until global placement ends and ``repair_design``
buffers it.

Stages
======

.. code-block:: text

   stage            WNS 0.980 / 0.941 ns   hold slow / fast   cells
   placement           +4.8 / -34.2          (ideal)          19,053
   clock tree           0.0 / -23.6          -10.6 / -28.5    25,390
   global route       -21.6 / -60.6          -24.9 / -41.2    24,402   (before repair)
   after repair       -28.4 / -67.4          +22.3 / -9.1     29,225   (TNS -2,930 ps at 0.980 ns)
   detailed route      -3.8 / -42.8           -3.2 / -23.4    29,225   (extracted; TNS -3.8 ps at 0.980 ns)

At global route the lane and the reset no longer appear among the failing
paths, nor do they after detailed routing. The worst path is inside the arbiter, ``request_mag[1][8]`` to
``second_valid``, with its launch clocked 122 ps after its capture and the
launching SDFHx1 driving ten loads at 286 ps of slew.

Clock tree
==========

The partitions' registers lie within −7 to +3 ps of the top's mean at slow
on global-route parasitics (+8 to +18 ps at fast), but 313 port registers
lie outside the 30 ps window, up to +42.8 ps: all are output words behind
the per-antenna clock gates in the south strip. At the clock-tree stage 391
of them were 39 to 53 ps late, and the feed search found no better tap for
36 groups. The routed port-feed search at global route is switched off
(each trial re-times the whole top, and in r13 it ran for over an hour),
so this run misses the port-register window.

Repair at global route
======================

Hold repair put an HB4xp67 and often an HB1xp67 on each up-converter
input, and the stage ended with 2,103 endpoints failing at 0.980 ns, all
but the arbiter path on those inputs (−14.6 ps at worst), and hold −9.1 ps
at FF on ``in_valid[58]``. These ports are budgeted against the register
nearest the mean clock arrival. On this tree the top's registers spread
from −39.7 to +58.5 ps around the mean at slow (r12: −27.9 to +9.9), and
the register chosen in the report sat 46 ps after the mean at slow and
42 ps before it at fast, so each input lost about 45 ps of its window at
both corners. A fresh look at the same global route found a register
within 2.5 ps of the mean at both corners, which sign-off would take, so
these figures are pessimistic. The spread itself comes from the gated
output groups and needs the tree stage's balancing to be redone.

Detailed route
==============

``make route-cfr_top NUM_THREADS=12`` took 42 minutes (violations 6,182,
557, 281, 14, 5, then 1 or 2 for many passes) and ended with 2 M3 metal
spacing violations, 13.5 GB at its peak, 417,696 um of wire. The antenna
check found none. On the extracted wires the only setup miss at 0.980 ns
is the arbiter path again, −3.8 ps, and at 0.941 ns 285 instances lie on
failing paths (−42.8 ps). Hold misses by 23.4 ps at FF on up-converter
inputs, whose budget is taken against a reference register 70 ps before
the input register's own clock at fast.

Finish and the port-register check
==================================

Finish stopped first with DPL-0050: the top's clock trunks are SLVT since
r12 and there were no SLVT fillers. With them (30ea86c) it placed
1,582,439 fillers, and the GDS was streamed with the partition's layout
under each copy. The final timing equals the routed stage's.

``scripts/port_clocks.tcl`` on the final database and SPEF, one corner a
session, fails at both corners:

.. code-block:: text

   corner slow, mean arrival 629.4 ps, 4,293 port registers, worst -41.2 ps, 307 outside 30 ps
   corner fast, mean arrival 424.3 ps, 4,293 port registers, worst -34.6 ps, 258 outside 30 ps

The worst are the output valids ``dpd_valid[61..63]`` and the gated output
words of antenna 63, at the east end of the south strip.

Flat timing
===========

``make flat-timing`` with the r13 partition's netlist and SPEF for every
copy, one sta session a corner and mode, 3 threads:

.. code-block:: text

   slow  func    setup -17.2 ps (TNS -1,378.2 ps, up-converter inputs)   hold +5.5 ps
   slow  shift   setup +913.8 ps                                         hold +6.5 ps
   fast  func    setup +126.4 ps                                         hold -11.7 ps (in_data[480] to in_valid[16])

Fast shift had not finished when this record was written. A
sign-off subset (slack, electrical, routing) was started on the final
database at the same time and had not finished either.
