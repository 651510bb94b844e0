=========================
Genk-TDS port interface
=========================

Genk-TDS is seen by the pixel readout, the converter bank, the emitter driver
and a host through the ports of the top level ``genk_tds``. This document
states what each port carries, the cycle relations between them, the
registers, and the outcome wherever two requests meet on one address or
resource. The partition ``genk_strip`` is specified at its own ports in
section 8, for the hardened block and its integration.

Cycle numbers count rising edges of ``clk``. An input "in cycle c" is the
value sampled by the rising edge that ends cycle c. An output "in cycle c"
is the value launched by the rising edge that starts cycle c.

1. Ports
========

1.1 Top-level ports
-------------------

The top level has the ports below. Bit ``p`` of a per-partition field belongs
to partition ``p``, which is placed ``p``-th from the west.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns); 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``pix_amb_valid[7:0]``
     - in
     - 8
     - ``clk``
     - Ambient beat valid, one bit per partition
   * - ``pix_amb_first[7:0]``
     - in
     - 8
     - ``clk``
     - Beat is beat 0 of a refresh, one bit per partition
   * - ``pix_amb_data[511:0]``
     - in
     - 512
     - ``clk``
     - Eight 8-bit ambient counts per partition; bits ``64p+8b+7:64p+8b``
       hold pixel ``8k+b`` of beat ``k``
   * - ``pix_evt[511:0]``
     - in
     - 512
     - ``clk``
     - Four event lanes per partition; bits ``64p+16L+15:64p+16L`` hold
       lane ``L`` as {valid, count[3:0], addr[10:0]}
   * - ``cnv_assign[1535:0]``
     - out
     - 1536
     - ``clk``
     - Sixteen converter ports per partition; bits ``192p+12c+11:192p+12c``
       hold converter ``c`` as {valid, addr[10:0]}
   * - ``emit_cmd[31:0]``
     - out
     - 32
     - ``clk``
     - Emitter command bus (section 3)
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Transfer request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - 16
     - ``reg_clk``
     - Register word address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Transfer acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: bypasses reset synchronizers, opens clock gates
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held at 0. In the
RTL, ``scan_out`` is driven low and ``scan_in`` is unread; the chains are
stitched in the layout (section 7).

1.2 Pixel and converter numbering
---------------------------------

Pixel ``a`` of a strip (0 to 2,047) arrives in ambient beat ``a / 8``, byte
``a % 8``, and lies in emitter zone ``a / 256``. Converter ``c`` of a
partition (0 to 15) serves event lane ``c / 4``. An event's ``addr`` is the
pixel number within its strip.

1.3 Speed grades
----------------

The block is delivered at 900 MHz and as a 1 GHz speed grade for the next
stepping of the sensor (``genk_strip_1ghz`` and ``genk_tds_1ghz``). The
figures below depend on the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz grade
   * - ``clk`` period in ``func``
     - 1.111 ns
     - 1.000 ns
   * - ``pix_*`` input delay
     - 444 ps, 556 ps in the revision
     - 556 ps
   * - ``cnv_*`` output delay
     - 500 ps, 611 ps in the revision
     - 611 ps
   * - ``emit_*`` output delay
     - 556 ps
     - 556 ps
   * - ``emit_cmd`` pins
     - west edge, east edge in the revision
     - east edge

Everything else in this document holds for both grades: the register port
and its 100 MHz clock, scan shift at 100 MHz, the minimum reset length of
40 ns, every cycle count and latency, and the register map. The grade has
function B, so its ``ID`` reads version 2, as the metal-only revision's
does, and software cannot tell the two apart by ``ID``.

2. Event path
=============

2.1 Qualification
-----------------

An event is a lane word with valid = 1. It is *checked* when it is sampled
inside a shot window (section 3.3), and *qualified* when it is checked and
its count is at least the threshold of pixel ``addr``. Valid events outside
every shot window are counted as *outside* and have no other effect. Lane
words with valid = 0 are ignored, whatever their other bits.

The threshold of a pixel is the number of breakpoint registers
``BREAKPOINT[i]``, ``i < NUM_BREAKPOINTS``, whose value is not above the
pixel's running mean (section 4). It lies between 0 and ``NUM_BREAKPOINTS``
(15). Breakpoints need not be sorted.

2.2 Converter allocation
------------------------

