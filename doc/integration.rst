=================
Integration notes
=================

``cfr_top`` is one hardened block on the chip's ``clk`` domain. It sits
between the up-converter, whose 64 sample lanes enter on its north edge,
and the DPD block, whose lanes leave on its south edge. The configuration
and response lanes and the scan ports are on the west edge. This note says
what the chip must give the block and what it gets back. Port lists,
packets and registers are in the interface specification.

Clock and reset
===============

``clk`` enters on the south edge at the spine. The block is timed at
0.980 ns (1.02 GHz) for the first radio build and at 0.941 ns
(1.0625 GHz) after the timing ECO, at SS, 0.63 V and 100 C, with 30 ps of
setup and 8 ps of hold uncertainty. Scan shift runs at 10 ns.

``rst_n`` is asynchronous and active low. The block synchronizes it, and
every register takes its reset value five clock edges after ``rst_n`` is
first sampled low, so the clock must run during reset. Hold ``rst_n`` low
for at least one clock edge. After reset the engine is in bypass, and the
first configuration word is accepted in the second cycle after reset.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (``func``)
     - Why
   * - ``upc_valid``, ``upc_data``
     - input delay 65% of the period
     - the up-converter is far across the die
   * - ``dpd_valid``, ``dpd_data``
     - output delay 65%
     - the DPD block is far across the die
   * - ``cfg_valid``, ``cfg_data``, ``cfg_ready``
     - 45% in and out
     - configuration lane
   * - ``rsp_valid``, ``rsp_data``, ``rsp_ready``
     - 40% in and out
     - response lane
   * - ``scan_in``, ``scan_out``
     - 50% in and out, in both modes
     - chain ends
   * - ``scan_en``
     - held at 0 in ``func``; in ``shift``, input delay 50% of the 10 ns
       period, hold from 0
     - changes only between shift and capture, and reaches every scan flop
       and clock gate of both levels

At the top, ``scan_en`` drives a buffer tree in the north and south
strips; in run r25 it reached every load with 3,359.4 ps of setup to
spare at SS in shift, and hold +253.0 ps at SS and +139.3 ps at FF.

Budgets count from the mean clock arrival of the block's own registers
(the partitions' aside). On the routed top of run r28, sign-off's port
skew puts the furthest of the 4,294 port registers of ``func`` 25.5 ps
from that mean at SS (23.4 ps at TT, 24.0 ps at FF; ``make
port-clocks-cfr_top`` reads the same), and in ``shift``, where it counts
5,521 registers on port paths with those of the scan ports, 58.4 ps at
SS. Every port path is timed from its own register's clock, so the
budgets hold whatever that spread. The partitions' flops are clocked
0.1 to 45.9 ps after the mean of the top's own registers (r28: the west
four 37.2 to 45.9 ps, the east four 0.1 to 11.0 ps). Each input is
driven by the equivalent of a BUFx4 and each output sees 5 fF. Every
sample and lane port is captured or driven by a register next to its
pin, except the two handshakes: ``cfg_ready`` is registered but depends
on ``cfg_valid`` of the same cycle through its next-state logic, and
``rsp_ready`` gates the response register.

Samples have no back-pressure and each antenna takes at most one sample a
cycle. Every sample leaves exactly 72 cycles after it entered, whatever the
gaps in its stream.

Power and floorplan
===================

The block has VDD and VSS only, with no power domains. The top level
carries M8 and M9 meshes that are fed from the chip's bump array, and it
routes signals up to M7. The 2.5% static IR-drop budget is split as 2.0%
in the top level and 0.5% inside each partition. The SRAM power that
sign-off uses is 1.5 mW per kernel memory and 2.5 mW per delay-line macro.

The chip must give the block its supplies through a bump array with these
properties, since the block's IR-drop figures hold only for it:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Bump pitch
     - VDD and VSS each on a 40 um square grid, the two grids offset by
       half a pitch in both directions
   * - Position
     - each bump centred on an M9 strap of its own net, the straps at a
       40 um pitch from x = 32.16 um (VDD) and x = 12.16 um (VSS), the
       first VDD bumps at y = 10 um and the first VSS bumps at y = 30 um
   * - Contact
     - a pad at least 16 um long along the strap
   * - Count over the block
     - 184 VDD and 168 VSS bumps

Sign-off models each bump as five source points spread along 16 um of
its strap. On this array the top reads 1.07% on VDD and 1.16% on VSS
(run r19), within its 2.0% share, and the partition 0.357% and 0.384%
(run r17): 1.43% and 1.54% per rail against the 2.5% budget. The top's
grid has an M7 strap of each net over every partition's centre line,
where the drop analysis feeds each partition's current, and M8 straps of
1.9 um every 5.4 um.

Scan
====

There are 20 scan chains, from ``scan_in[c]`` to ``scan_out[c]``, with
``scan_en`` high for shift. Chains 0 to 15 run through the partitions, and
16 to 19 hold the top's own flops. Clock gates pass the clock while
``scan_en`` is high. Chains 0 to 15 are joined in the RTL, with a lockup
latch on every hop from one partition to the next. Chains 16 to 19 are
stitched by the flow and are not in the RTL, whose ``scan_out[19:16]`` is
0. Chains 0 to 15 are 4,692 to 4,696 stages long (four partition chains of
1,173 or 1,174 flops and three latches), and chains 16 to 19 hold 1,380,
1,380, 1,380 and 1,381 flops (run r17), so a load takes 4,696 shift
cycles.

Hand-off views
==============

``make handoff-cfr_partition`` and ``make handoff-cfr_top`` copy the 1.02
GHz base views into ``build/handoff/LEVEL``, and ``make handoff-eco`` the
1.0625 GHz ECO revision's into ``build/handoff/LEVEL_eco``: GDS, LEF,
Liberty at the slow, typical and fast corners (each written in a session of
its own, without a driving cell on the inputs), netlist, SPEF, and the SDC
of each mode. A view belongs to the revision of its folder. The partition's
base views come from the database of run r17, rebuilt and signed off again
in run r24 with ``scan_en`` timed in shift, and its ECO revision, signed
off at 0.941 ns in the same run, has the same netlist and layout. The top's
views come from the database that the present flow builds, that of run r28,
with the ``scan_en`` tree and the window ECO, on which sign-off printed
SIGNOFF PASS and the project's flat timing of both levels passes. The
top's ECO revision is not built yet. Every timing view rests on the kit's
typical-only SRAM views, so its figures are estimates.
