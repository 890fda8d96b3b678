=====================================================================
r23: the top's 1.0625 GHz revision, round 1 with the delay-cell exchange
=====================================================================

The top's base (r22's database, SIGNOFF PASS in r23) reads WNS -12.8 ps
and TNS -5,607 ps at 0.941 ns in the flow. The failing endpoints are
up-converter input registers whose hold ladders (an input buffer and two
or three HB delay cells) were sized against setup at 0.980 ns; their hold
at FF was 2 to 10 ps. A faster flavour alone takes that hold away, which
is why r22's unfinished round (swaps only) left 1,022 endpoints short.

Cause and change
================

The kit's buffer-function cells differ in how their delay scales from
the fast to the slow corner. Measured with OpenSTA on the kit's Liberty
(BUFx2_R driver, 1.5 fF load, falling output, slow / fast):

.. code-block:: text

   HB4xp67   RVT 110.0 / 48.8 ps (2.25)   LVT 81.6 / 40.0 (2.04)   SLVT 65.1 / 34.7 (1.88)
   HB2xp67   RVT  58.6 / 26.1 ps (2.24)   LVT 44.2 / 21.8 (2.03)   SLVT 35.8 / 19.0 (1.88)
   BUFx2     RVT  29.7 / 13.6 ps (2.19)   LVT 22.8 / 11.5 (1.99)   SLVT 18.8 / 10.2 (1.84)

So at equal hold at FF a lower-Vt or larger cell leaves more setup at
SS. ``flow/eco/round.tcl`` gains a delay-cell exchange ahead of the
flavour swaps: each endpoint under 2 ps gets the one exchange, among
HB1xp67 to HB4xp67 and BUFx2 to BUFx4 in every flavour, of one buffer on
its path that brings it to 2 ps and leaves the most hold through the
cell (at least 1 ps, or what was there if less; half a ps of preference
for the same footprint); where none reaches 2 ps, the one that gains
most. A second pass takes what the first left. One change an endpoint
keeps the count inside 4% (1,146 instances of 28,669).

A trial run of every exchange on the base (70,820 trials, nothing kept)
came first: with a hold floor of 2 ps, 946 of 1,072 endpoints reached
2 ps; with 1 ps, 1,018 (median hold left 4.4 ps). The floor of 1 ps
rests on the flow's fast-corner hold reading 1.8 ps under sign-off's on
this base (-0.7 against +1.1 ps).

Legalization of resized cells now uses a copy of the route ECO stage's
gap legalizer (``flow/eco/legalize.tcl``): the placer's padding crashed
(segmentation fault in checkPadding) in the first attempt of this round,
as it had in the route ECO stage.

Command
=======

The round was run with the command line that ``make eco-rev-cfr_top
NUM_THREADS=8`` prints for round 1 (make's own attempt stopped in the
legalizer's crash), since make would first run the partition's rounds
again for the changed round script; those rounds change nothing on the
partition (0 instances, r17 and this session's rerun at 10:17).

.. code-block:: text

   ECO round 1 of cfr_top at 941 ps, from final.odb      11:01 to 12:15, 8 threads
   delay-cell exchange pass 1: 1,079 endpoints under 2 ps, 70,820 trials,
                               1,018 brought to it, 50 improved short of it
   delay-cell exchange pass 2: 61 endpoints, 3,900 trials, 23 brought to it,
                               5 improved short of it
   setup faster: 1 change; hold slower: 29 changes; larger: 0; hold buffers: 0
   legalization: 244 of 477 resized cells moved for a free site each side,
                 at most 1.67 um
   routing:      944 nets routed again, 1 detailed route run, 0 violations,
                 0 antenna violations

Round record (``build/cfr_top_eco/reports/eco_record.txt``; flow's mode,
extracted parasitics, WNS and TNS at 941 ps at SS, worst hold by corner,
changes counted against the base by ``scripts/eco_count.py``: cells and
macros, taps and fillers left out, limit 4%):

.. code-block:: text

   round  resized  swapped  buffers  moved  changed  share_%  wns_slow  tns_slow  hold_slow  hold_typ  hold_fast  slvt_%
   0            -        -        -      -        0    0.000     -12.8   -5606.9       16.9       9.6       -0.7    2.42
   1          477      649        0    244     1126    3.928      -7.6     -68.6       16.9      12.7        0.2    5.36

The base flow already synthesizes and repairs setup at 0.941 ns; the
up-converter input ladders are the exception, since the route ECO stage
sized them against 0.980 ns.

What is left
============

* WNS -7.6 ps and TNS -68.6 ps at 0.941 ns remain (worst endpoint
  u_sample_regs/in_data[574]); 1,126 instances are changed, 3.93% of the
  base, so 20 changes are left for a second round. Round 2, the
  revision's GDS, views and its sign-off were not run.
* The exchange judges each trial on the base's parasitics; legalization
  moved 244 cells by up to 1.67 um, and the round's extracted figures
  above are after that.
* The SLVT share of the top's own cells rose from 2.42% to 5.36%
  (count or area, the larger), against 35%.
