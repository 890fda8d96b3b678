=====================================================================
r24: the partition's output hold margin and scan_en's timing in shift
=====================================================================

Two timing checks were weaker than the scripts said:

* ``repair_hold`` (``flow/lib/repair.tcl``) set a minimum output delay of
  +15 ps on every partition output for its second hold repair. A
  positive minimum output delay lowers the hold requirement, so that
  repair relaxed the outputs by 15 ps where it was meant to ask 15 ps
  more of them. It is now -15 ps, as on the inputs (0d15228).
* Both levels held ``scan_en`` at 1 by case analysis in the ``shift``
  sign-off mode, which leaves its own paths untimed, and the top's flow
  false-paths its setup. In ``shift`` it is now free, with an input
  delay of 60% of the 10 ns period on the partition (a spine input's
  share) and 50% on the top (a chain end's share), minimum 0; ``func``
  still holds it at 0 (0d15228).

The build folder was lost with the machine, so both levels were built
again from committed files.

Partition rebuild
=================

``make views-cfr_partition NUM_THREADS=8`` on 0d15228, 23:13 to 00:39,
from an empty build folder (detailed route 50 minutes). For the figures
before the change, 029f852's flow ran beside it in a second checkout at
the same thread count as far as global route, and was then stopped.

The two hold repairs found and mended the same endpoints on both
commits, in the clock stage and in the global-route stage:

.. code-block:: text

   4_cts.log, 029f852 and 0d15228 alike
   [INFO RSZ-0046] Found 2277 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3824 hold buffers.
   [INFO RSZ-0046] Found 316 endpoints with hold violations.     (port margin)
   [INFO RSZ-0032] Inserted 379 hold buffers.
   5_1_global_route.log, 029f852 and 0d15228 alike
   [INFO RSZ-0046] Found 166 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 165 hold buffers.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.       (port margin)
   [INFO RSZ-0032] Inserted 3 hold buffers.

The DEF written from each global-route database is the same line for
line (239,781 lines, header aside), and every later stage is the same
script on the same thread count, so the routed partition is the layout
of r17 and r21 again: 78,404 cells after the clock stage, WNS +53.6 ps
at 0.980 ns and +14.6 ps at 0.941 ns after the swap stage.

The fix changed no cell because no output was near the margin. Sign-off's
own figures on the routed partition (run below):

.. code-block:: text

   output_hold/func/SS   0.080207 ns, g_clip[7].u_clip/out_data[25]$_DFF_P_/QN to out_data[249]
   output_hold/func/TT   0.050978 ns, g_clip[4].u_clip/valid[71]$_SDFF_PN0_/QN to out_valid[4]
   output_hold/func/FF   0.032752 ns, g_clip[4].u_clip/valid[71]$_SDFF_PN0_/QN to out_valid[4]

So every output holds at least 32.8 ps at FF against the 20 ps (5 + 15)
that the repair asks. Every output leaves a register through an inverter
and a port buffer, which is more than 20 ps past the mean clock arrival.

The inputs do not keep the 20 ps once routed. The repair asks it on
estimated wires, and at the clock stage the worst input path already
read 6.2 ps at FF (``in_valid[7]``, placement estimates, after the stage's
last legalization). On the routed partition, OpenSTA with the sign-off
SDC in ``func``:

.. code-block:: text

   FF  scan_in[5] to g_clip[7].u_clip/limit_product_68[23]$_DFF_P_/SI   10.02 ps
   FF  scan_in[5] to g_clip[6].u_clip/limit_product_68[24]$_DFF_P_/SI   12.36 ps
   FF  in_data[112] to samples[112]$_DFF_P_/D                             16.74 ps
   SS  scan_in[5] to g_clip[7].u_clip/limit_product_68[23]$_DFF_P_/SI    8.80 ps
   TT  scan_in[5] to g_clip[7].u_clip/limit_product_68[23]$_DFF_P_/SI    9.60 ps

These pass sign-off (0 ps), and the top's flat timing and sign-off time
the crossings through the real paths. The comment on the top's hold
margin in ``flow/cfr_top/setup.tcl`` now gives these figures instead of
a 15 ps that the inputs do not keep. No repair was added.

scan_en in shift
================

On the routed partition, OpenSTA, ``report_checks -from [get_ports
scan_en]`` with each SDC in ``shift``:

.. code-block:: text

   029f852 (set_case_analysis 1 on scan_en), SS and FF, setup and hold:
   No paths found.

   0d15228, SS, setup
   6000.00 6369.85 ^ input external delay
   ...
     19.09 6870.63 ^ g_clip[6].u_clip/g_gate[67].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)
           10074.16   data required time
           3203.53   slack (MET)
   0d15228, FF, hold
      0.00  193.79 v input external delay
      3.59  281.90 v g_detect[6].u_detect/peak_mag[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
            234.61   data required time
             47.28   slack (MET)

Sign-off's timed endpoints rose from 39,220 to 48,736 (the SE pins of
the 9,389 scan flops and the clock gates' test enables), and its count of
exceptions fell from 2 to 1 (``--record``, ``runs/signoff.csv``). It now
reports scan_en as the worst setup path in ``shift``:
``setup/shift/SS`` 3.2035 ns, scan_en to
``g_clip[6].u_clip/g_gate[67].u_gate/u_icg/SE``, and 3.4242 and 3.5291 ns
at TT and FF.

Partition sign-off
==================

.. code-block:: text

   signoff run signoff/cfr_partition.toml -j 4 --record --out build/signoff/cfr_partition
                                                         00:40 to 01:10
   SIGNOFF PASS cfr_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   setup +53.6 ps at SS (func); shift +3,203.5 ps at SS (scan_en)
   hold  +8.8 / +8.0 / +5.0 ps at SS / TT / FF; output hold +80.2 / +51.0 / +32.8 ps
   power 54.813 mW

The partition's ECO revision was built again on the same base with
``make views-cfr_partition-eco NUM_THREADS=4``: both rounds changed 0
instances, WNS +14.6 ps at 0.941 ns, hold +8.5 / +8.0 / +5.0 ps (flow
figures), as in r17 and r21. Its sign-off, beside the top's flow:

.. code-block:: text

   signoff run signoff/cfr_partition-eco.toml -j 4 --record --out build/signoff/cfr_partition-eco
                                                         01:12 to 01:41
   SIGNOFF PASS cfr_partition-eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

   setup +14.6 ps at SS at 0.941 ns (func); shift +3,203.5 ps at SS (scan_en)
   hold  +8.8 / +8.0 / +5.0 ps at SS / TT / FF; output hold +80.2 / +51.0 / +32.8 ps
   power 56.54 mW; 0 instances changed against the base

Every slack here rests on the kit's typical-only SRAM views and is an
estimate.

Top rebuild and scan_en at the top
==================================

``make final-cfr_top NUM_THREADS=12`` on 28b85da (flow as 5a7ef39 apart
from the shift constraints and a comment), 00:39 to 03:40, on the
partition above. Every stage repeats r21 and r22: 28,658 cells after
global-route repair (WNS -33.6 / -47.3 ps, hold +24.1 / +16.5 / +1.4 ps),
and at the end of the route ECO stage, with 3 route attempts and 555
router markers, WNS 0.0 / -12.8 ps at 0.980 / 0.941 ns, TNS -5,606.9 ps
at 0.941 ns, hold +16.9 / +9.6 / -0.7 ps (flow figures). So the top's
final database is r22's layout again.

With ``scan_en`` timed in shift, the top misses setup on it. OpenSTA on
the top's final database and SPEF, partitions as their views, one corner
a session, ``report_checks -from [get_ports scan_en]``:

.. code-block:: text

   029f852 (set_case_analysis 1 on scan_en), SS and FF, setup and hold:
   No paths found.

   28b85da, SS, setup
   5000.00 5679.50 v input external delay
      5.33 5684.83 v scan_en (in)
     39.92 5724.75 v input36/Y (BUFx8_ASAP7_75t_R)
    107.53 5832.28 v hold13918/Y (HB4xp67_ASAP7_75t_R)
    ...    (51 BUFx24 and BUFx16f, wire* and load_slew*, 100 to 130 ps each)
    114.90 11704.05 v load_slew8008/Y (BUFx24_ASAP7_75t_R)
     35.00 11739.05 v u_sample_regs/g_output[56].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)
           10414.46   data required time
          -1324.59   slack (VIOLATED)
   28b85da, TT, setup   -276.90 ps, same endpoint
   28b85da, FF, setup   +376.29 ps, same endpoint
   28b85da, hold        +75.56 ps at SS, +31.60 at TT, +9.72 at FF,
                        scan_en to u_cfg_parser/rsp_data[19]$_DFF_P_/SE

