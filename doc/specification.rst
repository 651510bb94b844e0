==========================
Genk-TDS specification
==========================

Genk-TDS schedules the time-to-digital converters of a 16,384-pixel SPAD
flash lidar sensor. The sensor has eight column strips of 2,048 macro-pixels
and eight emitter zones. Between shots, each strip's ambient counts refresh a
running mean per macro-pixel, and each mean is mapped to a coincidence
threshold for its pixel. During a shot, events that reach their pixel's
threshold are granted to converters, within a per-shot quota that the top
sets from the measured ambient load of each strip. The block is built in
ASAP7 at 900 MHz as one top level, ``genk_tds``, and one partition,
``genk_strip``, which is placed eight times.

The ports, registers and cycle relations are specified in the *Genk-TDS port
interface*. This document gives the structure, the clocking, the floorplan
and the budgets from which the implementation is derived.

1. Overview
===========

1.1 Names
---------

The names below are used by the RTL, the constraints, the flow, the
testbench and the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``genk_tds``
   * - Partition, eight instances ``g_strip[p].u_strip``
     - ``genk_strip``
   * - Core clock
     - ``clk``, 900 MHz in ``func``, 100 MHz in ``shift``
   * - Register port clock
     - ``reg_clk``, 100 MHz, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift)
   * - Port groups
     - ``pix_*`` (pixel readout), ``cnv_*`` (converter bank), ``emit_*``
       (emitter driver), ``reg_*`` (register port)
   * - Sizing parameter
     - ``NUM_BREAKPOINTS``, a package constant
   * - 1 GHz speed grade (section 7.6)
     - ``genk_strip_1ghz``, ``genk_tds_1ghz``

1.2 Throughput and latency
--------------------------

The requirements are met by construction as listed below. Each figure is
measured at the ports by the testbench.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Limit
     - Design
   * - Events per cycle per partition
     - 4
     - 4 (one per lane, no stall)
   * - Conversion interval per converter
     - 20 cycles
     - 20 cycles
   * - Event to assignment, south pin to north pin
     - 6 cycles
     - 5 cycles
   * - Last ambient beat to quota at every partition
     - 40 cycles
     - first fire command at most 38 cycles after the beat
   * - Grant loop
     - 1 cycle
     - 1 cycle

The 1 GHz speed grade keeps every figure of this table (section 7.6).

2. Partition ``genk_strip``
===========================

2.1 Units
---------

A partition contains the units below, in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - Ambient intake
     - Registers the 64-bit beat, numbers beats 0 to 255 from a first mark,
       drops and counts the rest
     -
   * - Estimate update
     - Read-modify-write of eight 16-bit means a cycle, with forwarding of
       means still in the pipeline
     - four ``fakeregfile_128x64`` (1R1W)
   * - Threshold mapper
     - Counts the breakpoints not above each mean and writes eight 4-bit
       thresholds to every copy
     - breakpoints in flip-flops; four ``fakeram7_256x32`` (single port)
   * - Event qualifier
     - Lane ``L`` reads copy ``L`` and compares the event count with the
       pixel's threshold
     -
   * - Converter allocator
     - Grants qualified events to 16 converters within the shared quota
     -
   * - Load reporter
     - Sums the new means of each zone and reports them to the top
     -
   * - Status
     - Configuration registers, status counters and their snapshot copies
     -

2.2 Estimate memory layout
--------------------------

Beat ``k`` carries pixels ``8k`` to ``8k+7``. Pixels 0 to 3 of the beat are
held in estimate memory ``2*k[0]`` and pixels 4 to 7 in memory
``2*k[0]+1``, at word ``k[7:1]``, each 64-bit word holding four 16-bit means.
Consecutive beats therefore alternate between the two pairs of memories.
Every word is read and written once per refresh.

A beat reads its two words, computes the new means and writes them back a
fixed number of cycles later. A first mark can restart the refresh at any
time, so a later beat can read a word that an earlier beat has not yet
written, or read it in the very cycle of its write, for which the macro gives
no result. Every read address is therefore compared with the addresses of
the beats in flight, and the newest mean is forwarded in place of the memory
output. Writes are enabled by an accepted flag that travels with the beat,
not by the window, so the last beats of a refresh are written after the
window has closed.

2.3 Event path
--------------

The event path has five register stages, as shown in the table below. An
event at the partition's south pin in cycle 0 is on ``cnv_assign`` in cycle
5. No stage can be added, because the requirement's limit is 6 cycles at the
top's pins and the top adds none.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - Lane word registered at the south edge
   * - 2
     - Threshold copy read at ``addr[10:3]``
   * - 3
     - Nibble ``addr[2:0]`` selected and compared: qualified
   * - 4
     - Converter granted
   * - 5
     - Assignment registered at the north edge

2.4 Grant loop
--------------

A grant in cycle ``t``, a converter freed in cycle ``t`` and the quota left
after cycle ``t`` are all seen by the events of cycle ``t + 1``. The four
lanes share one remaining-quota count and are visited in rotating order. To
keep the loop within one cycle, the remaining quota is held beside the count
as registered flags (at least 1, 2, 3 and 4 left), so the grant decision
never waits for a 16-bit subtraction.

