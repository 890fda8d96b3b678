=================================================
r03: partition placed at both periods, clean clone
=================================================

``make place-cfr_partition`` from a clean clone of commit 9d90efd (RTL of
c822180, GENERATORS = 2), 8 threads, as CI runs it. It took 11 minutes
after synthesis. Every flop is a scan flop on one of eight chains of 1,173
or 1,174 flops, stitched by location; the flow repairs setup at 0.941 ns
and reports both periods.

.. code-block:: text

   period_ps      wns_ps       tns_ps      hold_ps    failing    failing_%
   980              41.3          0.0          0.1          0         0.00
   941               2.3          0.0          0.1          0         0.00

   core_area 22581.5   cell_area 10250.61   macro_area 1638.56
   cells 72053   utilization 53.04   slvt_share 0.0

Synthesis gave 69,727 cells, 9,389 flops and 127 clock gates; placement
added 2,326 cells of buffers and taps. The worst path is the product of a
generator into the clip's product sum, which crosses from the generators
beside the kernel column to the clip of antenna 3:

.. code-block:: text

   Startpoint: g_generator[1].u_generator/product[18]$_DFF_P_
   Endpoint: g_clip[3].u_clip/correction_i_61[17]$_DFF_P_
   41.3   slack (MET)        (0.980 ns)
   2.3    slack (MET)        (0.941 ns)

Against r02, the pipelining of c822180 took the worst slack at 0.980 ns
from −303 ps to +41 ps and the placed cell count from 89,470 to 72,053,
since repair no longer had to rebuild the multipliers.

What this run does not show: the clock is ideal (no tree yet), wire
parasitics are estimated, hold is not yet repaired at the fast corner, and
the SRAM arcs are the kit's typical-only views with a 10% derate, so every
slack here is an estimate. With fewer than 2% of instances on paths that
fail at 0.941 ns (none here), the netlist meets the freeze rule of the
review's fault R8 at placement.
