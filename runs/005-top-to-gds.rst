=============================================
Top clock tree, routing and sign-off runs
=============================================

The top ``genk_tds`` is taken from its placed database through the clock
tree, global and detailed routing, fillers and extraction to GDS, with the
partition's GDS merged, an abstract and three timing views. From the
floorplan to the GDS the flow runs in about 3.5 minutes on 4 threads, the
views in 20 s. The runs below each decided a setting of the flow.

1. Final figures
================

The figures below come from a sign-off run of the timing and layout groups
on the final layout, with the bump sources of section 8 added to the top's
configuration, and from the flat timing of both levels (``make check-clocks``).
The partitions are timed through their Liberty views at sign-off and through
their netlists and parasitics in the flat run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup slack, SS (func)
     - +107.5 ps
     - 0
   * - Hold slack, FF / SS (func and shift)
     - +8.5 ps / +21.8 ps
     - 0
   * - Clock latency, top registers, mean at SS
     - 300 ps
     - 350 ps
   * - Port registers off the mean, flat, SS
     - -11.4 to +9.4 ps
     - 25 ps
   * - Insertion delay, latest register, flat, SS
     - 330.4 ps
     - 350 ps
   * - Port skew at the top's registers (sign-off)
     - 7.7 ps
     -
   * - Clock pin slew, TT
     - 33.7 ps
     - 60 ps
   * - Global route overflow
     - 1 track, one M3 edge
     - 0
   * - Router markers
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 7.38 % / 7.65 %
     - 1.5 %
   * - Standard cells placed, taps and fill excluded
     - 31,744
     -
   * - Delay cells for hold
     - 2,847
     -
   * - Cell area / utilization (cells, taps, partitions)
     - 4,237 um2 / 64.9 %
     -
   * - Power, workload at TT, partitions at 42.3 mW each
     - 339.8 mW
     -

2. Clock spine
==============

The top's own registers sit in the west region, 4,455 on ``clk`` and 87 on
``reg_clk``. The builder's tree for them, with the partitions taken off the
clock net, reaches the registers in 210 to 231 ps at SS. The partitions'
clock pins lie at mid-height of their west edges, on the line of the clock
port, so the spine runs straight east at that height and no channel needs a
vertical branch. A root buffer beside the port drives a spine driver in the
channel at the middle of the row, which drives four taps, one in every
other channel, and each tap drives the two partitions on either side of
it. Every partition lies behind three buffers and about 285 um of wire,
and no tap hangs on another.

Buffers may stand in the channels only, and the middle of every pair of
clock pins falls over a partition, so each tap is 5 um from one pin and 31
um from the other. That costs 2 to 5 ps between the two partitions of a
pair. The taps are sized from a list once the tree is timed, so that the
four pairs arrive together.

The table below gives the arrival at the partitions' clock pins at SS for
the topologies tried, all on placement estimates with the platform's wire
values, which read the spine slower than extraction (section 3).

.. list-table::
   :header-rows: 1

   * - Spine
     - Arrival at the clock pins, SS
   * - Four levels of LVT buffers (root, middle, halves, pairs), BUFx24 and BUFx16f
     - 185 to 190 ps
   * - The same, BUFx12f throughout
     - 169 to 174 ps
   * - The same with inverters
     - 165 to 170 ps
   * - Three levels (root, middle, pairs), LVT
     - 152 to 160 ps
   * - Three levels, SLVT
     - 133 to 140 ps

The partitions' registers are clocked about 195 ps after their pin, so
every level saved counts against the 350 ps budget. The spine's six cells
are SLVT. The top's registers must be clocked when the partitions' are, so
buffers ahead of the root of the builder's tree delay it to the pins'
arrival plus the latency inside a partition. That latency is the middle of
the shortest and longest clock path of the partition's Liberty view, less
6 ps, since flat timing put the partition's registers that much below the
middle. Three buffers do it. The extracted spine reaches the pins in 104 to
110 ps at SS.