3. Top ``genk_tds``
===================

3.1 Units
---------

The top contains the units below. All run on ``clk`` except the ``reg_clk``
side of the register port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Register port
     - ``reg_clk`` side of the four-phase handshake: holds address and data,
       raises the request level, filters the acknowledge
   * - Register block
     - Registers, configuration broadcast to the partitions, snapshot and
       status read-back
   * - Zone scheduler
     - Zone and partition loads, ranking by a pipelined sorting network,
       pairing, quota lookup
   * - Shot sequencer
     - Ambient window, time-out and hold-off, eight shots per frame, the
       emitter command bus, windows and quota loads to the partitions
   * - Reset and clock
     - Reset synchronizers, reset distribution pipeline, clock gate wrappers

3.2 Quota latency budget
------------------------

The table below breaks down the path from the last ambient beat at any south
pin to the quota registers of every partition. The requirement is 40 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Partition intake, read-modify-write, zone sum
     - 6
   * - Load report to the top, registered at both ends
     - 2
   * - Zone and partition loads
     - 3
   * - Sorting network and pairing
     - 7
   * - Quota table lookup
     - 2
   * - Quota broadcast to the partitions, registered at both ends
     - 3
   * - Total
     - 23

The sequencer holds every shot window closed until the threshold copies of
the last beat have been written, so a copy is never read and written in one
cycle.

4. Clocks, resets and test
==========================

4.1 Clocks
----------

``clk`` serves the whole top and every partition. ``reg_clk`` serves only
the ``reg_clk`` side of the register port. The two domains meet at one
crossing: a request level synchronized into ``clk``, the held address and
data qualified by it, and an acknowledge level synchronized back, which
qualifies the held read data. Synchronizers are instantiated through a
wrapper module. The constraints bound each crossing by a maximum delay of
one ``clk`` period and remove its hold check.

The top's clock enters at the west edge, where a root buffer beside the port
drives both the top's own tree and the spine driver. The partitions' clock
pins lie at the middle of their west edges, on the line of the clock port,
so the spine runs straight along the row at their mean height and no channel
needs a vertical branch. The spine driver stands in the channel between
partitions 3 and 4 and feeds four taps, which stand in the channels between
partitions 0 and 1, 2 and 3, 4 and 5, and 6 and 7. Each tap drives the clock
pins of the two partitions beside it, and no tap hangs on another, so every
partition lies behind three buffers and about 285 um of wire. The root, the
spine driver, the taps, the delay ahead of the top's own tree and that tree
are SLVT, like the partitions' trees. The spine's long wires scale less from
the slow corner to the fast one than the buffers do, so a partition's
registers, balanced to the top's mean at SS, are 15 to 20 ps behind it at
FF. With an LVT tree at the top the offset was 28 ps, and every pixel input
needed hold delay at the top. The spine's nets and the root nets of
the top's own tree are routed at double spacing, and no layer is reserved
for them. The lower levels of the tree keep single spacing, because the 64
gated trees of the zone scheduler all cross the south of the west region,
where double spacing made global routing overflow.

Once the tree is timed at the slow corner, each tap is tried with every size
of a list of five buffers, the latest tap at its fastest sets the aim, and
each tap keeps the size that comes nearest it. Because a tap is 5 um from
one of its pins and 31 um from the other, the two partitions of a pair
differ by 2 to 5 ps. Delay buffers ahead of the top's own tree then bring
its registers to the mean arrival at the partitions' pins plus the latency
inside a partition, which is taken from the partition's timing view. The
``reg_clk`` tree is delayed to the same mean, because scan shift times both
clocks from one source. The extracted spine reaches the partitions' pins in
104 to 110 ps at SS. Inside the partition, the clock pin is at the middle
of the west edge, and the partition's own tree balances its south-edge and
north-edge port registers.

Port budgets count from the mean clock arrival at the registers, so every
port register of the top and of the eight partitions must be clocked at one
time. The clock budgets below are checked by flat timing after the base
clock tree, before it is frozen.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Reason
   * - Port register arrival
     - within 25 ps of the mean at SS
     - Port budgets count from the mean
   * - Insertion delay
     - at most 350 ps
     - The 5% derate costs 5% of it on every port path

The 1 GHz speed grade keeps both budgets (section 7.6).

4.2 Resets
----------

Each reset is asserted asynchronously and released synchronously in its own
domain by a two-stage synchronizer, whose flip-flops are the only ones with
an asynchronous clear. The core reset reaches the top's logic and every
partition through a distribution pipeline of D = 2 stages, so the partition
receives a synchronous reset. The port rules during and after each reset are
given in the port interface, section 6. Every reset must be held for at
least 40 ns, which covers four ``reg_clk`` periods and 36 ``clk`` cycles, and
so clears both synchronizers, the distribution pipeline and the handshake.

The ``reg_clk`` side keeps its own synchronized view of the core reset. While
the core is in reset it clears the acknowledge synchronizer and its
two-edge filter and holds ``reg_ack`` low, so an acknowledge cut short by a
core reset is discarded and the request is performed again after the reset.

