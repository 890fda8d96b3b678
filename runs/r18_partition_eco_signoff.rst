=====================================================================
r18: the partition's ECO revision signed off at 0.941 ns
=====================================================================

``signoff run signoff/cfr_partition-eco.toml -j 4 --record`` on the
revision of r17 (``build/cfr_partition_eco``, two rounds, 0 instances
changed against the base) with the configuration of 6fde2ef, which runs the
power workload at the revision's period (``test=workload
+period_ns=0.941``). The first run of this configuration failed power only,
since its workload ran at the bench's 0.98 ns (record r17).

Sign-off printed, after 66 minutes:

.. code-block:: text

   SIGNOFF PASS cfr_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   frozen    ports, pins, pin_order, outline, clock_tree, logic: 0 changes each
   slack     setup/func/SS +0.0146 ns at 0.941 ns, hold/func/SS +0.008795 ns,
             worst hold +0.00499 ns (figures line)
   power     56.54 mW on the run test=workload +period_ns=0.941, mode func, corner TT
   ir        VDD 0.37186 %, VSS 0.4 % (at most 0.5)
   drc       0 markers beyond the 16,482 of the 13 stock classes; the deck ran on
             58 of the die's 286 windows
   goals     period_ns 0.941 (at most 0.941), eco_changed_cells 0

The figures are in ``runs/signoff.csv`` under ``cfr_partition-eco``. Every
slack and the power rest on the kit's typical-only SRAM views and are
estimates. The revision changes no instance, because the base flow already
repairs setup to 0.941 ns (record r17), so this run signs off the base
layout at the new clock.