Each partition has 16 converters, four for each lane. A converter granted
in cycle ``t`` is busy in cycles ``t`` to ``t + 19`` and is free again from
cycle ``t + 20``. The partition holds a remaining quota, which a quota load
(section 3.3) sets to the partition's quota for the frame.

The qualified events of one cycle are handled as follows:

1. The lanes are visited in rotating order ``r, r+1, r+2, r+3`` (mod 4).
   ``r`` is 0 after each quota load and advances by one after each cycle in
   which at least one grant was made.
2. A visited lane with a qualified event and at least one free converter is
   granted if the remaining quota is above 0. It takes the lowest-numbered
   free converter of its four, and the remaining quota falls by one.
3. A qualified event that is not granted is dropped. It is counted as
   *dropped busy* if its lane had no free converter, and as *dropped quota*
   otherwise.

The grant loop closes in one cycle: the grants, the converters freed and the
remaining quota after cycle ``t`` are all seen by the events of cycle
``t + 1``. Two lanes never compete for one converter, since each lane owns
its group. When the quota runs out within one cycle's grants, the lanes
earlier in the rotating order are granted and the later ones are dropped as
*dropped quota*.

2.3 Assignment
--------------

A granted event sampled on ``pix_evt`` in cycle ``c`` appears on its
converter's ``cnv_assign`` word as {1, addr} in cycle ``c + 5``, for exactly
one cycle. This holds at the top's pins and at the partition's pins, since
the top adds no stage on either path. In every other cycle a converter's
word is all zero. The requirement's limit is 6 cycles.

3. Frames and the emitter command bus
=====================================

3.1 Command encoding
--------------------

Each command is on ``emit_cmd`` for exactly one cycle. Between commands the
bus is all zero. The fields are given in the table below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 0 idle, 1 ambient, 2 close, 3 fire
   * - 27
     - aborted
     - Close only: 1 when the frame was aborted
   * - 26:24
     - zone
     - Fire only: emitter zone to fire
   * - 23:21
     - shot
     - Fire only: shot index in the frame, 0 to 7
   * - 20:16
     - reserved
     - 0
   * - 15:0
     - frame
     - Frame number; 0 for the first frame after reset, then +1 per frame

3.2 Ambient window
------------------

While ``CTRL.RUN`` is 1, the sequencer starts a frame with an ambient
command in cycle ``A``. With the sequencer idle, the ambient command comes
before ``reg_ack`` of the write that sets ``CTRL.RUN`` rises. The pixel
readout answers with 256 beats per partition, the first marked by
``pix_amb_first``. Ambient words with ``pix_amb_valid`` at 0 are ignored,
whatever ``pix_amb_first`` and ``pix_amb_data`` hold. Beats sampled from cycle
``A + 2`` up to and including cycle ``C + 1`` are inside the ambient window,
where ``C`` is the cycle of the frame's close command.

Inside the window, each partition numbers the beats that it accepts:

* A valid beat with ``pix_amb_first`` set is accepted as beat 0 of a new
  refresh. If a refresh was in progress, that refresh ends short.
* Each further valid beat is accepted as the next beat, up to beat 255,
  which completes the refresh.
* Valid beats before the first mark of the window, past beat 255, or
  outside the window are dropped and counted as *beats dropped*.
* When the window closes on a refresh in progress, that refresh ends short.
  A new window always waits for a new first mark.

An accepted beat ``k`` updates the means of pixels ``8k`` to ``8k+7`` and
their thresholds (section 4). When beat ``32z + 31`` is accepted, the
partition reports zone ``z`` with the sum of the 256 new means of that zone.
When a refresh ends short, every zone of it not yet reported is reported
with the short flag.

The top collects reports only between an ambient command and the close
command of that frame. The latest report of each partition and zone counts.
The frame's ambient phase ends in one of three ways:

1. Every partition has reported every zone, none short: the close command
   follows with aborted = 0, 9 cycles after the beat that completes the set,
   and the schedule is computed (section 3.4).
2. A short report arrives: the close command follows with aborted = 1, 8 or
   9 cycles after the beat that ends a refresh short.
3. ``AMB_TIMEOUT`` cycles pass: the close command follows in cycle
   ``A + AMB_TIMEOUT`` with aborted = 1. A value of 0 acts as 1.

The earliest of these closes the frame. When two endings fall in one cycle,
a short report wins over a complete set of reports, and both win over the
time-out. Only reports of beats sampled up to cycle ``C - 9`` count in the
loads (section 3.4).
``AMB_TIMEOUT`` is read at the ambient command and ``SHOT_LEN`` at each fire
command, so a write during a frame takes effect from the next ambient or
fire command.

