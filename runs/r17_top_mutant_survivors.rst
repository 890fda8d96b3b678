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