A reset asserted near a clock edge would reach every flip-flop and clock
gate enable that reads it at once, and each can resolve on its own. Each
synchronizer therefore also gives a registered view of its reset, a plain
flip-flop behind the last stage that falls at the first edge after the
assertion and rises one edge after the last stage. Apart from the core
synchronizer's own distribution stage, only ``reg_ack`` reads a synchronizer's
last stage directly, so that it falls at the first ``reg_clk`` edge after
either reset is asserted. Every other decision of the ``reg_clk`` side, and
both of its clock gate enables, read the registered views. The transfer is
acknowledged when ``reg_ack`` rises, and the request level and the done flag
follow ``reg_ack`` one edge later, so a transfer stays pending with its own
held command until the host has seen its acknowledge. A released flag
records that ``reg_req`` has been seen low since that acknowledge: a request
still held from the acknowledged transfer gets ``reg_ack`` again after a core
reset, and one raised after the release is captured as a new transfer once
the done flag has ended. A core reset keeps the three flags, and a port
reset clears them.

Every register group behind a clock gate must see its reset. The clock gate
wrapper therefore enables the gate while its reset is asserted.

4.3 Scan
--------

ASAP7 scan flip-flops have no asynchronous reset, so all logic except the
reset synchronizers uses a synchronous reset. In ``shift``, ``test_mode``
bypasses the reset synchronizers and sets the test enable of every clock
gate, and ``scan_en`` selects the scan path. There are eight chains at the
top; chain ``k`` runs from ``scan_in[k]`` at the west edge through the top's
flip-flops and then through chain ``k`` of partitions 0 to 7 in order, and
leaves at ``scan_out[k]`` on the east edge. Each partition chain ends on a
lockup latch. The ``reg_clk`` flip-flops stand at the head of chain 0,
followed by a lockup latch. Placement stitches each chain in a serpentine,
and once the clock tree stands each run of registers on one clock is
reordered so that the registers of one leaf follow one another. A scan path
within a leaf then needs no hold delay, and only the paths between leaves
are padded. In ``shift`` the tester drives ``clk`` and
``reg_clk`` from one source in phase, and the shift constraints time the two
clocks together. SRAM write enables are forced off while ``scan_en`` is high.

The shift constraints hold ``test_mode`` at 1 and leave ``scan_en`` free, so
both the shift and the capture paths of each scan flip-flop, and its scan
enable pin, have setup and hold checks at 100 MHz. With the synchronizers
bypassed, ``rst_n`` and ``reg_rst_n`` are timed in shift as inputs on
``clk`` and ``reg_clk`` with the test pins' budget of 20% of the period.
Functional timing holds both test pins at 0 and takes both resets as
asynchronous inputs, bounded to one ``clk`` period with no hold check.

Clock gates are instantiated through a wrapper around the kit's integrated
clock gate for every register group with an enable: estimate pipeline,
mapper, load reporter, event lane registers, configuration registers and
scheduler datapath.

5. Floorplan
============

5.1 Partition
-------------

The partition is a tall rectangle. Its SRAM column stands flush with the
east edge, all eight macros in orientation R0 with their pins facing west
into a logic strip of 15.9 um. The four estimate memories (33.6 um each)
form the south part of the column and the four threshold copies (42.0 um
each) the north part. The estimate memories are stacked in the order 0, 2,
1, 3 from the south, because memories m and m + 2 feed one read mux and take
the same write data, so no read or write bit runs past a whole memory. Logic
follows the data from south to north: intake and lane registers at the south
edge, estimate update, mapper and load reporter beside the estimate
memories, qualifier and allocator beside the threshold copies, assignment
registers at the north edge.

A band of 10.8 um along the south and north edges holds the pixel input
registers and the converter output registers, with the gates and port
buffers between them and their pins, so that each port net crosses no band
edge. A strip of 3 um along the memory pins is kept free of cells as a
routing channel for the wires that enter the pins. Placement aims at a
density of 0.45, close to the rows' fill, so that the logic spreads along
the strip, whose vertical tracks are the scarce resource.

The pins are placed as follows: ``pix_*`` on the south edge, ``cnv_assign``
on the north edge, ``ctl_*``, ``load_*``, ``stat_*``, ``clk``, ``rst_n``,
``scan_in``, ``scan_en`` and ``test_mode`` on the west edge, ``scan_out`` on
the east edge. The partition routes on M1 to M5, and M5 crosses over the
column.

The plan's first area estimate is given below, with the outline that the
flow derives from the netlist. The flow sizes the core from the cell area
with scan and lockup latches, an allowance of 8% for the clock tree and
repair, the taps and the memories, at 54% utilization, and keeps the column
height of 302.4 um plus two bands of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - SRAM macros, 4 x 280.9 + 4 x 351.1
     - 2,528
   * - Standard cells, 22,000 at 0.12 um2 with scan, tree and repair
     - 3,400
   * - Core at 54% utilization (cells, taps and macros over the core)
     - 11,000
   * - Outline, column of 302.4 um plus south and north bands
     - about 34 x 324 um

