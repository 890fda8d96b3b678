========================================================
r12: top clock tree from the spine, through global route
========================================================

The top on the RTL with the configuration-lane stage (be98c01), placed
with the r09 partition's abstract and timed on the r09 partition views,
through the global-route stage. The flow is that of f422501, with these
exceptions: the clock-tree stage ran before ``hold.tcl`` took a cell
argument (same behaviour with the default), the global-route stage ran
before it learned to skip an empty feed step, and the route stage's new
form has not run. Four threads, in a build folder of its own. Not routed.

Clock tree
==========

The r10 tree reached the partition clock pins through a BUFx12 trunk and
four levels from the west end, and the south strip's gated groups pulled
their feeds up to the tree's first levels, which loaded those nets. Now
the partition tree and the spine trunk are SLVT BUFx16f with a repeater
every 150 um, and the south strip has its own copy of the partition tree,
tapped from the trunk's last buffer. The register trunks are SLVT BUFx4,
whose delay scales from fast to slow by 1.62, close to the partitions'
insertion (1.55). LVT scales by 1.72.

.. code-block:: text

                                   r10 (routed)     r12 tree stage    r12 global route
   partition clk pins (slow/fast)  528 / 335 ps     341-344 / 255-258  387-409 / 298-318
   top mean arrival                854 / 535        673.3 / 456.8      729.4 / 504.4
   partitions from the top mean    -9..-6 / +4..+7  -4..-1 / +9..+12   -14..+8 / +4..+24
   worst port register             +31.8 (routed 99.7)  -31.3          -27.9 / -17.8, PASS

The port-register figures at global route come from
``scripts/port_clocks.tcl`` on the global-route database, routed again in
one session a corner (4,293 port registers).

Stages
======

.. code-block:: text

   stage                      WNS 0.980 / 0.941 ns   TNS 0.980 / 0.941    hold slow / fast   cells
   placement                     +24.6 / +5.1           0 / 0              (ideal)          19,544
   clock tree, repaired          +18.0 / +3.5           0 / 0             -1.7 / -19.3      26,377
   global route, before repair  -119.5 / -158.5     -1,828 / -4,439      -15.8 / -43.0     26,377
   global route, repaired       -116.7 / -155.7     -1,385 / -3,703      +20.5 / -12.6     29,369

Global route had no overflow (M2 8.9%, M3 8.9%, M4 9.8%, M5 4.4%, M6 3.9%,
M7 0.1%) and no electrical violation after its last repair_design.

Hold on the upc inputs
======================

Hold repair now gets HB4xp67_L alone, with every other buffer barred while
it runs. With every HB cell allowed it chose HB4xp67_R (131 ps at slow) and
broke setup by 26 ps on these paths, and with the LVT HB cells only it
used 10,178 BUFx2_R and still failed. The global-route stage tops the
paths up with HB1xp67_L. North (upc) columns are clocked 12 ps ahead of
the partitions and south columns 12 ps after them. On a fresh global route
of the final database at 0.941 ns, 1,669 upc input registers still miss
hold by up to 17.3 ps at fast (r10 sign-off: 1,137 at slow, -104.5 ps;
1,962 at fast, -73.9 ps). At fast the north columns come out only about
5 ps ahead of the top mean, so most of the lead is lost there.

Setup
=====

The misses at global route are the configuration lane: placement puts the
new ``g_ctl_stage[6]`` and ``[7]`` registers beside their partitions, so the
leg from the parser is still about 450 um in one cycle (worst -129.4 ps at
0.941 ns, 53 endpoints). Also missing are ``partition_rvalid`` to
``rsp_data``, ``word[9]`` to the arbiter's budget, the reset to
``dpd_valid[62]`` and ``[63]``, and 38 upc input registers after the hold
top-up (-39.9 ps). The stage still has no setup repair.

Also
====

* The lockup latches stand within 19.0 um of the receiving ``scan_in`` pin,
  and every port has a buffer; ``scripts/check_floorplan_top.tcl`` tests
  both (on r10's placement it fails both: a latch 130.4 um away, 14 ports
  without a buffer).
* The tree stage's hold repair put HB4 cells on ``scan_en`` branches, one
  driving 50 SE pins at 1.06 ns; the global-route stage's repair_design
  cleared them.
* Not run: detailed route, extraction, sign-off, flat timing.