3. Wire estimates
=================

The first balanced tree was set on the platform's wire values. Once
extracted, the spine came 28 ps faster than estimated and the top's tree
10 ps faster, so the partitions' registers were clocked 20 to 29 ps before
the top's, against the budget of 25 ps.

.. list-table::
   :header-rows: 1

   * - Wires
     - Spine, clock pin of partition 0
     - Top's registers, mean
   * - Placement estimate, platform values
     - 137.0 ps
     - 340.6 ps
   * - Global route estimate, platform values
     - 121.1 ps
     - 351.8 ps
   * - Extraction
     - 107.4 ps
     - 331.1 ps
   * - Placement estimate from the extraction rules
     - 107.9 ps
     - 
   * - Global route estimate from the extraction rules
     - 107.1 ps
     - 

Every stage of the top now estimates its wires from the extraction rules,
and the balance set at the tree holds within 3 ps to extraction.

4. Hold repair
==============

The tree's repair kept 10 ps of hold at first. On global routes, with a
margin of 10 ps, the repair found 232 ends under the margin and none
failing, and added 5,031 buffers. A margin of 3 ps added 1,308 for one end.
The repair pads every end that meets a positive margin narrowly, so on
global routes it now mends failing ends only, and the tree's repair keeps
15 ps. With a margin of 10 ps the routed layout failed hold by 0.3 ps on a
scan path between two leaves of the tree that were 29 ps apart at FF.

.. list-table::
   :header-rows: 1

   * - Hold margin, tree / global route
     - Cells added at global route
     - Delay cells in all
     - Hold slack at FF, routed
   * - 10 ps / 10 ps (platform wire values)
     - 5,031
     - 1,720
     - +5.2 ps
   * - 10 ps / 3 ps
     - 1,308
     - 1,383
     - not routed
   * - 10 ps / under 0
     - 0
     - 1,458
     - -0.3 ps
   * - 15 ps / under 0
     - 0
     - 2,481
     - +11.3 ps

5. Register port clock in scan shift
====================================

The first sign-off run failed hold in shift by up to 145 ps at SS, on 50
to 59 ends between ``reg_clk`` and ``clk``:

.. code-block:: text

   fail hold/shift/SS: -0.14478 ns (at least 0), u_reg_port.request_write$_DFF_P_/QN
        to u_reg_block.command_write$_DFF_P_/D; 50 of 10615 endpoints miss

Shift times both clocks from one source, while the builder's tree of
``reg_clk`` was some 170 ps shorter than that of ``clk``. The functional
constraints cut these paths to crossings, so the flow never saw them. The
``reg_clk`` tree is now delayed to the mean of the ``clk`` tree (seven
buffers), which left 14 to 37 ends missing by up to 7.6 ps. After the tree,
the database is read once more with the shift constraints alone and hold
is repaired there, which added 77 delay cells. Shift hold then passed at
every corner.

6. Names of the spine's nets
============================

The spine's nets first had the names of the buffers that drive them. A
netlist cannot hold a wire and an instance of one name, so sign-off's
netlist failed to read and nine nets had no parasitics. The partitions' pins
then read a clock 45 ps early at FF, and hold failed by 9 ps on
``stat_data``. The nets now carry names of their own.

7. Emitter bus at the east edge
===============================

Before the tree is frozen, a copy of the routed base was timed with the
``emit_cmd`` pins at the north end of the east edge and the bus repeated
across the north band (``make trial-emit-east``). On an earlier layout,
repair for slew alone strung BUFx2 cells along the 290 um and left
+55.7 ps. With BUFx4 and weaker buffers barred, the final layout gave:

.. code-block:: text

   base, west edge, emit_cmd setup            340.4 ps  at emit_cmd[8]
   trial, east edge, emit_cmd setup           115.4 ps  at emit_cmd[26]
   repeaters on the emitter bus                 198  (24 below the north band)

