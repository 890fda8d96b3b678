=====================
wasp-cfr interface
=====================

This is what is seen at the ports and registers of ``cfr_top`` and
``cfr_partition``: port lists, the configuration packets, the register map,
and the outcome wherever two requests meet on one address or resource. The
cycle rules of the datapath are in the specification (``doc/plan.rst``),
whose stage numbering is used here. Cycle numbers below are exact, and the
model follows them.

Top ports
=========

Antenna a belongs to partition a/8, and partitions are numbered 0 to 7 from
west to east. In a packed sample bus antenna a is at bits [32a+31:32a], with
I in the upper half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Timing (``func``)
   * - ``clk``
     - in
     - 1
     - south, at the spine
     - 0.980 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
   * - ``upc_valid``, ``upc_data``
     - in
     - 64, 2048
     - north, above each partition
     - input delay 65%
   * - ``dpd_valid``, ``dpd_data``
     - out
     - 64, 2048
     - south, below each partition
     - output delay 65%
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 32
     - west
     - input delay 45%
   * - ``cfg_ready``
     - out
     - 1
     - west
     - output delay 45%
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 32
     - west
     - output delay 40%
   * - ``rsp_ready``
     - in
     - 1
     - west
     - input delay 40%
   * - ``scan_en``
     - in
     - 1
     - west
     - held 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - west
     - ``shift`` only

Every output is driven from a register, and every input is captured by a
register before any logic, except the configuration lane's handshake:
``cfg_ready`` depends on the header held inside and ``rsp_ready`` gates the
response register.

Sample lanes
------------

There is no back-pressure on samples. In every cycle the engine captures
``upc_valid[a]`` and ``upc_data[32a+31:32a]`` for every antenna a, and a
sample with valid 1 leaves on ``dpd_valid[a]`` and ``dpd_data`` exactly 72
cycles later. ``dpd_data`` is not defined while ``dpd_valid`` is 0. Each
antenna accepts at most one sample a cycle, and any pattern of valids is
allowed.

Partition ports
===============

Every partition port is registered inside the partition, and every
top-side end is registered in the top, so each crossing is one flop-to-flop
hop. The ``ctl_*`` ports have one more register stage in each direction,
with a copy for each partition (``cfr_ctl_stage``), because the parser in the
spine is about half the die away from the end partitions. The partition is
drawn for a west copy, so its spine-facing edge is east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - east, north end
   * - ``in_valid``, ``in_data``
     - in
     - 8, 256
     - north
   * - ``out_valid``, ``out_data``
     - out
     - 8, 256
     - south
   * - ``req_valid``, ``req_mag``
     - out
     - 1, 16
     - east, north end
   * - ``gnt_valid``
     - in
     - 1
     - east, north end
   * - ``rel_count``
     - out
     - 2
     - east, north end
   * - ``ctl_valid``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - in
     - 1, 1, 12, 32
     - east, north end
   * - ``ctl_done``, ``ctl_rvalid``, ``ctl_rdata``
     - out
     - 1, 1, 32
     - east, north end
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - east, north end

``rst_n`` of the partition is synchronous and comes from the top's reset
pipeline. ``rel_count`` is ⌈log₂(GENERATORS + 1)⌉ bits wide.

Configuration lane
==================

Packets
-------

A word is accepted in a cycle in which ``cfg_valid`` and ``cfg_ready`` are
both 1. ``cfg_valid`` may fall before its word is taken; only a taken word
counts. Every packet is two words, a header and a data word. The command
runs when its data word is accepted; below, that cycle is called *c*.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - read
     - 1 for a read, 0 for a write
   * - 30:28
     - (reserved)
     - ignored
   * - 27:24
     - target
     - 0 to 7 a partition, 8 the top, 15 every partition
   * - 23:12
     - (reserved)
     - ignored
   * - 11:0
     - address
     - register address within the target

The data word of a write is the value. The data word of a read is ignored,
and the read returns one word on the response lane.

Register map
------------

Fields not listed read as 0 and ignore writes. Writes to read-only or
unmapped addresses, and to targets 9 to 14, are ignored, and so are
partition-target writes in the kernel range 0x100 to 0x1FF. A read of
targets 9 to 14, of ``KERNEL`` or of an unmapped address returns 0. A read
of target 15 reads partition 0.

.. list-table:: Partition registers (targets 0 to 7, or 15 for a write to all)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``cancel_en``, [1] ``clip_en``, [3:2] ``carrier``
     - 0
   * - 0x001
     - ``CANCEL_THRESHOLD``
     - RW
     - [15:0] T, in the estimate's units
     - 0xFFFF
   * - 0x002
     - ``CLIP_THRESHOLD``
     - RW
     - [15:0] C, in true magnitude
     - 0xFFFF
   * - 0x003
     - ``HOLDOFF``
     - RW
     - [3:0] H, valid samples
     - 4
   * - 0x010
     - ``PEAK_COUNT``
     - RO
     - [31:0] detected peaks, all eight antennas
     - 0
   * - 0x011
     - ``GRANT_COUNT``
     - RO
     - [31:0] grants received
     - 0
   * - 0x012
     - ``DROP_COUNT``
     - RO
     - [31:0] granted pulses dropped at arming
     - 0
   * - 0x013
     - ``CLIP_COUNT``
     - RO
     - [31:0] valid output samples scaled by the clip
     - 0

