=========================================
016 Global route margin, third attempt
=========================================

Runs 008 and 012 left one track of global-route overflow on one or two
edges of the partition, in the mapper beside the estimate memories, with
the tightest area at 105 to 109%. This run tried the two floorplan changes
that run 012 named: the event-lane bits passed over the memory column on
M5, and the comparators placed against the mean registers. Every attempt
was built from the floorplan on 4 threads, in a build folder of its own,
and judged at global route against an unchanged build of the same scripts.
These scripts were those of run 015 before its last partition change, so
they still placed with timing-driven repairs; the unchanged build gave the
same figures as the layout it was copied from.

1. Event lanes over the column
==============================

The memories block M1 to M4 over their whole area, and M5 is the only
vertical layer above them. A wire that climbs the column on M5 can turn
west only where M4 is free, which is at the two ends of the column, 303 um
apart. The lane bits end beside the threshold copies (y = 150 to 300 um),
so they can pass over the column only through a channel opened in it.
By the platform's wire values an unrepeated lane bit over the full column
would reach about 270 ps of slew (an estimate), against the limit of
250 ps.

Four forms were built:

* The lane nets held to M4 and M5 (``set_net_routing``, in
  ``tools/strip_net_layers.tcl``), nothing else changed (a0).
* a0 with the 64 lane registers held to the part of the south band east
  of x = 13.3 um, below the cell-free strip and the column (a1).
* a1 with a channel of 2.16 um in the column above the first threshold
  copy (a2). The repeaters that repair put on the lane nets stayed in the
  logic strip, and no lane bit used the channel.