After an aborted frame, the ambient window stays closed for a hold-off of
32 cycles, and every report that arrives then is discarded. The next ambient
command is issued in cycle ``C + 32`` if ``CTRL.RUN`` is still 1. One bad
refresh therefore costs exactly one frame. An aborted frame fires no shot.

3.3 Shots
---------

After a complete ambient phase the sequencer fires eight shots in the frame's
firing order. Shot ``i`` starts with a fire command in cycle ``F_i``, with
zone = ``FIRING_ORDER[i]`` and shot = ``i``. Events sampled from cycle
``F_i + 2`` to ``F_i + 1 + SHOT_LEN`` are inside that shot's window. Before
the window opens, every partition's remaining quota is loaded with its
``PART_QUOTA``, and the rotating lane order starts again at lane 0.

The first fire command comes at most 38 cycles after the last beat accepted
by any partition, so that the quotas reach all partitions within the
requirement's 40 cycles of that beat. The threshold copies of every accepted
beat are written before the first window opens. The next shot starts in
cycle ``F_{i+1} = F_i + SHOT_LEN + 4``. After shot 7, the next frame's
ambient command follows in cycle ``F_7 + SHOT_LEN + 4`` if ``CTRL.RUN`` is
still 1; otherwise the sequencer stops. Clearing ``CTRL.RUN`` never cuts a
frame short.

3.4 Schedule
------------

From the reports of a complete ambient phase, the top computes:

* Zone load ``z``: the sum over partitions of the zone sums of zone ``z``
  (27 bits).
* Partition load ``p``: the sum over zones of partition ``p``'s zone sums
  (27 bits).
* Ranking: zones ordered by load, heaviest first; equal loads are ordered by
  zone number, lowest first.
* Firing order: ranks 0, 7, 1, 6, 2, 5, 3, 4, so that heavy and light zones
  alternate.
* Partition quota: ``QUOTA_TABLE[n]``, where ``n`` is the number of
  ``LOAD_LEVEL`` registers (0 to 6) that the partition's load exceeds
  strictly.

These results are readable in ``ZONE_LOAD``, ``PART_LOAD``,
``FIRING_ORDER`` and ``PART_QUOTA`` once the first fire command of the frame
has been issued, and keep their values until the next complete ambient phase.
Between the close command of a complete frame and its first fire command,
their values are being computed and are not defined.

``LOAD_LEVEL`` and ``QUOTA_TABLE`` are read once per complete frame, between
its close and its first fire command. A write acknowledged before the close
counts in that frame. A write in flight at that time counts in that frame or
in the next.

4. Running mean and threshold
=============================

Each pixel has a 16-bit running mean in 8.8 fixed point. Beat ``k`` updates
pixels ``8k`` to ``8k+7`` with their counts, eight pixels at once:

* ``target = count << 8``
* ``diff = target - mean`` (17 bits, signed)
* ``step = diff > 0 ? (diff + 2**SHIFT - 1) >>> SHIFT : diff >>> SHIFT``
* ``mean = mean + step``

The positive step is rounded up, so a constant count drives the mean to
exactly ``count << 8`` from above and from below. While the partition's
first-refresh flag is set, the update loads ``mean = target`` instead. The
flag is set by reset and cleared when a refresh completes (beat 255
accepted). A refresh that ends short leaves the flag as it was.

Each update uses the newest mean of its pixel, including updates of earlier
beats still in the pipeline, so beats of a restarted refresh that meet an
earlier beat on one address give the same means as if they had been spaced
out. The new means give the new thresholds of the same eight pixels
(section 2.1), which all four threshold copies store.

5. Registers
============

5.1 Register port protocol
--------------------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until it sees ``reg_ack`` high.
2. The block performs the access in the core and raises ``reg_ack``. After a
   read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises ``reg_req`` again only once
   ``reg_ack`` is low.

Counted from the ``reg_clk`` edge that launches ``reg_req``, with ``clk`` at
its rated frequency, ``reg_ack`` rises 5 or 6 ``reg_clk`` periods after
``reg_req`` rises from idle, and falls at most 4 periods after ``reg_req``
falls. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low.