.. list-table::
   :header-rows: 1

   * - Item
     - Derived from the netlist
   * - Standard cells at synthesis
     - 10,185 (not 22,000), 1,633 um2 with scan
   * - Core at 54% utilization
     - 25.380 x 322.920 um, 8,196 um2
   * - Outline
     - 25.920 x 324.000 um
   * - Logic strip west of the column
     - 15.9 um
   * - Memory column
     - 8.36 um wide, flush with the east edge, 96 nm between stacked
       memories

The partition holds less than half the planned cells with every unit at
full size, so the outline is narrower than planned. ``NUM_BREAKPOINTS`` is
15, the largest accepted value, and each breakpoint costs about 180 cells,
so no accepted value brings a partition near 22,000 cells. The planned size
in the locked limits is corrected to 20,400 cells, twice the partition as
built.

The routed partition is shown below, south at the bottom, with the memory
column at the east edge and the supply hidden (``make picture``).

.. image:: images/genk_strip.png
   :alt: Routed genk_strip, logic strip on the west and memory column on the east

5.2 Top
-------

The top is a rectangle with the eight partitions in a row, partition 0 at
the west, all in orientation R0, separated by channels of 10 um (the limit
is 12 um). The shared logic region, about 30 um wide, lies at the west end
beside the west-edge pins. Bands of about 12 um along the north and south
edges hold the port buffers, and the north band also holds spare rows for the
repeaters of the emitter bus revision. The plan's die of about 384 x 348 um
assumed partitions 34 um wide. With the derived partition of 25.92 um, the
die is 322.218 x 349.110 um: partitions at x = 30.240 + 36.288 p um and
y = 12.960 um, channels of 10.368 um (10 um rounded up to the placement
grid), a west region of 30.24 um and an east band of 12 um for the scan
outputs. The top routes signals on M2 to M7, over the partitions on M6 and
M7, and uses M8 and M9 for power alone.

5.3 Power grid
--------------

Inside a partition, the grid uses the followpins on M1 and M2 and stripes on
M5, which are the partition's supply pins. The top adds M6 and M7 straps
that meet the partitions' M5 stripes, and an M8 and M9 mesh fed from bumps
on a 43.2 um lattice, VDD and VSS in a checkerboard, each with a 16 um pad
on the two M9 straps of its net beneath it. The partition's abstract gives
each M5 stripe as segments of 5.4 um, the pitch of the top's M6 straps, and
every strap meets one segment of each stripe. The drop analysis attaches a
block's current at the middle of each supply pin shape, so whole stripes
would take each partition's 60 mA at six points. The static IR-drop limit of 2% per rail is shared between the
levels, since their drops add: 0.5% inside a partition and 1.5% in the top.
For the analysis each ``fakeregfile_128x64`` draws 1.5 mW and each
``fakeram7_256x32`` 1.0 mW at full activity.

5.4 Outlines at RTL freeze
--------------------------

The RTL is frozen at commit ``c5135ef``, the last commit that changed it. A
later change of the RTL needs a reason from a sign-off report, a review or a
failing test.

The outlines of both levels at the freeze are given in the table below, as
read from their routed layouts. The partition's core is sized from its
netlist at 54% utilization (section 5.1), and the top's outline follows from
the row of partitions, the channels and the bands (section 5.2).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``genk_strip``
     - 25.920 x 324.000
     - 8,398
     - 25.380 x 322.920
     - 8,196
   * - ``genk_tds``
     - 322.218 x 349.110
     - 112,490
     - 320.058 x 346.950
     - 111,044

6. Port budgets
===============

The top's port budgets are the requirement's, counted from the mean clock
arrival at the port registers. They are given in the table below with the
later revision's figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Revision
   * - ``pix_*`` inputs
     - 444 ps input delay
     - 556 ps
   * - ``cnv_*`` outputs
     - 500 ps output delay
     - 611 ps
   * - ``emit_*`` outputs
     - 556 ps output delay
     - 556 ps, at the east edge
   * - ``reg_*`` data and handshake
     - 5 ns input and output delay on ``reg_clk``
     - unchanged

The partition's budgets are derived from the top's in the table below. The
top's port buffer, the wire across its band and the spread of the port
registers about the mean arrival (at most 25 ps) are allowed 56 ps. The
revision's 112 ps rise is covered by a reserve of 120 ps, written into the
partition's constraints, so a partition that meets them keeps the reserve
without new cells.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Top budget
     - Top's share
     - Reserve
     - Partition budget
   * - ``pix_*`` inputs
     - 444 ps
     - 56 ps
     - 120 ps
     - 620 ps
   * - ``cnv_*`` outputs
     - 500 ps
     - 56 ps
     - 120 ps
     - 676 ps
   * - ``ctl_*`` inputs
     - registered at both ends
     - 
     - 
     - 667 ps (60% of the period)
   * - ``load_*``, ``stat_*`` outputs
     - registered at both ends
     - 
     - 
     - 667 ps (60% of the period)
   * - ``scan_en``, ``test_mode``
     - 20% of the period at the top's pin
     - 20%
     - 
     - 40% of the period

The port registers sit at the partition's south and north edges, so these
paths have far more slack than the reserve.

