=======================
wasp-cfr specification
=======================

wasp-cfr is the crest-factor-reduction (CFR) engine of a 64-antenna radio
unit. It takes 64 streams of 16-bit I/Q samples from the up-converter, finds
every peak above a programmed threshold, cancels it with a scaled 64-tap
pulse, hard-clips what remains, and hands every stream to the DPD block
exactly 72 cycles after it arrived. It is built in ASAP7 as one top level,
``cfr_top``, holding eight copies of one hardened partition,
``cfr_partition``, each serving eight antennas.

This document is the specification. Ports, the configuration packets and
the register map are in the interface specification (``doc/interface.rst``).
Where the two documents give a number, the model (``model/cfr_model.py``)
and the RTL follow it exactly, cycle for cycle and bit for bit.

Clock, reset and modes
======================

There is one clock, ``clk``, and one clock domain. Configuration packets
run on it too.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Netlist-freeze period
     - 0.980 ns (1.02 GHz) at SS, 0.63 V, 100 C
   * - Final period, by timing ECO
     - 0.941 ns (1.0625 GHz)
   * - Uncertainty
     - 30 ps setup, 8 ps hold, in both modes
   * - Derate
     - 5% early and late on cells and nets, 10% on the SRAMs, which have a
       typical view only
   * - Modes
     - ``func`` (``clk`` at 0.980 ns, ``scan_en`` = 0) and ``shift``
       (``clk`` at 10 ns, ``scan_en`` timed from its pin)

The RTL is pipelined for 0.941 ns. The base flow repairs setup to 0.941 ns
while the base database signs off at 0.980 ns, so the 39 ps between the two
periods is margin that the later ECO can spend.

Reset
-----

``rst_n`` is asynchronous and active low. The top samples it with a
two-flop synchronizer (``cfr_sync``) and sends the result down a reset
pipeline of equal depth to the eight partitions and to its own logic.
ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset, and only valids, control state, counters and
configuration registers are reset. Datapath registers and memories are not.

The whole engine is one reset domain, and the reset is seen by every
reset flop exactly five clock edges after ``rst_n`` is sampled: if the
synchronizer's first stage samples ``rst_n`` low at rising edge *e*, every
reset flop takes its reset value at edge *e* + 5. A rising edge at which a
reset flop takes its reset value is a *reset edge*. The *first cycle after
reset* is the cycle that follows the last reset edge. Reset edges that are
not consecutive are separate resets, each with its own first cycle after
reset.

The reset has these effects, in every unit at once:

* Samples whose ``upc_valid`` is captured at a reset edge are discarded.
  A sample presented in the first cycle after reset is accepted.
* Every sample and pulse in flight is lost. ``dpd_valid`` is 0 from the
  first reset edge until the first sample accepted after the reset
  reaches the output, 72 cycles later.
* ``cfg_ready`` is 0 from the first reset edge through the first cycle
  after reset, and 1 from the second cycle after reset. A packet half
  received when the reset came is forgotten.
* ``rsp_valid`` is 0 from the first reset edge. A response that had not
  been taken is lost.
* Configuration registers return to their reset values, which put the
  engine in bypass: cancellation and clip are off, so a sample leaves
  72 cycles after it entered, unchanged.
* Kernel memories keep their contents. A kernel write that the reset
  cuts short may have reached only some copies, so the word must be
  written again.
* Sample indices, counters, the active-pulse count and the tie-break
  rotation restart from 0.

Data flow
=========

A sample on ``upc_data`` is captured by the top input register at the
north edge and enters a partition. There it is written to the delay line
and, in parallel, passed to its antenna's peak detector. A partition
forwards at most one peak a cycle, its largest, to the peak arbiter in the
spine. The arbiter grants at most two requests a cycle within the
array-wide budget of active pulses. A granted peak arms a pulse generator,
whose scaled kernel is added through the crossbar to what is subtracted
from the delayed samples of that antenna. The result is hard-clipped and
leaves through the top output register on the south edge.

Stage numbering
---------------

