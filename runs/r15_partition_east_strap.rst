=====================================================
r15: partition with an M5 strap pair at the east edge
=====================================================

r11 and r13 failed only the static VSS drop, 0.528% against 0.5%, at a
clip clock buffer at the east end of its row (98.71, 43.74). The core M5
straps start 0.3 um inside the west core edge at a 5.4 um pitch, so the
last pair stands about 4.5 um inside the east edge and the M1/M2 rail ends
beyond it are fed from one side only. The floorplan now adds one M5 pair
at the east edge, the mirror of the west pair (``-offset`` core width
minus 0.612 um, ``-number_of_straps 1``); nothing else changed.

The whole partition was run again from the floorplan in a folder of its
own (``make views-cfr_partition`` with ``BUILD`` set there, 8 threads),
on the synthesized netlist of r13 (same RTL and synthesis inputs). The
detailed route was killed once by the kernel's OOM killer beside a top
run and started again from the global-route database.

Stages
======

.. code-block:: text

   stage             WNS 0.980 / 0.941 ns   hold slow / fast   cells    util
   placement           +26.4 / +1.6          (ideal)           72,148   50.1%
   clock tree          +36.4 / -2.6           +6.5 / +1.3      78,404   52.9%
   global route         +0.6 / -38.4         +12.2 / -1.5      78,404   (before repair)
   after repair        +39.0 /  0.0          +12.3 / +5.0      78,648   53.0%
   detailed route      +61.1 / +22.1          +9.9 / -2.7      78,648   (extracted)
   ECO (147 swaps)     +53.6 / +14.6         +14.3 / +5.0      78,648   (extracted)

Detailed route: 0 violations, 0 antenna violations, 1 h 14 min, 24.8 GB
peak. The ECO swapped 147 of 78,648 cells, all for hold; the slew check
found nothing to mend. No instance lies on a path failing at 0.941 ns.

Sign-off
========

The sign-off of this build did not run: the build folder was lost when
the machine was replaced, before sign-off. The same flow was
run again from a clean checkout as r16, whose record has the sign-off.