Every register is 32 bits wide and addressed by word. A read of an unused
address returns 0 and a write to it or to a read-only register has no
effect. Write data bits outside a register's fields have no effect; no field
takes bits 31 to 27, so ``reg_wdata[31:27]`` is not read. No register has a
side effect on read, so an access that is repeated after a reset (section 6)
is harmless. A write takes effect in the core no later than ``reg_ack``
rises. A write to ``BREAKPOINT`` or ``SHIFT`` reaches every partition in the
same cycle.

5.2 Register map
----------------

The registers are listed below. Fields not shown read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4754_010F
     - [31:16] 0x4754, [15:8] version 1, [7:0] ``NUM_BREAKPOINTS``
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: start frames
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - [0] busy, 1 while the phase is not idle, [3:1] phase (0 idle,
       1 ambient, 2 schedule, 3 shots, 4 hold-off), [6:4] current shot (0
       outside the shots). Phase and shot change in the cycle of the command
       that begins the phase: ambient 1, close 2 or 4, fire 3. The phase
       returns to 0 in the cycle in which the next ambient command would come.
   * - 0x0003
     - ``SHIFT``
     - RW
     - 3
     - [2:0] mean shift
   * - 0x0004
     - ``AMB_TIMEOUT``
     - RW
     - 1024
     - [15:0] cycles from the ambient command to an abort
   * - 0x0005
     - ``SHOT_LEN``
     - RW
     - 256
     - [15:0] shot window in cycles; 0 acts as 1
   * - 0x0006
     - ``SNAPSHOT``
     - WO
     - 
     - A write of any value copies every status counter
   * - 0x0007
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames started, [31:16] frames aborted (both wrap)
   * - 0x0010 + i
     - ``BREAKPOINT[i]``
     - RW
     - 0xFFFF
     - [15:0] breakpoint, ``i < NUM_BREAKPOINTS``
   * - 0x0020 + q
     - ``QUOTA_TABLE[q]``
     - RW
     - 0xFFFF
     - [15:0] quota for load level count ``q``, 0 to 7
   * - 0x0028 + l
     - ``LOAD_LEVEL[l]``
     - RW
     - 0x7FF_FFFF
     - [26:0] load level ``l``, 0 to 6
   * - 0x0030 + z
     - ``ZONE_LOAD[z]``
     - RO
     - 0
     - [26:0] load of zone ``z``
   * - 0x0038 + p
     - ``PART_LOAD[p]``
     - RO
     - 0
     - [26:0] load of partition ``p``
   * - 0x0040
     - ``FIRING_ORDER``
     - RO
     - 0
     - [3i+2:3i] zone of shot ``i``
   * - 0x0048 + p
     - ``PART_QUOTA[p]``
     - RO
     - 0
     - [15:0] quota of partition ``p``
   * - 0x0100 + 16p + n
     - ``STAT[p][n]``
     - RO
     - 0
     - Snapshot of status counter ``n`` of partition ``p`` (section 5.3)

With the reset values every breakpoint is above every mean, so every
threshold is 0 and every checked event qualifies, and every partition's
quota is 0xFFFF.

5.3 Status counters
-------------------

Each partition keeps the 32-bit counters below, which wrap. They are read
only through their snapshot copies: a write to ``SNAPSHOT`` copies every
counter of every partition in one and the same cycle, so the copies agree
with each other and are never torn. Counting goes on during the copy. The
snapshot of *qualified* always equals the sum of *granted*, *dropped busy*
and *dropped quota*.

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts
   * - 0
     - events checked
     - Valid events sampled inside a shot window
   * - 1
     - events qualified
     - Checked events whose count is at least the threshold
   * - 2
     - events granted
     - Qualified events granted a converter
   * - 3
     - dropped busy
     - Qualified events whose lane had no free converter
   * - 4
     - dropped quota
     - Qualified events refused for quota
   * - 5
     - events outside
     - Valid events sampled outside every shot window
   * - 6
     - beats accepted
     - Beats accepted into a refresh
   * - 7
     - beats dropped
     - Valid beats not accepted
   * - 8
     - flags
     - [0] first-refresh flag, [1] the last refresh ended short

6. Resets
=========

6.1 Core reset ``rst_n``
------------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``, followed by a distribution pipeline of D = 2
stages to the top's logic and to every partition. Counted in ``clk`` cycles
from the cycle in which ``rst_n`` falls:

* From cycle D + 2 = 4 until the reset ends, ``cnv_assign`` and
  ``emit_cmd`` are all zero and pixel inputs are ignored.
* The reset ends at the latest in cycle D + 3 = 5 after ``rst_n`` rises.
  Then every ``clk`` register holds its reset value, ``CTRL.RUN`` is 0, the
  ambient and shot windows are closed and each partition's first-refresh
  flag is set. The mean and threshold memories keep their contents.