The minimum delay of the ``ctl_*`` inputs is 20 ps. They come from the top's
registers through its repeaters and reached the partitions' pins at least
37 ps after the top's mean arrival at FF in release 1.1, and the top's hold
check against the partition's timing views holds that minimum. Every other
input keeps a minimum of 0, the pixel inputs because they come from outside
the top.

The 1 GHz speed grade keeps the revision's budgets at the top and the
partition's constraints of 620 ps and 676 ps at its shorter period
(section 7.6).

7. Revision
===========

The next stepping moves the pixel readout and the converter bank behind
longer repeater chains and puts the emitter driver on the east side of the
package. Both revisions are delivered. The revision is built as an ECO on
the routed base databases with the clock tree frozen, and the base stays
buildable as it is.

7.1 Budgets
-----------

The revision's top budgets are given in the table below. The partition's
budgets follow from them as in section 6, with the top's share of 56 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base, top
     - Revision, top
     - Revision, partition
     - Partition constraints
   * - ``pix_*`` inputs
     - 444 ps
     - 556 ps
     - 612 ps
     - 620 ps
   * - ``cnv_*`` outputs
     - 500 ps
     - 611 ps
     - 667 ps
     - 676 ps
   * - ``emit_*`` outputs
     - 556 ps, west edge
     - 556 ps, east edge
     - 
     - 

The partition's constraints were written with the reserve of section 6, so
their 620 ps and 676 ps already hold the revision's 612 ps and 667 ps, and
the partition's routed database passes into the revision unchanged. Its
revision stage times the base database against those constraints and stops
if a port path fails. The top's revision constraints keep every base
constraint and set the two new budgets on ``pix_*`` and ``cnv_*``.

7.2 Frozen parts
----------------

The following stay as in the routed base database:

* the RTL, frozen at commit ``c5135ef``, and the base's scripts, constraints
  and make targets,
* the clock tree, with its cells, their masters, places and orientations,
  and every sink on the same tree net,
* the outlines of both levels, and every pin of both levels except the 32
  ``emit_cmd`` pins of the top,
* the 32 ``emit_cmd`` registers at the north-west corner of the west region,
  and every other cell of the base, which is neither moved, resized nor
  removed,
* the partition as a whole.

7.3 Emitter bus at the east edge
--------------------------------

Each ``emit_cmd`` pin moves from the west edge to the east edge on the same
M4 track, so the order is unchanged: ``emit_cmd[0]`` at y = 347.100 um,
then every 0.384 um down to ``emit_cmd[31]`` at y = 335.196 um, above
``scan_out[7]`` at 334.908 um. The bus leaves each bit's port buffer at the
north-west corner and runs east along the north band, about 290 um from
the west end of the band to the pin.

The repeaters are chosen from the wire's resistance and capacitance and the
buffers' slow-corner LVT tables. M6 has 11.9 ohm and 0.176 fF per um and M4
20.3 ohm and 0.189 fF per um. Each stage is taken as the buffer's table
delay at its wire and next input load plus the distributed wire delay
(0.38 rcL\ :sup:`2` + 0.69 rL C\ :sub:`in`), and its output slew as the
table's slew combined with 2.2 times the wire delay. The figures for the
290 um bus are given in the table below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Segments
     - Delay on M6
     - Slew on M6
     - Delay on M4
     - Slew on M4
   * - ``BUFx6f``
     - 1
     - 134 ps
     - 187 ps
     - 195 ps
     - 303 ps
   * - ``BUFx6f``
     - 2
     - 120 ps
     - 69 ps
     - 154 ps
     - 95 ps
   * - ``BUFx6f``
     - 3
     - 129 ps
     - 44 ps
     - 153 ps
     - 54 ps
   * - ``BUFx12f``
     - 2
     - 102 ps
     - 55 ps
     - 136 ps
     - 86 ps
   * - ``BUFx4f``
     - 2
     - 143 ps
     - 90 ps
     - 178 ps
     - 113 ps

Two ``BUFx6f_ASAP7_75t_L`` repeaters a bit split the bus into two segments
of 145 um, the last ending at the pin. One segment leaves the slew near or
above the limit of 250 ps, and a third segment only adds delay. The
stronger ``BUFx12f`` would gain 18 ps for 1.8 times the area and twice the
input load on the port buffer, and the path has far more slack than that
(+304.7 ps at the west edge in the base, +182.2 ps with the repeaters after
extraction, run 017; +321.5 ps and +204.2 ps on the release 1.1 base, run
011). The repeaters stand at
x = 32.2 um and x = 177.2 um, in the band row of their bit, counted from
the north. The ECO script finds the rows and a free gap in each by query,
so no base cell moves, and the router then chooses M6 for the long
segments. The bus is repaired only if it still fails setup, slew or
capacitance on global routes, and the script stops rather than repair the
rest of the top.

The routed revision is shown below (``make picture``). The bus pins stand
at the north end of the east edge, and the bus runs along the north band.

.. image:: images/genk_tds_eco.png
   :alt: Routed genk_tds revision, emit_cmd pins at the north end of the east edge

7.4 Cell count
--------------