All timing below is counted from the top input pins. A sample presented on
``upc_data`` in cycle *t* is *at stage k* in cycle *t* + *k*, that is, it
has passed *k* registers. Every antenna has its own stream, and the valid
bit travels with each sample, so a sample is always at stage 72 on
``dpd_data`` in cycle *t* + 72 whatever gaps its stream has.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
   * - 1
     - top input register
   * - 2
     - partition input register; the sample gets its index and is written
       to the delay line
   * - 3, 4
     - magnitude estimate (stage 4 holds *m*)
   * - 5 (of the next valid sample)
     - peak decision
   * - 56
     - delay-line read port
   * - 63
     - subtract and saturate
   * - 64 to 70
     - hard clip (stage 70 holds the clipped sample)
   * - 71
     - partition output register
   * - 72
     - top output register, on ``dpd_data``

Peak detection, request, grant and arming are counted from the sample that
follows the peak, since a local maximum is known only when the next valid
sample arrives. If that sample enters in cycle *u*:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *u* + 4
     - the detector compares (reads ``cancel_en``, the cancel threshold
       and the holdoff)
   * - *d* = *u* + 5
     - detection register of the antenna holds the peak
   * - *d* + 1
     - request select checks for an eligible generator and reserves it
   * - *q* = *u* + 7
     - ``req_valid`` on the partition port; the generator shows reserved
   * - *q* + 1
     - request in the top's input register; rank stage evaluates
   * - *q* + 2
     - rank register; grant loop evaluates
   * - *q* + 3
     - grant register in the spine
   * - *q* + 4
     - ``gnt_valid`` on the partition port
   * - *q* + 5
     - grant in the partition's input register; carrier select is read
   * - *a* = *q* + 6
     - generator armed, or back to free if not granted

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Stage reached
   * - Top and partition input registers
     - 2
     - 2
   * - Delay line
     - 54
     - 56
   * - Kernel read, complex multiply, crossbar
     - 6
     - 62
   * - Subtract and saturate
     - 1
     - 63
   * - Hard clip: magnitude, reciprocal, factor, scale
     - 7
     - 70
   * - Partition and top output registers
     - 2
     - 72

The RTL may move cycles between the steps from stage 56 to stage 71, and
does. The generators finish their products at stage 60, the sample data
leaves the delay line there and is registered beside the product sum at
61, the subtract and saturation take 62 and 63, and the clip runs from 64
to 71 with two stages for each of its multiplies. The stages that the cycle
rules name (the read port at 56, the clip settings at 63, the clip count at
70, the outputs at 71 and 72) are exact.

The arming chain of the previous section takes 13 cycles from the sample
after the peak, and its pulse starts 32 samples before the peak. In a
gap-free stream the start sample entered 33 cycles before the sample after
the peak, so it reaches the read port 56 − 33 = 23 cycles after that
sample, which is 10 cycles after the generator is armed. Each gap in the
window costs one of those cycles, so a pulse is dropped only when more than
ten of the 33 cycles are gaps. At 983.04 MSPS on a 1.02 GHz clock about one
cycle in 27 is a gap, or 1.2 gaps in that window.

Arithmetic
==========

Samples are 16-bit two's complement, I in the upper half of each 32-bit
word. All shifts of signed values are arithmetic, so they round towards
minus infinity, unless a rule says otherwise.

Magnitude estimate
------------------

For a sample (I, Q), take a = \|I\| and b = \|Q\| as 17-bit unsigned values
(\|−32768\| is 32768), then

    m = max(a, b) + ((3 · min(a, b)) >> 3)

which is at most 45,056 and fits 16 bits. The estimate lies between 0.972
and 1.068 of the true magnitude, less up to 7/8 of an LSB from the shift.

Reciprocal table
----------------

For a value v > 0 of 16 bits, let k = ⌊log₂ v⌋ (0 to 15) and
i = ((v << (15 − k)) >> 8) & 127, the seven bits below the leading one. The
table holds

    R[i] = ⌊2²⁰ / (258 + 2i)⌋,  for i = 0 … 127

which runs from 4064 down to 2048 and fits 12 bits. R[i] · 2⁻⁽¹²⁺ᵏ⁾ is the
reciprocal of the top of v's bin, so it never exceeds 1/v. Both the
coefficient and the clip use it, and both therefore err towards a smaller
result.

Peak detection
--------------

Each antenna has a detector that works on valid samples only. A gap does
not move any of its state. Let m[n] be the estimate of the antenna's n-th
valid sample since reset (n from 0). Sample n is a *local maximum* when
n ≥ 1 and

    m[n] > m[n − 1]  and  m[n] ≥ m[n + 1]  and  m[n] > T

