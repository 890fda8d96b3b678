===================================================
r17: the top's five surviving mutants
===================================================

The top's mutation check on the RTL of dbf9f2a passes its bars (29 of 30,
16 of 20 in the control draw) with five survivors: 10 in the full draw and
92, 93, 94 and 96 in control. Sign-off did not try them for a difference
that no output shows, and said why:

.. code-block:: text

   survivors were not tried for differences that no output uses: the design is too large

So there is no verdict of sign-off's own that they change no output, and
no test was written for them, because each one only adds clock edges to
registers whose extra loads nothing reads. They stay listed as open.

Each survivor and the unmutated design were run through sign-off's own
compiled mutant bench (``mutants/bench0``, ``+signoff_mutant=N``) on all
12 cases at three power-up seeds: 216 runs, every one BENCH PASS, in 52 s.
Mutants 0 and 1, which the check catches, fail the ``rate`` case with 458
and 6,212 mismatches in the same bench, so the switch works. The bench
compares ``dpd_data`` only where ``dpd_valid`` is high, as the interface
specification leaves it undefined otherwise; the reasoning below covers
those cycles too.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output differs
   * - 10
     - partition 5, antenna 2, ``cfr_cancel_clip``: the clock-gate enable
       of stage 67 (``valid[66]``) held at 1
     - stage 67 also loads without a sample, but stage 68 loads only after
       ``valid[67]`` and so always takes the value loaded on the
       ``valid[66]`` edge, which is the same in both designs
   * - 92
     - partition 6, ``cfr_coef_unit``: reset no longer clears
       ``valid[4:1]``
     - ``valid`` only enables the unit's clock gate. The gated registers
       are read only when a generator arms, from loads in the five cycles
       before, which happen in both designs; a reset inside that window
       returns the generator to free, so it never arms
   * - 93
     - partition 5, generator 1, ``cfr_pulse_gen``: the data-pipe gate
       enable (``|applied``) held at 1
     - stages 58 to 60 load every cycle, but each is read only on the
       edges where ``applied`` has moved on, and the crossbar masks the
       product with ``product_select`` otherwise
   * - 94
     - partition 2, ``cfr_coef_unit``: the gate enable ``|valid`` held
       at 1
     - as 92: the value read at arming comes only from the five loads
       before it
   * - 96
     - partition 5, generator 1, ``cfr_pulse_gen``: ``free`` held at 0 in
       the pulse registers' enable
     - while free, the extra edges only clear ``age`` and set
       ``elapsed``, both loaded again when the generator is reserved

Scores from the same runs: top 29 of 30 and 16 of 20 in control (bars 26
and 14, 821 s); partition 29 of 30 and 20 of 20 (437 s), whose survivor 26
is the one shown in r13. No formal proof covers the five top survivors.

Every output in every cycle
===========================

Sign-off counts an output in every cycle, valid or not. So the five
survivors were run again through a copy of sign-off's compiled mutant bench
(``mutated.v`` and the same Verilator flags) whose testbench writes every
top output in every cycle, from cycle 0: ``dpd_valid``, all 2,048 bits of
``dpd_data``, ``cfg_ready``, ``rsp_valid``, ``rsp_data`` and ``scan_out``.
Each mutant run was compared with the unmutated run of the same case and
start. The copy also counted the cycles in which each mutated enable is
high and low, to show that the stimulus reaches it.

.. code-block:: text

   existing cases  12 cases x 4 starts (zeros, all ones, random seeds 1 and 2)
                   240 mutant runs, 1,494 to 1,844 cycles each: 0 differing outputs
   reset cases     9 cases of 1,500 cycles (reset edges 1 to 4 cycles after a
                   partition-6 coefficient request, a 6-cycle reset, one in
                   partition 2, gaps), 2 starts: 90 mutant runs, 0 differing outputs
   reached         10, 93, 94, 96 by the existing cases (gate both on and off);
                   92 only by the reset cases (gate open 1 to 4 extra cycles)

No output of any kind differs in any cycle, so no check can catch them,
and no test was added. The interface specification leaves ``dpd_data``
undefined while ``dpd_valid`` is low, so it would not be tested there in
any case. The bench, unchanged, passes in 12.5 s for all 12 runs
(``--only design,bench``: design 14 of 14, bench 15 of 15). This is
evidence from simulation, not a proof; sign-off's own proof does not run
at this size.