Cells added or moved are counted against 3% of that level's own standard
cells in the routed base database. The count leaves out tap and filler
cells, and at the top it leaves out the partitions, which are macros there.
The routed base with its spare groups gives 13,098 cells in a partition and
28,141 at the top (run 018 in ``runs/``), so the allowance is 392 cells in a
partition and 844 at the top, rounded down. A cell counts once whether it is
added, removed, resized or moved. The revision adds 64 repeaters at the top
and changes nothing in the partition (run 011).

7.5 Build and sign-off
----------------------

``make eco-strip eco-top`` builds the revision from the routed base
databases into ``build/genk_strip_eco`` and ``build/genk_tds_eco``. The top's
stage moves the pins, places and wires the repeaters inside one incremental
global route, routes the touched nets in detail, fills the rows again and
writes its own routed database, from which the flow's final stage extracts
the wires and merges the GDS. A change of the RTL or of a test would be a
patch in ``eco/`` applied by make to a copy. None is needed.

Each revision has its own sign-off configuration with the same limits, its
own port budgets and a frozen table against the base's routed DEF:
``genk_strip_eco`` keeps the netlist, placement, clock tree, pins and
layers, and ``genk_tds_eco`` keeps the ports, clock tree, logic, placement,
pins, pin order and outline, with the ``emit_cmd`` pins alone excepted.
The project's own checks of the revision compare the clock trees cell by
cell and sink by sink (``make check-clock-tree-strip check-clock-tree-top``),
count the changed cells against 3% (``make count-cells-strip
count-cells-top``) and prove each revised netlist equal to the base's final
netlist (``make equiv-revision-strip equiv-revision-top``). ``make signoff``
runs both revisions.

7.6 1 GHz speed grade
---------------------

The 1 GHz speed grade is a faster grade of the product as it ships, for the
next stepping of the sensor. It has the revision's interface and function B
(section 10, in the edition of this document that ``make function-b``
writes), and ``clk`` runs at 1.000 GHz in ``func``. The grade is not an
ECO. Both levels are synthesized again from the function-B copy of the RTL
and laid out anew, as the configurations ``genk_strip_1ghz`` and
``genk_tds_1ghz``, each with its own locked limits. The grade keeps the
base's outlines, memories, partitioning, floorplan and spare groups, and
changes nothing in the 900 MHz line.

Throughput and latency are set in cycles, so the figures of section 1.2
hold unchanged. Each converter's pixel edge waits on a delay line that is
fixed in time at 6.67 ns, the 6 cycles of the requirement at 900 MHz, and
the assignment must arrive before it ends. At 1 GHz the 5 cycles from event
to assignment take 5.0 ns and stay inside the delay line.

The pixel readout, the converter bank and the emitter driver are reached
through repeater chains at the same SS corner as the block. Their delays do
not shrink with the period, so the grade keeps the next stepping's budgets
at the top: 556 ps on the ``pix_*`` inputs, 611 ps on the ``cnv_*`` outputs
and 556 ps on the ``emit_*`` outputs. The top's wiring between its pins and
the partition's pins is as short as in the base, so the top's share of
56 ps still holds (section 6) and the partition keeps its constraints of
620 ps and 676 ps. Every port path therefore loses the whole 111 ps of the
shorter period inside the block. The table below gives the time left inside
each budgeted path, which is the period less the budget and the setup
uncertainty of 33 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Level
     - Budget
     - Left at 1.111 ns
     - Left at 1.000 ns
   * - ``pix_*`` inputs
     - ``genk_tds``
     - 556 ps
     - 522 ps
     - 411 ps
   * - ``cnv_*`` outputs
     - ``genk_tds``
     - 611 ps
     - 467 ps
     - 356 ps
   * - ``emit_*`` outputs
     - ``genk_tds``
     - 556 ps
     - 522 ps
     - 411 ps
   * - ``pix_*`` inputs
     - ``genk_strip``
     - 620 ps
     - 458 ps
     - 347 ps
   * - ``cnv_*`` outputs
     - ``genk_strip``
     - 676 ps
     - 402 ps
     - 291 ps

The shorter period takes 111 ps from every setup slack. Release 1.3 closed
at +83.8 ps in the partition, +97.9 ps at the top and +100.0 ps on the
revision's boundary paths in flat timing (run 021), so the same paths
would start about 27 ps, 13 ps and 11 ps short at 1 GHz before synthesis
and repair are run for the new period. SLVT cells made up 14.6% of the
partition and 11.6% of the top in that run.

The 32 ``emit_cmd`` pins stand at the north end of the east edge. Each
keeps the M4 track and the order that the 900 MHz base gives it on the west
edge, so the pins take the places that they have in the revision
(section 7.3). The floorplan
puts the pins there before any cell is placed, and the bus runs from its
registers in the west region across the die through the north band. Its
repeaters are inserted by the layout flow's repair, not taken from the
designed chain of the revision.

The grade's clocks and targets are listed below. Every figure except the
period of ``clk`` in ``func`` is the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk`` in ``func``
     - 1.000 GHz (1.000 ns)
   * - ``reg_clk`` and the register port
     - 100 MHz, 5 ns input and output delay, unchanged
   * - ``clk`` and ``reg_clk`` in ``shift``
     - 100 MHz, unchanged
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold
   * - Corners
     - setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
   * - Clock insertion delay
     - at most 350 ps (section 4.1)
   * - Port register arrival
     - within 25 ps of the mean at SS (section 4.1)
   * - SLVT share
     - at most 32% of the cells of each level
   * - Static IR drop
     - 0.5% inside a partition and 1.5% in the top (section 5.3)