where T is the cancel threshold. It is a *detected peak* if, in addition,
``cancel_en`` is 1 and no peak was detected on this antenna at samples
n − H … n − 1, where H is the holdoff (0 to 15). T, H and ``cancel_en`` are
the register values in the compare cycle *u* + 4, where *u* is the cycle
in which sample n + 1 entered. The holdoff keeps one wide peak from being
cancelled twice. A carrier that turns 25 degrees a sample reads its peak
from the estimate as two maxima two samples apart, and the second one is
ignored with the reset value H = 4.

The detection register holds, for cycle *d* = *u* + 5, the peak's m, I, Q,
its sample index (n mod 128) and the threshold T that was compared. The
peak keeps that T through the coefficient, so a threshold write between
detection and coefficient cannot make the factor negative.

Request select
--------------

In cycle *d* + 1 the partition's request select looks at every peak that
was detected in cycle *d*. If none was, nothing happens. Otherwise it takes
the peak with the largest m, the lower antenna on a tie. It requests only
when a generator is *eligible* in cycle *d* + 1: free (neither reserved,
armed nor active) and with no kernel write pending. It then reserves the
lowest-numbered eligible generator, which shows reserved from cycle
*q* = *d* + 2, when ``req_valid`` is 1 and ``req_mag`` is m. Every other peak
of that cycle, and the chosen one if no generator is eligible, is not
cancelled. The hard clip takes it.

Peak arbiter
------------

The arbiter in the spine holds the array-wide count of active pulses and
the budget, 0 to 8 · GENERATORS (16). It runs three register stages:

1. Release sum. The eight partitions' ``rel_count`` ports are registered in
   the top one cycle after they leave the partition, and their sum is
   registered one cycle later as *released*.
2. Rank. In cycle *q* + 1 the requests in the top's input registers are
   ranked by ``req_mag``, largest first. Ties go to a priority that rotates
   every cycle: in a cycle where the rotation is r, partition (r + j) mod 8
   has priority j, and a lower j wins. r is 0 in the first cycle after
   reset and advances by one each cycle. The first and second requests in
   that order are registered in cycle *q* + 2.
3. Grant loop. In cycle *q* + 2, with *count* and *budget* as registered in
   that cycle,

   | avail = max(0, budget − count)
   | granted = min(avail, number of ranked requests, 2)

   The first request is granted if granted ≥ 1 and the second if granted =
   2. The grants are registered in cycle *q* + 3, and

   | count(next) = count + granted − released

   This is the one-cycle loop of the design: the count gates the next
   cycle's grants.

A budget written below the count stops grants until enough pulses end.
Released pulses lower the count three cycles after their release event
(rel_count register, top input register, sum register), so a generator
that ends in cycle *e* is counted free by the arbiter from cycle *e* + 4.

Coefficient
-----------

The coefficient unit takes the requested peak in cycle *q* and holds its
result from cycle *q* + 5. With the peak's own m and T, and k and i of m as
for the reciprocal table:

| p = (T · R[i]) >> (2 + k)
| f = min(1023, 1024 − p)
| c_I = (f · I) >> 10,  c_Q = (f · Q) >> 10

f is the factor 1 − T/m with 10 fraction bits. Because R[i] never exceeds
1/m and T < m, p ≤ 1023 and f lies in [1/1024, 1023/1024]. T = 0 gives
f = 1023/1024.

Pulse generator
---------------

Each partition has ``GENERATORS`` generators, each with its own kernel
memory. The plan allowed 2 to 4 and expected 3. The first synthesis came to
three times the cell estimate at 3, so ``GENERATORS`` is 2, the value that
comes nearest the estimate, and the array has 16 generators. A generator is in one of four states: free,
reserved, armed or active.

* Reserved from cycle *q* until cycle *q* + 5. At the end of *q* + 5 it
  becomes armed if the grant arrived and free otherwise. On arming it
  loads the antenna, the start index s = (index − 32) mod 128, the
  coefficient c and the carrier select, as registered in cycle *q* + 5.
* Armed, from cycle *a* = *q* + 6. Let r be the read-port index counter of
  its antenna in cycle *a*: the index that the next valid sample at the
  read port has. If (s − r) mod 128 ≥ 64 the start sample has passed, and
  the pulse is *dropped*: the generator ends in cycle *a*. Otherwise it
  waits, and in the first cycle at or after *a* in which the read port
  holds a valid sample of its antenna with index s, it applies tap 0 and
  becomes active.