.. list-table:: Top registers (target 8)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``BUDGET``
     - RW
     - [4:0] budget of active pulses; a written word whose value is above
       8 · GENERATORS (16) is stored as 16
     - 16
   * - 0x001
     - ``ACTIVE``
     - RO
     - [4:0] the arbiter's count of active pulses
     - 0
   * - 0x002
     - ``CONFIG``
     - RO
     - [7:0] GENERATORS, [15:8] partitions (8)
     - 0x0802
   * - 0x100 to 0x1FF
     - ``KERNEL``
     - WO
     - [23:12] k_I, [11:0] k_Q of tap (address & 63) of carrier
       ((address >> 6) & 3), in every kernel memory; [31:24] are ignored and stored as 0
     - none

The counters wrap at 2³². ``PEAK_COUNT`` can count up to eight events in
one cycle, and ``CLIP_COUNT`` too.

Timing of commands
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
     - ``cfg_ready``
   * - Partition register write
     - the register holds the new value from cycle c + 5
     - stays 1
   * - ``BUDGET`` write
     - the register holds the new value from cycle c + 2
     - stays 1
   * - Kernel write
     - see below
     - 0 from c + 1 until the word is in every memory
   * - Read, any target
     - the register's value in cycle c + 4 is returned; ``rsp_valid`` is 1
       from cycle c + 8 until the response is taken
     - 0 from c + 1 through the cycle in which the response is taken
   * - Any other write
     - none
     - stays 1

A register read in cycle c + 4 sees every write whose new value is held by
then. A counter's value in cycle x counts exactly the events of its kind
whose event cycle is before x. The event cycles are: for a detected peak,
its detection cycle *d*; for a grant, cycle *q* + 5, when the grant is in
the partition's input register; for a drop, the arming cycle *a*; for a
clipped sample, the cycle in which it is at stage 70. ``ACTIVE`` returns
the arbiter's count as registered in cycle c + 4.

Kernel writes run as follows. The word reaches every partition's input
register in cycle c + 4, and from cycle c + 5 every copy in the partition
has the write pending. A pending copy is written in the first cycle x ≥
c + 5 in which its generator is free, and the generator is eligible for
peaks again from x + 1. If the last copy of a partition is written in cycle
y, that partition's ``ctl_done`` is 1 in cycle y + 1 only. The lane stage
holds it in cycle y + 2, the parser registers the eight in cycle y + 3 and
counts them by cycle y + 4. In the first cycle z in which the count
reaches eight, the word is in every memory, and ``cfg_ready`` is 1 again
from cycle z + 1. With every generator free, that is c + 10.

Inside the array the parser sends the command in cycle c + 2, and it
reaches a partition as one ``ctl_valid`` cycle on its port in cycle c + 3,
with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata``. The lane stage is one
register deep for every partition, so a broadcast reaches all eight in the
same cycle. A kernel word keeps its top address (0x100 to 0x1FF) on
``ctl_addr``. A read is answered by the partition with ``ctl_rvalid`` and
``ctl_rdata`` on its port in cycle c + 5, and the answer is back at the
parser in cycle c + 6.

Response lane
-------------

``rsp_valid`` and ``rsp_data`` come from registers. Once ``rsp_valid`` is
1, it and ``rsp_data`` hold until a cycle in which ``rsp_ready`` is 1; the
response is taken in that cycle and ``rsp_valid`` is 0 in the next. Since
only one read is ever outstanding, responses come in the order of their
reads. ``rsp_ready`` may stay 0 for any time. The configuration lane then
stops at the next packet until the response is taken, and the datapath is
not affected.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - More than two partitions request in one cycle
     - The two with the largest ``req_mag`` are ranked first and second;
       ties go to the rotating priority, which changes every cycle. The
       others are not granted, and their peaks go to the hard clip.
   * - Two grants and the budget allows one
     - The first in rank order is granted, the second is not.
   * - Several peaks in one partition in one cycle
     - The largest m is requested, ties to the lower antenna. The rest go
       to the hard clip.
   * - Kernel write against pulse reads
     - A copy is written only while its generator is free, and a generator
       with a write pending takes no peak, so every pulse reads one
       kernel from its first tap to its last.
   * - Counter read against increment
     - The read returns the count as registered in cycle c + 4; an event
       in that cycle or later is not in it.
   * - Threshold write against a peak in flight
     - The peak keeps the cancel threshold of its compare cycle through the
       coefficient, and each sample keeps the clip threshold and
       ``clip_en`` of its cycle at stage 63 through the clip.
   * - ``CTRL.carrier`` write against a grant
     - The carrier is taken in cycle *q* + 5 and kept for the whole pulse.
   * - ``BUDGET`` write against the count
     - A budget below the count stops grants; nothing is revoked. Grants
       resume when the count falls below the budget.
   * - Register write and read of the same register
     - Packets run in order, so a read accepted after a write returns the
       new value.
   * - Response lane held not-ready
     - The response holds; the next packet's words wait. Samples and pulses
       go on.
   * - Release and grant in the same cycle
     - Both enter the count update of that cycle.