Dynamic power grows with the clock at the same activity per cycle, by
1.000/0.900, or about 11%. A partition's current of 60 mA (section 5.3)
becomes at most about 67 mA (60 mA x 1.000/0.900), since leakage does not
grow with the clock. The static drop of each level rises by at most the
same ratio, against the limits in the table above.

The grade's make and flow settings are new files in ``flow/grade_1ghz/``.
Its constraints, ``constraints/genk_strip_1ghz.sdc`` and
``constraints/genk_tds_1ghz.sdc``, are written by ``scripts/grade_sdc.py``
from the base's, with the period, the crossings' bound of one period and
the top's pixel and converter budgets changed. ``make grade`` runs the
base's targets in a make of its own on the grade's folders and passes the
settings on that make's command line, so no file that the 900 MHz flows
read is changed.

A path that the implementation cannot meet may be changed in the RTL for
the grade alone, with its reason from the grade's slow-corner report. The
change is a second patch applied to the function-B copy, and it must keep
the cycle behaviour of every port, which the function-B testbenches judge.
No such patch is applied. In the grade's sign-off each level's function-B
testbench must meet the release bars of section 8.2.

Both levels met timing by implementation alone: synthesis for 1.0 ns and
a setup repair margin of 20 ps, sized from the paths of the grade's first
build, where every path class gained between the tree's repair and the
final report. Repair put 7 or 8 buffers on each bit of the emitter bus
(232 in all). The table below sets the grade's sign-off figures beside
those of the 900 MHz base. Power is outside the memories,
on each level's own workload at its own period.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_strip``
     - ``genk_strip_1ghz``
     - ``genk_tds``
     - ``genk_tds_1ghz``
   * - Setup at SS
     - +83.8 ps
     - +52.5 ps
     - +111.8 ps
     - +56.8 ps
   * - Hold at FF
     - +8.6 ps
     - +7.7 ps
     - +9.3 ps
     - +8.2 ps
   * - Routed standard cells
     - 13,098
     - 13,431
     - 29,456
     - 29,592
   * - Standard-cell area
     - 1,944.0 um2
     - 1,977.2 um2
     - 4,186.4 um2
     - 4,167.7 um2
   * - SLVT share
     - 14.6%
     - 12.5%
     - 9.3%
     - 9.3%
   * - Power outside the memories
     - 3.440 mW
     - 3.864 mW
     - 1.681 mW
     - 1.762 mW
   * - Static IR drop
     - 0.261%
     - 0.277%
     - 0.926%
     - 1.012%

Flat timing of the grade gives +52.5 ps of setup at SS and +7.7 ps of
hold at FF in ``func`` (+7.7 ps in ``shift``), with a clock insertion of
326.3 ps and the port registers of ``clk`` within 10.3 ps of their mean.
The figures come from the sign-off of release 1.6 (run 028).

8. Verification
===============

8.1 Testbenches
---------------

Each level is verified by a self-checking testbench of its own at its own
ports, written from the *Genk-TDS port interface* and checked in every
cycle against a scoreboard derived from the reference model. The sign-off
command runs each testbench on the RTL and on both netlists of its level,
and measures coverage and mutants with it alone. The two testbenches are
listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - Runs
     - Checked in every cycle
   * - ``genk_tds``
     - ``genk_tb``
     - ``workload``, ``registers``, ``ranking``, ``allocation``, ``mean``,
       ``first_marks``, ``short_reports``, ``timeout``, ``config``,
       ``resets``, ``reset_sweep``, ``test_mode``
     - ``emit_cmd``, ``cnv_assign``, ``reg_ack`` and ``reg_rdata``, with
       the partitions as RTL
   * - ``genk_strip``
     - ``genk_strip_tb``
     - ``workload``, ``thresholds``, ``allocation``, ``shorts``, ``resets``,
       ``status``, ``test_mode``
     - ``cnv_assign`` exactly, ``load_*`` reports by zone, sum and
       deadline, ``stat_data`` exactly, every output after a reset

The partition's testbench drives the ``ctl_*`` inputs as the top may, and
also as the partition's interface allows where the top never does, such as
a reset of one cycle or an event with no quota load before it. Its
``workload`` run refreshes the ambient means once and then fires eight
shots of 256 cycles with four events a cycle on the lanes. It gives the
partition's activity for power, so each copy of the partition counts at
the top with that run's power. Fields that the interface leaves open are
checked as bounds (report deadlines) or not at all (``load_sum`` in test
mode, the order of waiting short reports).

A simulation gives every flip-flop the same value of a reset that falls at
a clock edge, so the register port's decisions at a reset's assertion have
a test of their own (``tests/port_reset``, ``make check-port-reset``). It
finds in the elaborated RTL the ``reg_clk`` flip-flops and clock gate
enables that ``rst_n`` and ``reg_rst_n`` reach combinationally, and at the
capture and accept edges of a read and a write it runs every combination
of their values before and after the edge. It also asserts ``rst_n`` 0, 1
or 2 ``reg_clk`` periods after an acknowledge, with the host lowering
``reg_req`` 0 or 1 periods after it sees ``reg_ack`` and raising a write or
a read as soon as it sees ``reg_ack`` low. The host's transfer must then be
performed and acknowledged as the port interface, sections 5.1, 6.1 and
6.2, state, and no access that the host did not issue may start.