* Active. In each cycle in which the read port holds a valid sample of its
  antenna, it applies the next tap. It ends in the cycle in which it
  applies tap 63, or in cycle c₀ + 95 if that comes first, where c₀ is the
  cycle of tap 0. The timeout keeps a muted antenna from holding a
  generator.

A generator that ends in cycle *e* is free from cycle *e* + 1. Each
partition reports on ``rel_count``, in cycle *e* + 1, how many of its
granted pulses ended in cycle *e*, dropped ones included.

Applying tap j to the sample at the read port means reading the word at
address carrier · 64 + j of the generator's kernel memory, whose two
12-bit signed halves are k_I and k_Q, and forming

| p_I = (c_I · k_I − c_Q · k_Q) >> 11
| p_Q = (c_I · k_Q + c_Q · k_I) >> 11

as 18-bit signed values. A kernel value of 2047 stands for 1.0, so a kernel
whose tap 32 is (2047, 0) takes the peak down to the threshold.

Crossbar and subtract
---------------------

For every sample, the crossbar sums the products that every generator
applied to it: more than one generator can serve one antenna. The sample
then leaves the subtract stage (stage 63) as

    y = sat16(x − Σp)

for I and Q alike, where sat16 saturates to −32768 … 32767.

Hard clip
---------

The clip reads ``clip_en`` and the clip threshold C in the cycle in which
the sample is at stage 63, and the sample carries them through the clip.
With the estimate m of y and k and i of m,

| C_e = (C · 995) >> 10
| if clip_en and m > C_e:
|     g = min(1023, (C_e · R[i]) >> (2 + k))
|     y'_I = sign(y_I) · ((\|y_I\| · g) >> 10), and the same for Q
| else y' = y

The magnitude of y' is truncated towards zero, never rounded away from it.
C_e is the clip threshold in the estimate's terms (995/1024 = 0.9717), since
the estimate reads as low as 0.972 of the true magnitude. For every
C ≥ 2048, every output of the clip then has I² + Q² ≤ C², which the
testbench checks on every output sample.

The detector misses peaks up to 2.9% above the cancel threshold, and the
clip takes them.

Kernel memories
---------------

Every generator has its own 256 × 32 kernel memory, and all copies hold
the same words: four carrier configurations of 64 taps, I and Q 12 bits
each, in bits 23:12 and 11:0, with bits 31:24 stored as 0. The memories
are single-port, so a kernel word from the configuration lane is held in
the partition and written into each copy in a cycle in which that
generator is free. A generator with a write pending is not eligible for
new peaks, so a write waits at most one pulse. When every copy of the
partition holds the word, the partition pulses ``ctl_done`` for one cycle.
The configuration parser sends the next kernel word only after it has seen
``ctl_done`` from all eight partitions. The exact cycles are in the
interface specification.

Sample index
------------

Each antenna keeps two 7-bit indices: one at the detector, which gives the
n-th valid sample since reset the index n mod 128, and one at the
delay-line read port, which counts the valid samples that have passed it.
Both start at 0 after reset and advance only with valid samples, so both
give every sample the same index.

Partition units
===============

.. list-table::
   :header-rows: 1

   * - Unit
     - Per partition
     - Contents
   * - ``cfr_peak_detect``
     - 8
     - magnitude estimate, threshold, local maximum, holdoff, sample index
   * - ``cfr_request_select``
     - 1
     - largest peak of eight, generator reservation
   * - ``cfr_coef_unit``
     - 1
     - reciprocal table, factor f, complex scale c = f·x
   * - ``cfr_pulse_gen``
     - 2
     - state, coefficient, antenna, start index, carrier, tap counter,
       timeout, complex multiply c·k
   * - ``cfr_kernel_ram``
     - 2
     - wrapper of one ``fakeram7_256x32``
   * - ``cfr_crossbar``
     - 1
     - per antenna, the sum of the products assigned to it
   * - ``cfr_delay_line``
     - 1
     - four ``fakeregfile_64x64`` through ``cfr_delay_ram``, two antennas a
       word, valids beside in flops, read-port index counters
   * - ``cfr_cancel_clip``
     - 8
     - subtract, saturate, magnitude, hard clip
   * - ``cfr_part_ctrl``
     - 1
     - configuration registers, kernel write buffer, counters, read data

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``cfr_sample_regs``
     - one input register stage (north strip) and one output register
       stage (south strip) for all 64 antennas
   * - ``cfr_peak_arbiter``
     - release sum, rank with rotating tie-break, grant loop, budget and
       count
   * - ``cfr_cfg_parser``
     - packet decode, top registers, kernel broadcast, reads, response lane
   * - ``cfr_ctl_stage``
     - one per partition: a register stage each way on the partition's
       ``ctl_*`` ports, between the parser and the port
   * - ``cfr_reset_ctrl``
     - ``cfr_sync`` on ``rst_n`` and the equal-depth reset pipeline, whose
       last top stage is four registers: one each for the parser, the
       input sample registers, the output sample registers, and the
       arbiter with the lane stages