A core reset alone leaves the ``reg_clk`` side running. A transfer that has
not been acknowledged when ``rst_n`` falls is performed again once the core
reset has ended, and is then acknowledged. A transfer acknowledged before
``rst_n`` falls is not performed again. If the host still holds that
transfer's ``reg_req`` high when the reset ends, ``reg_ack`` rises again and
stays high until ``reg_req`` falls. If the host has lowered ``reg_req`` after
that acknowledge and, seeing ``reg_ack`` low, raises it for its next transfer,
that transfer is a new one: it is performed once the core reset has ended,
and then acknowledged.
The ``reg_clk`` side accepts the core's acknowledge only when it is seen
high on two successive ``reg_clk`` edges and the core is not in reset, and
it clears its acknowledge synchronizer while the core is in reset, so an
acknowledge cut short by the reset is discarded.

6.2 Register port reset ``reg_rst_n``
-------------------------------------

``reg_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``reg_clk``. Once it falls, ``reg_ack`` falls at the first
``reg_clk`` edge (section 6.3) and the rest of the ``reg_clk`` side of the
handshake is cleared at the second. The core sees the request fall,
finishes an access already started and drops its acknowledge. An access in
progress when ``reg_rst_n`` falls may or may not have been performed, and is
never acknowledged: the host repeats it. A request first sampled at the
first ``reg_clk`` edge after ``reg_rst_n`` falls counts as in progress,
because a host synchronous to ``reg_clk`` launched it before the reset. From
the second edge on, requests are not accepted until the reset has ended. A
request still high when the reset ends is taken as a new transfer.
``reg_rdata`` holds a register that neither reset clears.

6.3 Both resets
---------------

``reg_ack`` falls at the first ``reg_clk`` edge after either reset is
asserted and stays low until both have ended. Each reset must be held low
for at least 40 ns, which is four ``reg_clk`` periods and more than 16
``clk`` cycles. A request raised in the first ``reg_clk`` cycle after a
reset ends is accepted and completes normally.

7. Test
=======

In scan shift, ``test_mode`` is 1, which bypasses both reset synchronizers
and opens every clock gate, and ``scan_en`` selects the scan path. The
tester drives ``clk`` and ``reg_clk`` from one source, in phase, at 100 MHz.
There are eight chains. Chain ``k`` runs from ``scan_in[k]`` on the west
edge through the top's own flip-flops, then through chain ``k`` of
partitions 0 to 7 in order, to ``scan_out[k]`` on the east edge. The
``reg_clk`` flip-flops stand at the head of chain 0, followed by a lockup
latch; each partition's chain ends on a lockup latch. SRAM write enables are
forced off while ``scan_en`` is 1.

``test_mode`` may change only while both resets are asserted. With
``test_mode`` at 1 and ``scan_en`` at 0 the design runs its functional
logic with these differences:

* The partitions leave a core reset two ``clk`` cycles after ``rst_n``
  rises, since no synchronizer stands in the way. The register port leaves
  its reset as ``reg_rst_n`` rises, and a request raised at once completes
  in the same number of ``reg_clk`` periods as one from idle.
* Every clock gate is open, so the status copies follow their counters with
  no snapshot, and ``reg_rdata`` follows the register last read without a
  new request.
* Every register that only a clock gate enables loads in every cycle. In
  each partition the breakpoints and the shift then follow
  ``ctl_cfg_data`` and the zone sums are not defined (section 8.4), so the
  thresholds, the ranking, the quotas and the emitter commands are not
  those of functional operation.

8. Partition ``genk_strip``
===========================

8.1 Ports
---------

