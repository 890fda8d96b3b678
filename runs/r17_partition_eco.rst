=====================================================================
r17: the partition's ECO revision at 0.941 ns
=====================================================================

The ECO revision is built by ``make eco-rev-cfr_partition`` from the
signed-off base routed database (``build/cfr_partition/final.odb``, left
unchanged) into ``build/cfr_partition_eco``. Each round (``flow/eco/round.tcl``)
reads its start database and SPEF at every corner, times it at 941 ps, and
may swap flavours, resize, buffer and move cells, with every other cell
locked in legalization and the touched nets routed again. The clock tree,
macros, pins and outline stay as they are.

The base flow already synthesizes and repairs setup at 941 ps
(``SYNTH_PERIOD_PS`` and the repair period), so the base meets the new
clock before any round, and the changed-instance count below must be read
with that. The count (``scripts/eco_count.py``) covers the cells and macros
of the base routed database, 78,654 instances, with taps, fillers and
decaps left out; the limit is 4%, 3,146 instances.

.. code-block:: text

   round  resized swapped buffers moved changed share   WNS slow  TNS slow  hold slow / typ / fast  SLVT
   0          -       -       -     -       0  0.000%    +14.6      0.0     +8.5 / +8.0 / +5.0     0.00%
   1          0       0       0     0       0  0.000%    +14.6      0.0     +8.5 / +8.0 / +5.0     0.00%
   2          0       0       0     0       0  0.000%    +14.6      0.0     +8.5 / +8.0 / +5.0     0.00%

Timing is the flow's own, in ps, on extracted parasitics with the scan
enable free. Neither round found anything to repair, so the revision's
DEF and netlist are byte for byte the base's. Rounds took 29 and 25
minutes on 4 threads (9.0 GB peak), and no detailed route ran. The
revision's views (one session a corner), its hand-off and its own checks
were built: 0 instances changed, SLVT 0%, scan shift through all eight
chains and 127 clock gates.

The edit paths that this revision did not need were run elsewhere: on the
partition at 928 ps one flavour swap took WNS from +1.6 to +4.7 ps, and on
a small test block at a tightened period the rounds swapped, resized,
added 56 hold buffers, moved 8 cells and routed the change incrementally
with 0 violations. At 85% utilization legalization failed (DPL-0036) and
the round stopped, as it should. The count script was seen to fail on a
count over the limit, a missing file, a master without a LEF class, a cut
COMPONENTS section and unparsed lines.

The top's revision reads the partition revision's LEF, views, netlist,
SPEF and GDS. It has only been dry-run, since the top's base is not yet
routed.

Sign-off of the revision
========================

``signoff run signoff/cfr_partition-eco.toml -j 6`` on the revision: frozen
(ports, pins, pin order, outline, clock tree and logic against the base),
equiv, slack at 0.941 ns in both modes, drc and 20 more checks passed.
Power failed:

.. code-block:: text

   FAIL  power   fail period/clk: the workload test=workload runs clk at 0.98 ns,
                 and the mode func signs it off at 0.941 ns; pass the bench that
                 period in power.workload

Both revision configurations now run the workload with
``+period_ns=0.941``. The run was stopped there and has not been repeated,
so the revision has no verdict yet, and its IR drop was not read.