Floorplan
=========

Partition
---------

The partition is drawn for a west copy, with the spine to its east. The
outline follows from the measured area: about 1 wide by 2.5 tall at 52%
utilization, on metal 1 to 6. The plan started from an estimate of 28,000
cells and seven SRAMs (1,990 um², 3 × 8.36 × 42 plus 4 × 8.36 × 28), which
gave a core of about 73 × 182 um. The synthesized partition is far larger,
so the plan's size is corrected to about 70,000 cells a partition at
GENERATORS = 2 (runs r01 and r03), with a ceiling of 140,000 in the
partition's limits. At that setting the array has 48 SRAMs and 16
concurrent pulses, and about 650,000 placed cells, against the
requirements' 238,000 cells and 56 SRAMs at the planned three generators.
Nothing is padded or cut to reach either figure. The outline was fixed with
the partition's RTL freeze, from the routed partition of run r08:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after routing, before fill (r08)
     - 10,932 um²
   * - SRAMs, two kernel copies and four delay-line macros
     - 1,639 um²
   * - Core at 52%
     - 12,571 / 0.52 = 24,175 um²
   * - Core, on the 2.16 um grid
     - 97.20 × 246.24 um (1 : 2.53), 23,935 um²
   * - Die, with a 2.16 um margin
     - 101.52 × 250.56 um

The 2.16 um step is a whole number of sites (0.054 um), rows (0.27 um) and
M4/M5 tracks (0.048 um), so the macros and pins placed on it stay on every
grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band, about 45 um
     - input registers, detectors, request select, coefficient unit; the
       spine ports at the north end of the east edge
   * - West column
     - the four delay-line macros, mirrored (MY) so their pins face east,
       from below the north band to the south edge
   * - East column
     - the kernel macros (R0, pins facing west) below the spine ports, with
       the generators beside them
   * - Centre and south band
     - crossbar, subtractors and hard clip, output registers

Write data comes down from the north band to the delay line, and read data
goes out to the south band, so neither macro column crowds the crossbar.
Sample pins are on M5 along the north and south edges, and the spine pins
on M4 and M6. With four generators the kernel column (177 um) would no
longer fit, and the kernels would have to be split into two columns.

Top
---

The top is one row of eight partitions. The east four are the same block
placed MY, so their spine ports face west, and every copy sits on the
placement and track grid. The spine between partitions 3 and 4 holds the
arbiter, parser and reset control. A north strip holds the input registers
and a south strip the output registers, each register under or over its
pins. Horizontal top wires (requests, grants, configuration) run in the
north strip and drop down the channels, since the top may cross a partition
only on M7, which is vertical. The configuration pins and their first
registers are at the west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Partition die, fixed (first estimate 76 × 186)
     - 101.52 × 250.56
   * - Channels between partitions
     - 10 (at most 12)
   * - Spine
     - 40
   * - West margin, east margin
     - 20, 5
   * - North and south strips
     - 25 each
   * - Die, first estimate
     - 8 × 76 + 6 × 10 + 40 + 20 + 5 = 733 wide, 186 + 2 × 25 = 236 tall
   * - Die, with the fixed partition outline
     - 936.63 × 301.59

The floorplan script moves each size to the nearest value that keeps every
partition copy on the site, row and track grids, so the channels come out
at 9.936 um, the spine at 39.96 um and the west margin at 19.872 um.

Clock tree
==========