* A channel of 4.32 um (64 M4 tracks after the router's reserve), with
  one driver under the column and one receiver at the west end of the
  channel placed for each lane bit before repair, and the net between
  them kept from repair (a3 for 51 bits with the registers as in a1, a4
  for all 64 with the registers under the column). In a4 37 of the 64
  bits passed over the column and the rest climbed the cell-free strip.

A channel grows the column, which moves every west-edge pin by half its
height. a2 to a4 would each have moved the partition's pins.

In a4 the vertical demand across the logic strip at y = 133.6 um fell by
about a fifth, but the tightest area stayed at 108%. The nets that cross
the tightest area (x = 4.5 to 10.3 um, y = 131.5 um) are shown below for
the unchanged build and for a4, by the register that starts them.

.. list-table::
   :header-rows: 1

   * - Nets crossing the tightest area
     - Unchanged
     - a4
   * - Mean bits (``result_mean``)
     - 78
     - 89
   * - Mapper comparators and adders
     - 52
     - 72
   * - Breakpoint registers
     - 33
     - 26
   * - Event lanes
     - 19
     - 0
   * - Other
     - 16
     - 17

The tightest area is loaded by the mapper itself, and the room that the
lanes left was taken by mapper wiring. The routability loop of global
placement swells cells only up to a congestion target, and the strip has
little room to spread into, since placement needs a density of 0.43
against its target of 0.45.

2. Comparators against the mean registers
=========================================

The mapper's comparators and adders (2,272 cells at the floorplan) were
held to a region beside the mean registers, y = 20 to 115 um (b1). The
placer keeps every other cell out of a region, so the estimate logic was
pushed away from its memories. Global routing failed with 55% of the die
above 100% and 261% at the worst. A guide region (b2) was placed the same
way. Moving the comparators to the means also turns the 128 mean bits
that cross the mapper into 240 breakpoint bits that cross the means.

3. Attempts
===========

The table gives each attempt at global route. Overflow is counted after
the first routes and at the end of global route, after repair. Setup is
at SS and hold at FF, from ``5_1_grt_summary.rpt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing edges (first routes / end)
     - Tightest area
     - Setup / hold (ps)
     - Cells
     - Area (um2)
   * - unchanged
     - none
     - 0 / 2
     - 107%
     - +37.5 / +8.2
     - 13,099
     - 1,923.9
   * - a0
     - lane nets on M4 and M5
     - 3 / 0
     - 107%
     - +48.2 / +9.2
     - 13,081
     - 1,915.8
   * - a1
     - a0, lane registers east in the band
     - 2 / 0
     - 105%
     - +27.9 / +10.4
     - 12,983
     - 1,918.8
   * - a2
     - a1, channel of 2.16 um
     - 0 / 0
     - 107%
     - +27.9 / +9.9
     - 13,287
     - 1,937.0
   * - a3
     - channel of 4.32 um, lane drivers and receivers
     - 4 / 1
     - 105%
     - +26.6 / +9.8
     - 13,368
     - 1,953.9
   * - a4
     - a3 with the drivers under the column
     - 6 / 2
     - 108%
     - +36.4 / +7.6
     - 12,852
     - 1,915.0
   * - a5
     - channels of 1.92 um at the two seams beside the mapper (about
       y = 112 and 147 um), nothing else
     - 6 / 1
     - 109%
     - +27.0 / +9.8
     - 13,326
     - 1,950.9
   * - a6
     - a4 with a 25% partial blockage over the mapper, released before
       repair
     - 3 / 3
     - 106%
     - +13.5 / +9.8
     - 13,435
     - 1,965.0
   * - b1, b2
     - comparators in a region beside the means
     - failed
     - 261%
     -
     -
     -

In a5 the router used neither channel, since no net ends beyond the
column. Two more settings were tried outside the two plans: a cell-free
strip of 1.5 um beside the column instead of 3.0 um (1 edge at the end,
106%) and a congestion target of 0.9 for global placement (0 edges at the
end, 106%). Neither moved the tightest area.

4. Lane layers
==============

a0 is the only attempt that ended global route without overflow and
kept setup and hold at least at the unchanged figures. The lane nets then
run 13.9 mm on M5 and 0.3 mm on M3 in the routed layout, against 8.2 mm
and 5.9 mm before. Whether the overflow clears depends on the placement
draw, as the table below shows for three seeds of global placement.

.. list-table::
   :header-rows: 1

   * - Seed
     - Unchanged, edges at the end
     - Unchanged, tightest area
     - a0, edges at the end
     - a0, tightest area
   * - 1 (the flow's)
     - 2
     - 107%
     - 0
     - 107%
   * - 2
     - 1
     - 105%
     - 0
     - 105%
   * - 3
     - 2
     - 107%
     - 1
     - 108%

a0 was taken to the final stage. The figures below are from
``6_final_summary.rpt``, and the sign-off figures from ``signoff run
--only slack,electrical,routing``, which passed on both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged
     - a0
   * - Setup, SS (ps)
     - +48.0
     - +57.0
   * - Hold, FF (ps)
     - +6.1
     - +9.5
   * - Standard cells
     - 13,099
     - 13,081
   * - Standard-cell area (um2)
     - 1,923.9
     - 1,915.8
   * - Router check
     - 0 markers, 0 unrouted
     - 0 markers, 0 unrouted
   * - Sign-off setup / hold (ps)
     - +54.1 / +5.6
     - +61.5 / +7.7
   * - Sign-off wire length (mm)
     - 128.3
     - 127.6

All 451 pins of a0's final DEF have the layer and position of the
unchanged build, so the top's view of the partition keeps its pins.
Repair in a0 put 262 buffers and inverters on the lane nets, against 195
before, so the lanes did not leave the logic strip with fewer repeaters.

The placed design of a0 failed the floorplan check at first, with chain
2 broken after 82 flip-flops. Repair had put a clock inverter
(``CKINVDCx20``) on the scan path behind ``result_mean[79]``, which the
check did not count as an inverter. With the check reading ``CKINV`` cells
as inverters, all 8 chains (2,242 flip-flops) pass in both builds. The
placed netlist of a0 proves equal to the RTL.

5. Result
=========

The lane layers (a0) cleared the overflow at the end of global route in
two of three draws, with better slack and fewer cells than the build they
were compared with, and moved no pin. They were not kept. The committed
partition of run 015, placed without timing-driven repairs, already ends
global route without overflow in the flow's draw, with the tightest area
at 106% at (6.8, 134.5) um, and its whole sign-off gave +60.7 ps of setup
and +9.6 ps of hold, against +61.5 ps and +7.7 ps for a0 in the checks that
were run on it. The top, rebuilt in run 015, also ends without overflow,
at 101%. No attempt brought the tightest area of the partition below
100%, so the row stays in ``signoff/pending`` after three attempts (runs
008, 012 and this one), now for the margin alone. The limit is the vertical
capacity of the logic strip against the mapper's own wiring (means,
comparators and adders), which neither plan reduces. A margin needs more
width for the strip or mapper logic that crosses it in fewer bits.

The floorplan check now counts clock inverters (``CKINV``) as inverters on
a scan path, since a0's placed design failed it with chain 2 broken after
82 flip-flops where repair had put a ``CKINVDCx20``. The scripts of the
attempts, a0 among them, were not kept.

Not run: detailed routing of any attempt other than a0, other draws of
the other attempts, the remaining sign-off checks on a0, and the top with
a0's views.
