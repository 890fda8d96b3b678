=====================================================================
r21: both levels rebuilt on a new machine, and the top's clock on
routed wires against its estimates
=====================================================================

The build folder was lost with the machine, so both levels were built
again from the committed files: ``make views-cfr_partition
NUM_THREADS=8``, ``make views-cfr_partition-eco NUM_THREADS=4``, and the
top with ``make route-cfr_top NUM_THREADS=12`` on 8dc8fc5 (after a
placement on 2fa1ca7's unchanged top files; the clock-tree and
global-route stages are unchanged since r19).

Rebuild
=======

Every stage repeats the earlier figures at the same thread count:

.. code-block:: text

   partition   placement 72,148 cells; clock tree 78,404 cells; ECO WNS +53.6 / +14.6 ps
               at 0.980 / 0.941 ns, hold +8.6 / +5.0 ps (r16 to r18: the same)
   partition   ECO revision: rounds 1 and 2 change 0 instances, WNS +14.6 ps at 0.941 ns
   ECO rev.    (r17, fecd387: the same)
   top         clock tree: WNS 0.0 / 0.0 ps, hold -14.1 / -20.2 / -27.0 ps
               global route: 0.0 / -34.3 ps, TNS -90.5 ps, hold -15.5 / -22.8 / -31.7 ps
               after repair: -33.6 / -47.3 ps, hold +24.1 / +16.5 / +1.4 ps, 28,658 cells
               (r19: the same to the tenth of a picosecond)

So the partition's sign-off records of 9215656 and fecd387 still stand
for these databases. The routed partition's abstract is not the same as
the one written from its floorplan (the blockages start at x = 0.661 um
there, against 2.16 um), so the top's floorplan ran again once the
routed abstract was in.

Route-stage changes (8dc8fc5 and the next commit)
=================================================

* M6 short at the partitions' east edge. In r19 and r20 the detailed
  router put a V6 via from M7 on the west end of an M6 pin of
  ``u_partition_1`` (``ctl_wdata``, net ``partition_wdata[221]``), and
  the via's M6 enclosure reached past the 0.192 um pin into the
  abstract's M6 blockage. The route stage now blocks M7 over each
  partition M6 pin, 64 nm round the pin and inside the outline (488
  pins), so the router reaches those pins on M6 from the channel, as it
  already reaches the M4 pins, over which M5 is blocked. The blockages
  are routing blockages, which the GDS stream leaves out. Tried on the
  placed top: 488 made. Not yet routed.
* Route ECO stage: a clock step between the delay-cell resizing and the
  new delay cells. A clock buffer whose input net has no other load (in
  the top, the group trunks and roots), up to ten levels above a failing
  up-converter input register, may take another drive strength (BUFx4 to
  BUFx24, LVT or SLVT) where the hold and setup misses of the registers
  below it shrink, no hold that they launch falls under the margin, the
  port window holds and no slew or capacitance limit is newly broken.
  Tried on the clock-tree database with placement estimates and a 20 ps
  margin, only to run its code: it resized trunk and root buffers of the
  north columns. Not yet run on a routed top.

The top's clock: estimates against routed wires
===============================================

An own openroad session (script kept outside the repository) took the
top's clock-tree database, ran the global router, and timed the clock
groups on its estimates with every net routed; then removed every net
that carries no clock (27,980), routed the clock nets alone in detail
(57 passes, 5 violations left), extracted them with the kit's rules, and
timed the same groups on that extraction in a third session on the whole
clock-tree database (data nets unannotated, which leaves the clock
arrivals as they are). Mean offset from the mean of the top's registers
at FF, in ps; the partitions' figure is clk pin plus the view's
insertion:

.. code-block:: text

   group            global-route estimate   extracted, clock nets alone   change
   top mean         466.2 ps                432.9 ps                      -33.2
   north_0          -18.2                   -24.9                         -6.7
   north_1          -10.6                   -11.9                         -1.3
   north_2           -6.3                   -21.4                        -15.1
   north_3          -11.3                   -20.5                         -9.2
   north_4           +0.5                   -20.2                        -20.7
   north_5           +4.7                   -14.1                        -18.8
   north_6          -23.9                   -30.2                         -6.3
   north_7          -10.5                   -23.1                        -12.6
   south_0..3       +16.5..+19.2            +22.4..+28.7                  +5.9..+9.7
   south_4, 5       +18.1, +18.7            +53.7, +53.3                  +35.6, +34.6
   south_6, 7       +17.5, +17.6            +44.1, +38.8                  +26.6, +21.2
   spine             +6.0                    +4.5                         -1.5
   partitions 0..7  -4.6..+11.2             -0.1..+16.6                   -6.6..+15.5

The estimates misjudge each group's clock by -21 to +36 ps, and not by a
common amount, so no one scale on the wire parasitics would mend them.
The clock nets routed alone do not give r19's routed offsets either: in
r19, routed with every other net, the west half's up-converter groups
came 10 to 16 ps after the mean at FF and the east half's 5 to 17 ps
before it; alone, all eight north groups come 12 to 30 ps before it. So
the other nets move the clock wires too. A balance of the port groups
within a few picoseconds can therefore only be made on the clock as it
is finally routed, which the route ECO's new clock step does, or on
clock wires routed first and kept while the rest is routed, which the
flow does not do yet.

Top route on 8dc8fc5
====================

``make route-cfr_top NUM_THREADS=12``, with the M7 blockages over the 488
partition M6 pins:

.. code-block:: text

   route: M7 blocked over 488 partition M6 pins
   detailed route: 0 violations from the 2nd pass on, 34 min 52 s on 12 threads
                   (r19: 1 M6 short left after 64 passes, 39 min 51 s)
   extracted: WNS -9.0 / -22.7 ps at 0.980 / 0.941 ns, TNS -596.1 ps at 0.941 ns,
              hold -11.0 / -19.9 / -27.6 ps (r19: -9.2 / -22.8, -591.2, the same hold)

What this run does not show
===========================

The swap stage, the route ECO stage with its new clock step, finish and
sign-off have not run on this route, so the short's absence is the
router's own count only, and nothing of the top is signed off here.
