=====================================================================
r17: partition signed off, top routed on the new RTL
=====================================================================

The machine was replaced again, so both levels were built from an empty
``build/`` on 15 cores. The partition's limits changed first: its cell
ceiling is 140,000 (the plan's corrected size of about 70,000 at
GENERATORS = 2) and both levels have a die-area goal from the outline
frozen at RTL freeze.

Partition
=========

``make views-cfr_partition NUM_THREADS=8`` on a00c7af (the partition's
flow is that of afdf3a3) took 2 h 42 min, with detailed routing 1 h 02 min
(12,743, 1,082, 449, 4, 0 violations; 24.6 GB peak). Every stage gave
r16's figures to the tenth of a picosecond:

.. code-block:: text

   stage             WNS 0.980 / 0.941 ns   hold slow / fast   cells
   placement           +26.4 / +1.6          (ideal)           72,148
   clock tree          +36.4 / -2.6           +6.5 / +1.3      78,404
   after repair        +39.0 /  0.0          +12.3 / +5.0      78,648
   detailed route      +61.1 / +22.1          +9.9 / -2.7      78,648
   ECO (147 swaps)     +53.6 / +14.6          +8.6 / +5.0      78,648

``signoff run signoff/cfr_partition.toml -j 6 --record`` then gave
**SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) in 52 minutes:

.. code-block:: text

   slack     setup +53.6 ps (SS), hold +5.0 ps (FF), +8.0 ps (TT)
   ir        0.384% worst rail against 0.5%
   drc       0 markers beyond the 16,482 of stock classes
   power     54.8 mW
   size      69,727 synthesized cells against 140,000; die 25,436.9 um2

Top
===

The top was built on dbf9f2a's RTL with the routed partition's LEF and
views, ``make final-cfr_top NUM_THREADS=8``, with these changes made for
r15's failures:

* the top's own chains balanced to 1,380, 1,380, 1,380 and 1,381 flops
  (were 3,159, 2,113, 124 and 125);
* the arbiter's 136 request registers fenced into the spine for global
  placement, since five wire buffers of a request register 250 um away
  sat in the grant loop (request_mag[0][2] to second_valid: -7.5 ps at
  0.941 ns after placement on a trial, +11.1 ps with the fence, worst path
  then elsewhere);
* the clock-tree and global-route repairs time the typical corner too;
* global-route repair_design with 15% slew and 10% capacitance margins.

.. code-block:: text

   stage             WNS 0.980 / 0.941 ns   hold slow / typ / fast       cells
   placement           +50.1 / +11.1          +19.0 (ideal)              18,922
   clock tree            0.0 /   0.0          -14.1 / -20.2 / -27.0      24,753
   global route        -35.3 / -74.3          -30.8 / -39.7 / -49.2
   after repair        -32.0 / -71.0           +9.0 / -10.7 / -25.6
   detailed route       -3.6 / -42.6          -13.9 / -19.9 / -30.1      (extracted)

Detailed routing reached 0 violations in 48.6 minutes (6,166, 625, 268,
7, 5, 5, 1, 1, 0; 13.6 GB peak; 412,367 um of wire), with no antenna
violation. On the extracted wires, 10 pins are over the 320 ps slew limit
at SS (worst 363 ps, a repair buffer in the north strip), against 50 in
r14. The setup miss that remains at 0.980 ns (-3.6 ps, 7 endpoints) is the
arbiter path below, and hold fails on up-converter inputs at every corner.
The flavour-swap ECO stage and finish were still running when this was
written, so no sign-off, IR drop, flat timing or port-register check of
r17's top has been read.

Global-route repair put in 2,836 hold buffers (the hold target was not
reached, RSZ-0064) and 47 slew buffers, and took about an hour, most of it
in hold repair at three corners.

The setup miss is inside the arbiter, and it is the clock, not the
logic. The launching register is on the tree of the north column above
partition 4 and the capturing one on that above partition 3, and their
leaves differ by 123 ps at SS (global-route parasitics):

.. code-block:: text

   u_peak_arbiter/second_valid   clkbuf_leaf_4_clk_north_4   762.5 ps
   u_peak_arbiter/granted[1]     clkbuf_leaf_8_clk_north_3   639.2 ps
   slack at 0.980 ns                                         -32.0 ps

The tree stage gives each register in the north strip to the column
whose partition centre is nearest, and only registers between the strips
go to the spine group. The arbiter's rank and grant registers lie in the
strip above the spine, on both sides of its middle, so they are split
between the trees of columns 3 and 4, whose leaves were 40 ps early and
60 ps late against the top's mean of 703.9 ps here. The clock stage now
gives every arbiter register to the spine group, so that the grant loop
has one tree. That was found after this run's tree had been built, and it
has not been run yet.