Each partition has its clock pin at the north end of its spine-facing edge
and builds its own tree. The SRAM clock pins are taken off the macro tree
and hung on the register tree, so the SRAMs are clocked with the flops
around them. The top root is in the spine. A balanced tree runs along both
strips and the spine to the partition clock pins and to the strip and
west-edge port registers, and it allows for each partition's insertion
delay. Each top register on a port path of ``func`` is clocked within
30 ps of the mean arrival of the top's own registers, from which the
port budgets count. The integration notes give what the routed top
has: that offset, the spread of the port registers' arrival as sign-off
measures it, and how far after the top's registers the partitions'
flops are clocked.

The partition's timing views are written from the routed partition, one
corner per OpenROAD run, from an SDC without ``set_driving_cell``. A view
written otherwise carries about 25 ps of error into every arc, and a view
written with several corners loaded gets the slow corner's clock-to-output
at the fast corner. A view gives each output one arc, which can be longer
than the shortest path inside the partition: at FF the arcs of
``u_partition_4``'s requests read up to 20 ps longer than flat timing
found them (run r25). The top's last timing ECO therefore reads hold on
the views' arcs with an early derate of 0.86 in place of 0.95. A flat
timing run over both levels' netlists and parasitics checks every
boundary path, because hold there has only about 8 ps to spare.

Power grid
==========

The partition grid has M1 rails, M5 and M6 straps, and its VDD and VSS pins
on M6. The SRAMs get M5 straps over their M4 pins. The top crosses the
partitions with M7 straps that connect to their M6 pins, and carries M8 and
M9 meshes fed from a bump array, which is given to sign-off as the supply
sources. The 2.5% IR-drop limit is split into 0.5% inside the partition and
2.0% at the top, because the drops add and the top carries the longer path
to the bumps.

Macro power is 1.5 mW per kernel memory and 2.5 mW per delay-line macro.
The kit's SRAM Liberty also charges clock-pin energy (1.345 pJ an edge, or
2.7 mW per clock pin at 1.02 GHz), which sign-off would add to the macro
figure. The flow and sign-off therefore read a run-time copy of the SRAM
Liberty without internal power, written by ``scripts/sram_liberty.py``, and
the macro figure carries the whole SRAM power.

The top's IR-drop run must carry the partitions' current as well as its
own. Each partition is loaded with its whole power (logic, clock and
SRAMs) from its own sign-off run on the sustained workload, drawn at its
M6 supply pins. Until that run exists, the early run that sets the bump
pitch uses an estimate of 40 mW per partition, and the figure it gives is
marked as an estimate.

At a 50 um pitch with each bump given as one point, the top's first full
sign-off (r15, on r14) read 3.75% on VDD and 4.12% on VSS. A bump's pad
lands on its M9 strap along about 16 um, so each bump is now given as five
points 4 um apart along the strap under its pad, and the pitch is 40 um
for each net.

Scan and clock gating
=====================

Every flop is a scan flop (``SDFH``), and every chain ends on an ordinary
flop, never on a synchronizer stage. Each partition has eight chains,
stitched by location after global placement. The top joins them into 20
top chains: chain c (0 to 15) runs through chain c mod 8 of partitions
4·(c div 8) to 4·(c div 8) + 3, and chains 16 to 19 hold the top's own
flops. A lockup latch (``cfr_scan_lockup``, the kit's DLLx1, transparent
while ``clk`` is low) sits on each of the 48 hops from one partition to the
next. The latches are in the RTL, so that the synthesized netlist and the
layout feed the partitions' ``scan_in`` pins alike.

``scan_en`` reaches about 5,600 loads at the top: every scan flop, every
clock gate's test enable and the eight partitions' ``scan_en`` pins. Its
net is built as a buffer tree by location after global placement, one
subtree for the north strip with the partitions' pins below it and one
for the south strip, with at most 20 loads on each leaf buffer and 12 on
each buffer above.

Clock gates are instances of ``cfr_clock_gate`` in the RTL, each an ICG
whose test enable is ``scan_en``. Idle generators, the coefficient unit,
the per-antenna stage registers (by valid) and the configuration parser
are gated.

Verification
============