Cause. The flow false-paths scan_en's setup at the top, and the placement
stage leaves its net alone until ``repair_design``, which then buffers it
for slew and wire length only. It strung the net across the die as a
chain of about 50 large buffers, so the far clock gates of the south
output strip see scan_en about 6 ns after the pin at SS, which leaves
nothing of the 50% budget. Hold is met, since the flow repairs it with
scan_en free.

Sign-off's timing check alone on the same database (``signoff run
signoff/cfr_top.toml --only slack -j 8 --out build/signoff/cfr_top_slack``,
03:41 to 03:52) reads the same:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 637 s
         fail setup/shift/SS: -1.3246 ns (at least 0), scan_en to
              u_sample_regs/g_output[56].u_gate/u_icg/SE; 499 of 19317 endpoints miss, by 320.8 ns in all
         fail setup/shift/TT: -0.2769 ns (at least 0), scan_en to
              u_sample_regs/g_output[56].u_gate/u_icg/SE; 129 of 19317 endpoints miss, by 16.18 ns in all
   pass  setup/shift/FF +0.37629 ns; setup/func/SS 0 ns; hold/func +16.9 / +9.6 / +1.1 ps
         at SS / TT / FF, the same in shift

With the row ``cfr_top:slack:setup/shift/*`` in ``signoff/pending``, the
same command (``--out build/signoff/cfr_top_slack2``) prints ``SIGNOFF
PARTIAL ... open: slack``, so the row covers the two misses and no
other item. Flat timing (``make flat-timing NUM_THREADS=4``), both levels on
their routed netlists and SPEF, reads the same:

.. code-block:: text

   corner slow, mode func    setup_wns_ps 0.0      hold_wns_ps 16.5   PASS
   corner slow, mode shift   setup_wns_ps -1341.2  hold_wns_ps 16.5   tns max -329148.2
                             FAIL: negative slack
   corner fast, mode func    setup_wns_ps 147.9    hold_wns_ps 1.1    PASS
   corner fast, mode shift   setup_wns_ps 355.2    hold_wns_ps 1.1    PASS

Not fixed here: the fix is a flow change (scan_en's net built as a tree,
or its setup given a budget in the flow that repair can act on) and a new
run of the top, which have not been made. The top is therefore
not signed off with scan_en timed; ``signoff/pending`` has the figure.
The top's whole sign-off was not run on this database.
