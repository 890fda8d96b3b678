=====================================================
r25: the top's scan_en net as a tree, and its sign-off
=====================================================

In r24 the top missed setup on ``scan_en`` in shift by 1,324.6 ps at SS:
its flow false-pathed scan_en's setup, so ``repair_design`` strung the
5,600-load net across the die as one chain of about 50 large buffers.
This run changes the top's flow so that the net is a tree and gives it
a setup budget that repair acts on, builds the top again, and times it
with scan_en timed in shift. The top's whole sign-off was not run: the
checks that did run show misses elsewhere (below).

What changed
============

* ``flow/cfr_top/place.tcl`` (07d2580) builds the tree after global
  placement and the chain stitching, before repair. The loads are taken
  region by region: the north strip with the partitions' ``scan_en``
  pins 14 um below it (3,421 loads), and the south strip (2,177). Each
  region's loads are split by location, halving the longer side each
  time, into groups of at most 20 on a BUFx4f, then 12 on a BUFx8, then
  12 on a BUFx12f, each buffer at its group's centre; a region's last
  buffer stands at its load nearest the port buffer. Every net of the
  tree therefore stays inside one strip, and ``repair_design`` buffers
  the long ones along the strip.
* ``constraints/cfr_top_scan.sdc``, flow mode: scan_en's setup has a
  fixed 2 ns from the tree's repair on, in place of the false path.
  2 ns is under half of the 5 ns that shift leaves it (07d2580).
* Global placement still runs with scan_en's setup false-pathed
  (``::scan_enable_untimed``, 08c9195). The first run without it is
  below.
* The plan names the tree and says that shift times scan_en from its
  pin.

Runs that were stopped
======================

Both on 07d2580, at 14 threads and then 12 (the placement was the same
at both counts):

.. code-block:: text

   stage        WNS 0.980 / 0.941   TNS 0.941   hold SS / TT / FF     failing 0.941
   placement      +24.9 /  +3.5         0.0                               0
   clock tree     -34.3 / -55.8     -2,308.2    -0.1 / -10.2 / -21.7   1,863
   global route   -37.1 / -58.5     -9,888.4    -3.2 / -13.9 / -24.6   2,687

The previous flow (ef4fe64), run in a second build folder from the same
floorplan as far as the clock tree for this comparison, gave placement
+50.1 / +11.1 ps and a clock tree of 0.0 / 0.0 ps with hold -14.1 /
-20.2 / -27.0 ps, as in r21.

Cause. Timing-driven global placement read the flow SDC, and with the
2 ns budget on an unbuffered 5,600-load net it weighted scan_en's paths
and pulled logic across the die. ``u_cfg_parser/_1227_``, an OA22 on
cfg_valid to cfg_ready in the west fence, stood at x = 200.0 um instead
of 27.2 um. The clock tree stage then missed setup by 94.9 ps on that
path; with setup missed, its hold repair inserted 2,835 buffers (37 on
the previous flow), which left 1,863 endpoints failing at 0.941 ns.
The runs were stopped at global route.

Before these, a first version of the tree, never committed, split all
loads at once. Some of its groups straddled a partition, their buffers
went to the partition's edge, and the repeaters that ``repair_design``
set on the wires over the partition were moved off it by the legalizer
(up to 115 um). Placement then read -525.2 ps at 0.980 ns, all on
scan_en (2,145.1 ps to ``u_partition_2/scan_en`` against 2 ns), and that
run was stopped in the clock tree stage. Taking the loads strip by strip
mended it.

The run
=======

``make final-cfr_top NUM_THREADS=12`` on 08c9195, 05:57 to 09:25; the
finish stage ran with 8e13877's ``finish.tcl``, committed while the run
was in global route, which names nets apart from instances (310 nets).

