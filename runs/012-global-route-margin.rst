==========================================
012 Global route margin, second attempt
==========================================

Run 008 left one track of global-route overflow on one edge at each level,
and whether it appears depends on the placement draw. This run tried to
give each tightest area a margin, below about 95% of its tracks on every
edge, by the floorplan, the pin plan, blockages or the placement density
of that area. Every attempt was built from the committed scripts with one
change and judged at global route, in build folders of their own, at 4
threads. No attempt reached the margin, so the committed layout stays, and
no flow file changed.

1. Method
=========

The router's overflow and tightest-area lines (GRT-9010, GRT-9011) give
the state of each run. The tightest-area figure is the demand over 95% of
the adjusted capacity in a window of 2.3 um, so a figure below 95% there
asks for about 90% of the adjusted capacity. Per-edge usage was also
counted from the routed segments and the gcell grid by query, less the
share of each layer that the flow reserves, to within about one track.

2. Partition
============

Only the vertical layers (M3 and M5) are short in the mapper beside the
estimate memories. Horizontal usage there is at most about 89%, and the
cell density in the area is 38%, as in the rest of the strip. About 452
nets cross y = 133.6 um, the overflowing row:

* 135 mean bits, from the result registers (y = 19 to 110 um) up through
  the comparators,
* about 70 breakpoint register and clock gate nets, whose registers are
  spread over y = 109 to 190 um,
* about 139 nets inside the comparator chains,
* about 64 event-lane bits on their way from the south band to the lookup
  registers (y = 150 to 275 um),
* about 35 clock nets, routed vertically on M5.

Averaged over the strip's width, vertical usage is 70 to 84% there against
35 to 50% above y = 185 um. The overflowing edge and the tightest area of
the committed layout are:

.. code-block:: text

   capacity:20 usage:21 at (7.41, 131.10) um
   [INFO GRT-9011] Tightest area (6.8, 133.4) (9.1, 135.7) um: 106% of what detailed routing can fill; 0.9% of the die is above 100%.

3. Top
======

About 884 nets cross y = 232 um in the 30 um west region: 232
``part_load`` nets from their registers (median y = 214 um) to the load
comparators (y = 262 to 265 um), 124 partition outputs, 58 ``load_level``
and 48 ``zone_load`` nets, the capture registers (y = 210 to 258 um) and
the register port's read path, whose ``reg_rdata`` pins lie at y = 229 to
241 um on the west edge. The overflowing edge is ``capacity:27 usage:28``
at (24.51, 224.01) um.

4. Attempts
===========

The table gives each attempt at global route. Setup and hold are the
flow's figures at global route (SS setup, FF hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing edges (first routes end / after repair)
     - Tightest area
     - Setup / hold (ps)
   * - partition, committed
     - none
     - 1 / 1
     - 106% at (6.8, 133.4) um
     - +34.8 / +12.0
   * - s2
     - another placement seed
     - 3 / 0
     - 105%
     - +24.5 / +12.2
   * - e1
     - partial placement blockage over the mapper, released before
       legalization
     - 4 / 4
     - 106%
     - +38.1 / +12.1
   * - e2
     - event pins moved east, under the memory column
     - 1 / 1
     - 106%
     - +37.4 / +12.0
   * - e3
     - e2 with the lane nets left unbuffered
     - 2 / 1
     - 106%
     - +32.8, slew up to 662 ps against 250 ps
   * - e4
     - configuration and status pins swapped
     - 13 / 5
     - 109%
     - +55.0 / +12.0
   * - top, committed
     - none
     - 1 / 1
     - 102% at (20.5, 225.7) um
     - +11.2 / +11.2
   * - t2
     - another placement seed
     - 0
     - 104% at (23.9, 242.8) um
     - +33.3 / +10.5
   * - tA
     - status band reaching 16.2 um past the pins (was 5.4 um)
     - 0
     - 102%
     - +95.0 / +12.3
   * - tB
     - register port pins moved from 0.75 to 0.88 of the die height
     - 0
     - 100% at (14.8, 251.9) um
     - +39.1 / +8.4
   * - tAB
     - tA and tB
     - 0
     - 102%
     - +59.8 / +9.5

A partial blockage left in place is taken as a full one by the
legalizer. It emptied y = 110 to 170 um, packed 75 to 79% against its
edges and gave 568 overflowing edges. Released before legalization (e1) it
lowered the cell density of the area to 28%, but the vertical demand
hardly moved, because the nets that load the area pass through it. Moving
the event pins east (e2) left the lane repeaters in the logic strip, so
the M5 tracks over the memory column stayed unused.

Edges at or above 95% of their tracks in each area, counted as in
section 1 over the vertical layers, are given below.

.. list-table::
   :header-rows: 1

   * - Area
     - Committed
     - Best attempt
   * - Partition, x = 0 to 17 um, y = 115 to 165 um
     - 456 of 2,640
     - 274 (e1)
   * - Top, x = 0 to 30 um, y = 215 to 250 um
     - 384 of 3,233
     - 229 (tA)

5. Result
=========

No attempt brought either area below 100%, so none went to detailed
routing and the committed layout stays. The partition's limit is the
vertical capacity of the 15.9 um logic strip beside the memories, which
every net between the south band, the result registers and the lookup
registers must cross. A margin there needs a larger change of the
floorplan, such as routing the pass-through bits over the memory column
or placing the comparators against the mean registers, which was not
tried. At the top, tA and tB cleared the overflow at global route and
gained setup slack at that stage, but neither left a margin, and neither
was routed or signed off.

The committed layouts were rebuilt from the same scripts and gave the
same figures (partition +49.1 / +7.8 ps routed, top +21.5 / +11.4 ps
routed, flow extraction). Sign-off runs with ``--only
slack,electrical,routing`` (partition) and ``--only slack,electrical``
(top) on the rebuilt layouts passed, with setup +56.6 ps and hold +8.5 ps
in the partition and +27.2 ps and +10.7 ps at the top. The overflow stays
in ``signoff/pending`` after two attempts (runs 008 and 012). Not run:
detailed routing of any attempt, a second draw of tA and tB, and the
floorplan checks, since no committed file changed.
