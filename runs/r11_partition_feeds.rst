======================================================
r11: partition with short clock feeds and port buffers
======================================================

``make route-cfr_partition NUM_THREADS=8`` on the flow of b75a27f, then
finish, GDS and a full ``signoff run`` (three jobs) on that routed
database in a folder of its own, with a copy of
``signoff/cfr_partition.toml`` whose ``[files]`` point there. Three things
changed against r09: the place stage adds a buffer at every port that
lacks one, the clock-tree stage places the SRAM clock buffers 10.8 um into
the core, and no driver of a port-register clock feed drives more than
60 um of wire (chains of up to four BUFx12, evenly spaced). Synthesis was
not rerun. The timing ECO was tried on this database and is described at
the end; the figures here are without it.

Stages
======

.. code-block:: text

   stage           WNS 0.980 / 0.941 ns   TNS 0.941   hold slow / fast   cells    util
   placement          +26.4 / +1.6           0            (ideal)          72,148   50.1%
   clock tree         +36.4 / -2.6         -6.3          +6.5 / +1.3       78,404   52.9%
   global route       +37.7 / -1.3         -1.3         +12.8 / +5.0       78,656   53.0%
   detailed route     +62.6 / +23.6           0          +7.5 / -3.6       78,656   53.0%

The place stage added 16 port buffers. The clock-tree stage inserted
3,824 and then 379 hold buffers, and fed four late groups of port
registers through three or four BUFx12:

.. code-block:: text

   2 registers on clknet_leaf_125_clk_regs from +36.2 to +3.3 ps: 4 buffers (driver) from clknet_1_0_0_clk_regs, 48.0 um a driver at most
   3 registers on clknet_leaf_124_clk_regs from +36.2 to -14.2 ps: 3 buffers (even) from clknet_1_0_0_clk_regs, 47.3 um a driver at most
   2 registers on clknet_leaf_116_clk_regs from +51.9 to -15.0 ps: 3 buffers (even) from clknet_1_1_0_clk_regs, 49.0 um a driver at most
   1 registers on clknet_leaf_115_clk_regs from +55.5 to -9.9 ps: 3 buffers (even) from clknet_1_1_0_clk_regs, 52.9 um a driver at most

Global route had no overflow (M2 44.9%, M3 45.9%, M4 12.8%, M5 19.1%,
M6 0.2%). Detailed route reached zero violations in 1 h 10 min on 8
threads (12,686, 1,008, 461, 9, 0), 25.0 GB at its peak, 351,506 um of
wire. The antenna check is clean, and at 0.941 ns no instance lies on a
failing path.

Sign-off
========

The full run took 74 minutes with three jobs beside the ECO runs.
Verdict ``SIGNOFF FAIL``, 24 checks passed (drc, lvs, equiv, rtl,
gatesim, mutants, power, routing and record among them), and the one
failure is the pending row for the clock slew, which this run no longer
needs.

.. code-block:: text

   OPEN  slack       hold/func/FF: -0.003555 ns, g_clip[2].u_clip/magnitude_i_67[13]$_DFF_P_/QN to
                     g_clip[2].u_clip/magnitude_q_66[13]$_DFF_P_/SI; 14 of 19285 endpoints miss, by 0.01712 ns in all
   OPEN  electrical  slew/func/SS: 6 pins over; worst u_crossbar/place4342/A 0.3265 ns (at most 0.32)
   OPEN  ir          drop/VSS: 0.52771 % (at most 0.5), 3.69 mV at clkbuf_3_5__f_g_clip[7].u_clip/stage_clk[70] (98.712, 43.74)
   FAIL  clocks      nothing fails under the pending row cfr_partition:clocks: remove the row

.. code-block:: text

                                  r09          r11
   hold at FF (ps)                -22.6        -3.6
   clock-pin slew (ps)            186.1        37.4
   ports without a buffer         2            0
   IR drop VDD / VSS (%)          0.559/0.568  about 0.36 / 0.528
   setup at SS, 0.980 ns (ps)     +55.4        +62.6
   power (mW)                                  54.8

The delay-line macro's read enable no longer fails hold, and the SRAM
clock buffers moved into the core no longer lead the drop. The worst VSS
drop now sits at a clip clock buffer at the east end of its row, 0.6 um
from the core edge. The slew misses are on crossbar nets that the routed
parasitics slowed by at most 6.5 ps. The VDD figure is our reading of
sign-off's voltage file (worst 2.50 mV at clkbuf_sram_2), since the check
reports only the failing net.

Timing ECO
==========

``make eco-cfr_partition NUM_THREADS=8`` on this routed database found
hold at fast -3.6 ps and added 196 BUFx2 (0.25% of the cells), none
resized, no clock cell touched. Its detailed route did not converge:

.. code-block:: text

   freed nets                           pass 0   pass 1   then
   194 (changed pins)                    1,013      863   DRT-1231 on sample_4[8]/D, net freed, route restarted
   490 (and the cells abutting each)     1,480   ~1,326   stopped at half of pass 1

In the first run 343 M1 spacing violations beside the new buffers did not
move between passes; the new cells stand where the neighbours' VIA12 had
been legal beside an empty site. Each pass takes about 25 minutes on 8
threads and 26 GB, about half of a full route. The stage stays out of the
chain (finish reads ``5_route``) until it converges.