.. code-block:: text

   stage        WNS 0.980 / 0.941   TNS 0.941   hold SS / TT / FF     failing 0.941
   placement      +49.7 / +10.7         0.0                               0
   clock tree       0.0 /   0.0         0.0    -12.3 / -19.4 / -27.9      0
   global route    +3.1 / -30.0       -66.4    -10.8 / -19.6 / -29.3     68
   after repair    -9.7 / -23.3    -9,287.7    +24.3 / +17.2 /  +3.6  3,937
   detailed route -14.6 / -32.0   -10,518.5    -19.6 / -27.8 / -37.3  3,387
   swap ECO         0.0 / -13.5    -1,739.9     +6.3 / -12.8 / -24.9  1,259
   route ECO       -3.6 / -17.2    -4,068.4    +14.6 / +11.5 /  -9.1  3,053

   r21 and r22, previous flow, for comparison
   global route     0.0 / -34.3       -90.5    -15.5 / -22.8 / -31.7     88
   after repair   -33.6 / -47.3   -14,946.6    +24.1 / +16.5 /  +1.4  3,814
   detailed route  -9.2 / -22.8      -591.2    -11.0 / -19.9 / -27.6    580
   swap ECO         0.0 / -13.6    -1,550.6    +16.9 /  +1.7 / -15.1    973
   route ECO        0.0 / -12.8    -5,606.9    +16.9 /  +9.6 /  -0.7  3,152

The tree held: placement reads the same as the previous flow (+49.7 /
+10.7 against +50.1 / +11.1 ps), the clock tree stage meets setup, and
after global-route repair the top is better than before (-9.7 / -23.3
against -33.6 / -47.3 ps). The routed database is worse on hold. The
detailed route came out 10 ps worse at FF than r21's, the swap stage
left -24.9 ps at FF (r22: -15.1), and the route ECO stage found 1,050
register inputs under its 2 ps margin (r22: 800). It resized 1,171
cells, and of 308 inputs still under, kept a delay cell on 24. Its
detailed router stopped three times on DRT-1231, each on a scan flop's
SI pin in the output strip or the arbiter (r22: twice), and the fourth
and last attempt ended with 1,533 markers of the router's own (r22:
555).

.. code-block:: text

   route ECO stage   1,171 resized (1,148 on 1,050 register inputs under 2 ps,
                     23 clock buffers of 96 tried), 30 new (24 delay cells,
                     6 slew buffers), 2,313 nets routed again
   DRT-1231          g_output[13].word[16] SI (attempt 1), request_mag[1][40] SI
                     (attempt 2), g_output[2].word[24] SI (attempt 3)
   final             30,161 cells, SLVT 5.61% of cells, 4.28% of cell area
                     (make slvt-cfr_top); 310 nets renamed apart from instances

scan_en at the top
==================

OpenSTA on the final database and SPEF, the partitions as their views,
one corner a session, the sign-off SDC in ``shift``,
``report_checks -from [get_ports scan_en]`` (r24's figures in its
record):

.. code-block:: text

   SS, setup
   5000.00 5682.53 ^ input external delay
      4.13 5686.66 ^ scan_en (in)
     92.50 5936.92 ^ scan_en_tree_north_3_08102/Y (BUFx12f_ASAP7_75t_R)
     81.62 6221.98 ^ scan_en_tree_north_2_18101/Y (BUFx12f_ASAP7_75t_R)
    132.78 6432.62 ^ scan_en_tree_north_1_98094/Y (BUFx8_ASAP7_75t_R)
     87.36 6519.98 ^ scan_en_tree_north_0_1088021/Y (BUFx4f_ASAP7_75t_R)
           ...    into u_partition_4 (its view)
           9882.59   data required time
           3359.44   slack (MET)
   FF, setup   +3,944.42 ps, same endpoint
   SS, hold    +253.02 ps, scan_en to u_cfg_parser/top_read_data[0]$_DFF_P_/SE
   FF, hold    +139.33 ps, same endpoint

r24 read -1,324.6 ps at SS through about 50 buffers; the tree has four
levels and the wire repeaters that repair added between them. Hold rose
from +9.7 ps at FF, since the tree's first levels stand near the port.

Sign-off and flat timing
========================

The whole sign-off was not run. The checks that this change bears on,
on 8e13877 (pending file as committed before this record):