8.2 Release bars
----------------

At a release each level's own testbench must reach 90% of the lines and of
the branches of its RTL, and catch 26 of 30 drawn mutants and 14 of 20 in
control logic. A mutant that changes no output of its level in a mode the
interface specifies stays a miss, with its reason in the *Genk-TDS design
review*. The figures of each release run are in ``runs/``.

9. Spare cells
==============

Both levels carry spare cells in fixed groups, so that a late change of
function can be made in the metal layers alone. The groups are part of the
base flow, and the revision keeps them as it keeps every other cell.

9.1 Group
---------

Every group holds the 15 cells below. The inputs of the NOR and OR gates are
tied high, because their series PMOS devices are then off and leak least,
and every other gate input is tied low. Gate outputs are left open. The
flip-flop's data input is tied low, its clock is the level's ``clk`` net and
its scan enable is ``scan_en``, and the stitcher puts it on a chain like any
other register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Cells a group
     - Inputs tied
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - low
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - low
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - 1
     - low
   * - ``or2``
     - ``OR2x2_ASAP7_75t_L``
     - 1
     - high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - low
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - low
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L`` (scan flip-flop)
     - 1
     - ``D`` low
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 

A cell is named ``spare_GG_KIND``, with ``_0`` and ``_1`` appended where a
group has two of a kind (``spare_07_nand2_1``), and the tie nets are
``spare_GG_low`` and ``spare_GG_high``. The gates and tie cells are
``dont_touch``. The flip-flop is not, because the tree builder stops on a
fixed sink, so repair may size it like any register (SDFHx2 to x4 in the
layouts of run 018) while its name, nets and chain stay.

9.2 Count and placement
-----------------------

Each level holds about 1.5% of its routed standard cells of release 1.2 in
spares, rounded to whole groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed cells, release 1.2
     - Groups
     - Spare cells
   * - ``genk_strip``
     - 12,694
     - 13
     - 195 (1.54%)
   * - ``genk_tds``
     - 28,591
     - 29
     - 435 (1.52%)

The groups are created after the first global placement, before the chains
are stitched, from the registers' places at that point. Each group is laid
out in three rows of at most 3 um and held fixed through the second global
placement, then legalized with the other cells. Every register must have a
full group within 25 um, measured from its centre to the centre of the
group on the final layout.

In the partition the groups go by register reach alone. Each group stands at
the register farthest from all groups so far, with the distance of the
qualifier's, the allocator's and the control registers counted 1.5 times,
so those units get groups closer together. No group stands in the mapper
rows beside the estimate memories (y = 124 to 146 um), where global routing
is tightest, or in the 3 um strip kept free along the memory pins. A group
in a port band joins the band's region.

At the top the registers of the west region move by up to 15 um between the
first and the second placement, so the region gets a staggered lattice of
two columns with a pitch of 36 um in each. Two groups stand in each port
band east of the west region, evenly along it. The remaining groups go by
register reach as in the partition, with the register block, the shot
sequencer and the reset control counted 1.5 times. No group stands in the
rows of the west region level with the ``reg_rdata`` pins (y = 221 to
249 um), whose global-route edge overflows. A lattice place that falls
there moves to the nearer edge of that area.

9.3 Reach
---------

The groups and the largest distance from a register to a full group are
given below by area, as measured on the final layouts of run 018
(``make check-spares-strip check-spares-top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Area
     - Groups
     - Registers
     - Largest distance (um)
   * - ``genk_strip``
     - South band
     - 1
     - 130
     - 22.1
   * - ``genk_strip``
     - Beside the estimate memories
     - 4
     - 751
     - 20.1
   * - ``genk_strip``
     - Beside the threshold copies
     - 6
     - 1,177
     - 18.6
   * - ``genk_strip``
     - North band
     - 2
     - 192
     - 11.4
   * - ``genk_tds``
     - West region
     - 23
     - 4,375
     - 19.0
   * - ``genk_tds``
     - South band
     - 3
     - 140
     - 21.8
   * - ``genk_tds``
     - North band
     - 3
     - 27
     - 9.7

9.4 Cost of the spare flip-flops
--------------------------------

The spare flip-flops add 13 clock sinks to the partition's 2,250 and 29 to
the top's 4,542, 0.6% at each level. Their clock power is given below, from
``report_power`` on the flow's final databases at the slow corner with the
tool's default activity, against the final databases of release 1.2. The
clock network includes the rebuilt tree, so its difference also holds the
draw of the new layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network, release 1.2 (mW)
     - Clock network, with spares (mW)
     - Spare flip-flops (uW)
   * - ``genk_strip``
     - 1.61
     - 1.65
     - 16.5
   * - ``genk_tds``, without the partitions
     - 1.69
     - 1.71
     - 43.9
