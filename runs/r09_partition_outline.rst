=========================================
r09: partition on the fixed outline
=========================================

``make final-cfr_partition NUM_THREADS=8``, then ``make views-cfr_partition``
and ``signoff run signoff/cfr_partition.toml --record -j 8``, on the flow of
commit ebf22d2. Two things changed against r08: the core is fixed at
97.20 × 246.24 um (52% of the routed area of r08, see the plan's
Floorplan section), and the clock feeds of late port registers are added
in the clock-tree stage, ahead of hold repair, as BUFx12 (b871dcb,
cab71d5). Synthesis was not rerun.

Stages
======

.. code-block:: text

   stage           WNS 0.980 / 0.941 ns   TNS 0.941   hold slow / fast   cells    util
   placement          +40.6 / +1.6           0            (ideal)          72,127   50.1%
   clock tree         +36.8 / -2.2         -5.9          +0.5 / +0.6       78,195   52.9%
   global route       +37.1 / -1.9         -3.4         +11.9 / +5.0       78,448
   detailed route     +55.4 / +16.4           0          +4.2 / -22.6      78,448   53.0%

The clock-tree stage inserted 3,665 and then 360 hold buffers, and gave
five groups of port registers a feed from an earlier tree net:

.. code-block:: text

   2 registers on clknet_leaf_125_clk_regs from +43.2 to +15.7 ps: 1 buffers from clknet_2_1_0_clk_regs
   3 registers on clknet_leaf_124_clk_regs from +36.2 to +23.2 ps: 1 buffers from clknet_2_1_0_clk_regs
   2 registers on clknet_leaf_116_clk_regs from +51.8 to +28.0 ps: 1 buffers from clknet_2_3_0_clk_regs

Global route had no overflow (M2 44.9%, M3 46.0%, M4 12.7%, M5 19.1%,
M6 0.2%). Detailed route reached zero violations in about 1 h 30 min on 8
threads (12,755, 1,069, 469, 6, 1, 1, 0), with 24.1 GB at its peak, and
353,777 um of wire. The antenna check is clean. At 0.941 ns no instance
lies on a failing path after routing.

Sign-off
========

The full run took 36 minutes with 8 jobs and wrote the first row set of
``runs/signoff.csv``. Verdict ``SIGNOFF FAIL``, 23 checks passed, drc,
lvs, equiv, gatesim, mutants, power and routing among them.

.. code-block:: text

   OPEN  slack       hold/func/FF: -0.022566 ns, u_delay/valid_pipe[455]$_SDFF_PN0_/QN to
                     u_delay/g_memory[3].u_ram/u_ram/ren_in; 13 of 19285 endpoints miss, by 0.04236 ns in all
   OPEN  clocks      slew/func/TT: 186.09 ps (at most 60), g_clip[4].u_clip/valid[71]$_SDFF_PN0_/CLK; 8 of 9389 pins over
   FAIL  electrical  port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_out[0]
   FAIL  ir          drop/VDD: 0.55886 % (at most 0.5), 3.91 mV at clkbuf_sram_1 (88.29, 183.87)
                     drop/VSS: 0.56843 % (at most 0.5), 3.98 mV at clkbuf_sram_1 (88.29, 184.14)
   FAIL  record      nothing fails under the pending row cfr_partition:record: remove the row

Setup passes at every corner, and the port-register window passes.

Diagnosis
=========

* **Hold.** The worst path ends on the read enable of delay-line macro 3.
  The macro's clock pin is about 100 ps later on the tree than the flop
  that launches the enable (rclk at 500.6 ps against 334.5 ps for the
  earliest flop at the slow corner), and the SRAM's view asks for 50 ps of
  hold. Global route left these paths at +5.0 ps. Routed parasitics take
  them below zero, so they need a hold repair on the routed database, as a
  scripted stage after detailed route.
* **Clock slew.** A feed is one BUFx12 placed beside the driver of the
  tree net that it taps. One feed (clkbuf_port_26, at y = 150.9 um) took
  the out_valid registers of clips 2, 3 and 4 (at y = 3.5 to 9.2 um) and
  drives the whole wire down to the south band, about 145 um, which the
  placement-based estimate of the clock-tree stage did not show. The feed
  needs its buffer near the registers, or a repeater.
* **Port buffers.** The scan ports are joined to the chains after
  ``buffer_ports``, so they had no port buffer, and repair_design removes
  buffers that it did not insert. In r08 repair happened to leave a buffer
  on every chain end. The place stage now adds a buffer at each port
  without one and holds the net between port and buffer with dont_touch.
  On this run's global-placement database the step added 16 buffers, and
  after repair_design every signal port still had its buffer. The whole
  flow has not been run with it.
* **IR drop.** r08 passed with 0.448% and 0.491%; this outline fails by
  0.06 points. The worst cells sit beside the lower kernel macro on the
  east edge, where the rows are cut by the macro's halo. Not diagnosed
  further.
* **Record.** The run wrote its figures, so the pending row for the record
  is removed.

Views
=====

``make views-cfr_partition`` wrote the LEF and one Liberty file a corner,
each corner in its own OpenROAD session.