.. code-block:: text

   signoff run signoff/cfr_top.toml --only slack,routing,electrical,clocks,lvs -j 12 \
       --out build/signoff/cfr_top_r25                     09:26 to 09:56

   PASS  lvs          7 of 7 items passed, 513 s
   PASS  electrical   13 of 13 items passed, 566 s
   FAIL  slack        27 of 31 items passed, 566 s
         fail setup/func/SS: -0.003318 ns, upc_data[722] to u_sample_regs/in_data[722]$_DFF_P_/D;
              3 of 13703 endpoints miss, by 0.005625 ns in all
         fail hold/func/FF: -0.007221 ns, upc_data[617] to u_sample_regs/in_data[617]$_DFF_P_/D;
              169 of 13718 endpoints miss, by 0.2216 ns in all
         fail hold/shift/FF: the same, 169 of 19316 endpoints
         fail pending/setup/shift/*: nothing fails under the pending row
              cfr_top:slack:setup/shift/*: remove the row
   PASS  clocks       10 of 10 items passed, 1359 s
   PASS  routing      5 of 5 items passed, 1652 s; router_violations 0
   SIGNOFF FAIL cfr_top (not signed off): 4 passed; failed: slack

   setup at SS / TT / FF: func -3.3 / +96.1 / +144.6 ps, shift +921.0 / +940.2 / +949.9 ps
   hold  at SS / TT / FF: +14.6 / +12.0 / -7.2 ps, both modes
   clock latency 639.6 ps at SS, skew 100.9 ps, port skew 58.5 ps, clock slew 20.6 ps

With the pending file of this commit (the scan_en row out, the two rows
below in), ``--only slack -j 4 --out build/signoff/cfr_top_r25_slack``
prints ``SIGNOFF PARTIAL cfr_top (not signed off): ... open: slack``.

Shift passes at every corner: its worst path at SS is now the reset
synchronizer's input (+921.0 ps), then the up-converter inputs (+3.15 ns).
The row for scan_en is taken out of ``signoff/pending``, and two rows
stand for the misses above.

Flat timing (``make flat-timing NUM_THREADS=2``), both levels on their
routed netlists and SPEF:

.. code-block:: text

   corner slow, mode func    setup_wns_ps -4.5    hold_wns_ps 14.6    FAIL
   corner slow, mode shift   setup_wns_ps 921.0   hold_wns_ps 14.6    PASS
   corner fast, mode func    setup_wns_ps 143.7   hold_wns_ps -16.7   FAIL
   corner fast, mode shift   setup_wns_ps 949.9   hold_wns_ps -16.7   FAIL

   fast hold: u_partition_4/u_select/req_mag[15]$_DFF_P_ to
   u_peak_arbiter/request_mag[1][15]$_DFF_P_ -16.7 ps, [7] -8.8 ps, [12] -7.8 ps

The flat hold miss is on the requests from one partition copy into the
arbiter, which the partition's timing view shows better than its
netlist does ('signoff help closing' gives 4 to 6 ps for such a
difference; here it is more). Sign-off's own worst hold is on the
up-converter inputs.

What stands
===========

* scan_en is timed and met in shift at the top, at every corner, and
  the top's own scan check passes on the placed netlist (20 of 20
  chains, 69 of 69 clock gates, SE reached through the tree on 5,598 of
  5,598 pins).
* The top is not signed off: setup at SS misses by 3.3 ps on three
  up-converter inputs and hold at FF by 7.2 ps on 169 register inputs
  (16.7 ps flat, arbiter requests). The next step is a hold and setup ECO
  round on this routed database, a script of the flow like the route ECO
  stage, and then the whole sign-off.
* The route ECO stage's router ended with 1,533 markers of its own
  (1,491 metal spacing, 42 shorts; 744 against VDD and 684 against VSS)
  on its last allowed attempt, which sign-off's routing check does not
  find; DRC has not run on this layout; had a fourth DRT-1231 come, the stage would
  have stopped.
* Every slack here rests on the kit's typical-only SRAM views and is an
  estimate.