The register's clock-to-output and the repeated wire take 382 ps from the
register's clock pin to the port, against the 300 ps of the estimate, and
the path keeps 115 ps against the 556 ps budget. The base keeps its
registers at the north-west corner. The trial estimates wires from the
extraction rules and was not routed.

8. Supply sources and IR drop
=============================

With the grid fed over all its M9 straps, sign-off first read 0.33 %, with
the partitions' power left out, which tells nothing. Once the partition's
own run had passed, the whole run counted each partition at its 42.29 mW and
read 5.69 % on VDD and 5.27 % on VSS over the same straps. The proposed sources are
bumps on a 43.2 um grid, VDD and VSS alternating, so each rail has 28
bumps, 61 um apart. Bump ``(i, j)`` stands at x = 31.509 + 43.2 i and
y = 23.355 + 43.2 j um (i from 0 to 6, j from 0 to 7) and is VDD where
i + j is even. Each bump feeds four points, 4 um apart in y, on every M9
strap of its rail within 8 um of its centre, as a 16 um pad does. The
partitions are counted at 42.3 mW each, the power of their own sign-off
run, which the top's configuration takes once that run has passed.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M6 at 10.8 um, M7 at 21.6 um, M8 and M9 at 43.2 um
     - 17.7 %
     - 38.3 %
   * - M6 at 5.4 um, M7, M8 and M9 at 10.8 um
     - 7.38 %
     - 7.65 %

With the denser mesh the median drop is 3 to 5 mV, and the drop fed over
every M9 strap is not much lower than from the bumps. The worst, 52 to 54 mV,
lies at each partition's own node, where its 60 mA enters through the M5
to M6 vias of its supply stripes. A partition view with its supply pins on
M5 alone, without the stubs of its rails at the east edge, read the same.
The denser M6 and M7 cut that excess over the median from about 110 mV to
48 mV, which points at the vias onto the partitions' 0.12 um stripes, two
cuts at each crossing.

9. Whole sign-off run
=====================

The whole run of the top on the final layout took 43 minutes on 8 threads.
It passed 24 checks (DRC, LVS, timing, routing, placement, power, clocks,
bench, gate simulation, coverage, mutants and levels among them) and
failed six:

.. code-block:: text

   FAIL  structure    unread_input: reg_wdata[27] to reg_wdata[31] not listed
   FAIL  equiv        macros: 8 of 1504 macro inputs differ: g_strip[0].u_strip/scan_in[0..7]
   FAIL  rtl          macros: the same 8 pins; 4 of 4542 registers undecided
   FAIL  crossings    unlisted/func: 78 crossings between clk and reg_clk with no entry
   FAIL  ir           drop/VDD 5.69 %, drop/VSS 5.27 % (at most 1.5), over every M9 strap
   ERROR record       runs/signoff.csv has no row for genk_tds

Only the drop is the layout's. The scan inputs of partition 0 are driven by
the top's chains, which the synthesized netlist ties off. Structure,
crossings and record want entries in the sign-off configuration. The four
undecided registers of the rtl check were not examined.

Flat timing of both levels (``make flat-timing check-clocks``) on the final
netlists passed in both modes at SS and FF: setup +32.0 ps and hold +9.4 ps
in ``func``, with the port registers spread over 20.8 ps around the mean.

10. Open items
==============

* IR drop: 7.38 % and 7.65 % from the proposed bumps, 5.69 % and 5.27 % over
  every M9 strap, against the top's 1.5 %. The excess lies where each
  partition's current enters.
* Global routing ends with one track over the adjusted capacity on one M3
  edge in the west region, which has free tracks. Detailed routing left no
  marker.
* The spine feeds two partitions from each of four taps, one channel in
  two, where the specification plans a tap in every channel.
* The spine balances the partitions to the top at SS. At FF their port
  registers are clocked 10 to 22 ps after the top's mean.