The reference model (``model/cfr_model.py``) follows this specification and
the interface specification cycle for cycle, and is written apart from the
RTL. ``model/gen_cases.py`` drives it with fixed seeds and writes each test
case to ``tests/cases/NAME/``: the stimulus of every top input in every
cycle, and the expected top outputs. The testbench (``tb/cfr_tb.sv``) plays
a case into ``cfr_top``, compares every output in every cycle, and adds
checks of its own: the latency of every sample on every antenna, the
throughput over a window, the clip bound, unknown values on control outputs,
and the handshakes and register values of the configuration lane.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - every antenna valid every cycle, cancellation and clip on, full budget;
       gives ``samples_per_cycle`` and is the power workload
   * - ``rate``
     - 983.04 MSPS on a 1.02 GHz clock; latency with gaps, pulses dropped
       at arming after 11 gaps and kept after 10
   * - ``config``
     - every register, broadcast and unmapped targets, counter reads during
       traffic, the response lane held not-ready
   * - ``kernel``
     - kernel rewrite during traffic with generators busy and idle
   * - ``mute``
     - antennas muted before and during a pulse; timeouts and a kernel
       write that waits for them
   * - ``threshold``
     - cancel and clip threshold writes at every cycle offset around a peak
   * - ``clip``
     - full-scale phase sweeps and the clip bound I² + Q² ≤ C², then 64
       clip thresholds from 2,048 to 32,767, each with samples whose gain
       lies just at or below a step of its truncation
   * - ``ties``
     - equal peaks in every partition under a budget of 2
   * - ``budget``
     - budget 0, budget below the count, peaks every other sample,
       full-scale and most-negative inputs
   * - ``reset``
     - reset in mid-traffic with pulses active, a kernel word pending and a
       read outstanding; a single reset edge met by pulse releases from every
       partition; an access on every port in the first cycle after reset
   * - ``widepeak``
     - one wide peak read as two maxima, with holdoff 4 and 0, then peaks on
       every antenna just above eight cancel thresholds, whose \|I\| and
       \|Q\| differ in one bit (every bit at some threshold) and which are
       lost if the two swap roles in the estimate
   * - ``arming``
     - ramps and plateaus above the cancel threshold with holdoff 0, 1, 4 and
       15, then pulses on every generator armed after 9, 10 and 11 gaps, one
       waiting behind another on its antenna, generators left free past the
       index wrap, and every partition register read twice during the pulses

RTL freeze
==========

The partition's RTL is frozen at commit c822180, together with its outline
(see Floorplan). Its runs since then, r03 to r13 with the routed partition,
its timing ECO and its full sign-off, called for no change to it.

The top's RTL is frozen at commit dc07efa. Two changes came from its runs
after r10, and neither alters the sample latency:

* Its routed run (r10) missed setup on the configuration broadcast to
  partitions 6 and 7 and on the response path to the west edge, about
  450 um in one cycle. Each partition now has its own register stage in
  each direction between the parser and its ``ctl_*`` ports (be98c01), all
  of the same depth. A partition register write takes effect one cycle
  later, and a read response or the end of a kernel write comes two
  cycles later (the cycles are in the interface specification). The place
  stage fences these registers so that each leg is at most about a third
  of the way to the farthest partition.
* At global route of r13 the single register at the end of the top's
  reset pipeline missed by 86 ps, since from any one point its farthest
  sinks lie about 600 um away. The last stage is now four registers, for
  the parser, the input and the output sample registers, and the arbiter
  with the lane stages (dc07efa). The reset edge is unchanged.

In r14 neither the lane nor the reset is among the failing paths at global
route. What still fails there is physical: a path inside the arbiter with
122 ps of clock skew against it, and the up-converter inputs, whose
registers track the mean clock arrival differently at the slow and the
fast corner.

The top's first full sign-off (run r15, on r14) gave three more reasons,
all in the scan and reset wiring, none in the sample or configuration
paths:

* ``equiv`` and ``rtl`` found the partitions' ``scan_in`` pins fed from 48
  lockup latches that the flow had added after synthesis, with no partner
  in either reference. The latches are now instances of
  ``cfr_scan_lockup`` in ``cfr_top``, and the place stage only moves them
  beside the receiving pin.
* ``rtl`` found the eight partition reset registers merged by synthesis
  into the top's own reset stage, which has the same input. Each is now a
  ``cfr_reset_stage`` instance of its own, as the top's region stages
  already were, so each partition keeps a register of its own.
* ``rtl`` paired the arbiter's release registers wrongly, because the
  netlist names the unpacked array ``release_count[8][2]`` by bit first.
  It is now one packed vector with the same bit order as ``rel_count``.

After a freeze, an RTL change needs a reason from a report, a review or a
failing test, and is listed here with that reason.

