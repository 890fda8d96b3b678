=============
Design review
=============

The plan was reviewed by working concrete cases through it: ordinary
operation, limits and mode changes, and the budgets. Each row is a fault
that was shown with a failing case, and the fix now in the specification.
Tests are runs of the top-level testbench (``+test=NAME``); runs are
records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The parser sends kernel word K0, then sees the partition's old busy
       flag for two more cycles and sends K1 over the held K0, so one copy
       never gets K0.
     - high
     - ``ctl_done`` pulses once per word per partition; the parser counts
       eight before the next word.
     - test ``kernel``
   * - R2
     - An antenna goes quiet mid-pulse; its generator steps only on valid
       and never ends, a budget slot is lost, and a kernel write to that
       partition never completes.
     - high
     - A pulse ends after tap 63 or 96 cycles after tap 0; every end,
       including a drop at arming, is reported on ``rel_count``.
     - test ``mute``
   * - R3
     - A threshold write between detection and coefficient gives f < 0,
       which wraps to a large factor; the clip has the same fault.
     - high
     - Each peak carries its T and each sample its clip settings; the
       reciprocal errs low, so f lies in [1/1024, 1023/1024]; the clip
       scale is at most 1023/1024.
     - test ``threshold``
   * - R4
     - I = Q = 21818 estimates 29,999.75 under a clip threshold of 30,000
       and passes at a true magnitude of 30,855.
     - high
     - The clip compares against C·995/1024 in the estimate's terms and
       scales by a reciprocal that errs low.
     - test ``clip`` (I² + Q² ≤ C² on every output)
   * - R5
     - Equal peaks everywhere under a budget of 6: a fixed tie-break gives
       every pulse to partitions 0 and 1.
     - medium
     - The rank stage breaks ties by a priority that rotates every cycle.
     - test ``ties``
   * - R6
     - At the stated input rate the output is 61.7 samples per cycle, so a
       goal of 64 fails there, and a full-rate run alone never tests the
       gap margin.
     - medium
     - ``samples_per_cycle`` comes from the sustained workload; a second
       run at 983.04 MSPS covers latency and the arming margin.
     - tests ``workload`` and ``rate``
   * - R7
     - The unit list implies about 39 multipliers and nine reciprocal
       tables, which does not fit 28,000 cells.
     - high
     - Factor multipliers are 16 × 10; the estimate is rebuilt from the
       first synthesis and GENERATORS set to come nearest.
     - run record r01 (first synthesis) and the run table
   * - R8
     - A base flow that repairs only to 0.980 ns leaves every path up to
       39 ps short at 0.941 ns, far beyond what a 4% ECO can change.
     - high
     - The flow repairs setup to 0.941 ns; the netlist is frozen when fewer
       than 2% of instances fail at 0.941 ns.
     - run records r03 and r06, timing at both periods
   * - R9
     - The kit's SRAM Liberty charges 2.7 mW per clock pin on top of the
       specified macro power; the IR split rests on a third of the load.
     - high
     - A run-time SRAM Liberty without internal power; 0.5% of drop in the
       partition and 2.0% at the top.
     - the partition's power report; the early top IR run (first full
       pass, not run yet)
   * - R10
     - Magnitude, reciprocal, factor and scale need 7 cycles, not 6, and the
       budget then sums to 73.
     - medium
     - 7 cycles for the clip and 54 delay-line entries; total 72.
     - ``latency_cycles`` in every test
   * - R11
     - A partition view written with the driving cell adds 25 ps to every
       arc, so the top reads boundary hold that flat timing fails.
     - medium
     - Views from the routed partition, one corner per run, from an SDC
       without ``set_driving_cell``; flat timing over both levels.
     - flat timing run (first full pass, not run yet)
   * - S1
     - A carrier turning 25 degrees a sample reads its peak as two maxima
       two samples apart; both are granted, the pulses add in phase and
       take the peak to 0.72 T.
     - high
     - After a detected peak, maxima on that antenna are ignored for H
       valid samples (``HOLDOFF``, reset value 4).
     - test ``widepeak``
   * - S2
     - The top's IR run has no load for the partitions, so it passes 2.0%
       on the top's own 14,000 cells and picks too coarse a bump pitch.
     - high
     - The top's IR run loads each partition with its whole power from its
       own sign-off run; the early bump-pitch run uses an estimate of
       40 mW per partition.
     - early top IR run (first full pass, not run yet)