The partition has the ports below. Its pixel and converter ports are those
of its strip in section 1.1; the others connect only to the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's distribution pipeline
   * - ``pix_amb_valid``, ``pix_amb_first``
     - in
     - 1, 1
     - Ambient beat valid and first mark
   * - ``pix_amb_data[63:0]``
     - in
     - 64
     - Eight ambient counts
   * - ``pix_evt[63:0]``
     - in
     - 64
     - Four event lanes
   * - ``cnv_assign[191:0]``
     - out
     - 192
     - Sixteen converter words
   * - ``ctl_amb_open``
     - in
     - 1
     - Ambient window
   * - ``ctl_shot_open``
     - in
     - 1
     - Shot window
   * - ``ctl_quota_load``
     - in
     - 1
     - Load the remaining quota and restart the lane rotation
   * - ``ctl_quota[15:0]``
     - in
     - 16
     - Quota, read with ``ctl_quota_load``
   * - ``ctl_cfg_write``
     - in
     - 1
     - Configuration write strobe
   * - ``ctl_cfg_addr[4:0]``
     - in
     - 5
     - 0 to 14: breakpoint; 15: shift. A write to 16 to 31 has no effect
   * - ``ctl_cfg_data[15:0]``
     - in
     - 16
     - Configuration value
   * - ``ctl_snapshot``
     - in
     - 1
     - Copy every status counter
   * - ``ctl_stat_sel[3:0]``
     - in
     - 4
     - Status counter to read back (section 5.3). Values 9 to 15 read
       as 0
   * - ``load_valid``
     - out
     - 1
     - Zone report strobe
   * - ``load_zone[2:0]``
     - out
     - 3
     - Zone of the report
   * - ``load_short``
     - out
     - 1
     - The zone's refresh ended short; ``load_sum`` is then 0
   * - ``load_sum[23:0]``
     - out
     - 24
     - Sum of the zone's 256 means
   * - ``stat_data[31:0]``
     - out
     - 32
     - Snapshot copy selected by ``ctl_stat_sel``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan enable and test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - Scan chains

8.2 Partition timing
--------------------

Every input and output of the partition is registered at its edge. The
relations below hold at the partition's pins, in the partition's cycles.

* A beat or event sampled in cycle ``c`` is inside the ambient or shot window
  if ``ctl_amb_open`` or ``ctl_shot_open`` is sampled high in the same cycle
  ``c``.
* A granted event sampled in cycle ``c`` drives ``cnv_assign`` in cycle
  ``c + 5``.
* ``ctl_quota_load`` sampled in cycle ``q`` sets the remaining quota and the
  rotation seen by every event sampled in cycle ``q + 1`` or later; the top
  samples it at least one cycle before the shot window opens.
* ``ctl_cfg_write`` sampled in cycle ``w`` is used by every beat sampled in
  cycle ``w + 1`` or later.
* ``ctl_snapshot`` sampled in cycle ``s`` copies the counters as they stand
  after the events and beats sampled up to cycle ``s``. The copy is
  complete for a ``ctl_stat_sel`` sampled in cycle ``s + 5`` or later.
* ``stat_data`` in cycle ``t + 2`` holds the copy selected by
  ``ctl_stat_sel`` in cycle ``t``.
* The thresholds of a beat sampled in cycle ``c`` are seen by events sampled
  in cycle ``c + 5`` or later. The top opens no shot window earlier.
* ``load_valid`` is high for one cycle per report, at most one report a
  cycle. The report of zone ``z`` leaves at most 8 cycles after beat
  ``32z + 31`` is sampled; short reports leave at most 12 cycles after the
  event that ended the refresh, and at most 13 when a complete report
  leaves in between.
* ``rst_n`` sampled low in cycle ``c`` clears every register at the end of
  that cycle; ``cnv_assign`` and ``load_valid`` are zero from cycle ``c + 1``
  until the reset is released.
* After a reset the remaining quota is 0, so every qualified event before
  the next quota load is dropped for quota.

The partition has no ``reg_clk`` logic. The top synchronizes the core reset,
so the partition's reset is synchronous.

8.3 Short refreshes in quick succession
---------------------------------------

A refresh can end short while the short reports of an earlier one are still
waiting. A short report of zone ``z`` that leaves after the event that ended
a refresh counts for that refresh. A zone that several such refreshes need
is therefore reported once for all of them, and a zone is never reported
short twice for one refresh. The order in which waiting zones leave is free.

8.4 Test mode
-------------

``test_mode`` may change only while ``rst_n`` is low. With ``test_mode`` at 1
and ``scan_en`` at 0 every clock gate of the partition is open. The means,
thresholds, grants and the timing of every report are then as in functional
operation, with these differences:

* Every breakpoint register and the shift take ``ctl_cfg_data`` in every
  cycle, as if it were written to each of them, whatever ``ctl_cfg_write``
  and ``ctl_cfg_addr``.
* ``stat_data`` in cycle ``t + 2`` holds the counter selected in cycle
  ``t`` as it stood after the samples up to a cycle from ``t - 8`` to
  ``t``. ``ctl_snapshot`` has no effect.
* ``load_sum`` is not defined.
