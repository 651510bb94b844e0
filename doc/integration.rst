===============================
Genk-TDS integration notes
===============================

Genk-TDS is delivered as one hardened top level, ``genk_tds``, which holds
eight copies of the hardened partition ``genk_strip``. The chip integrates
the top only. This document lists what the integration team needs beyond
the port interface: the views, the physical boundary, clocks and resets,
test, and what is still open.

1. Views
========

``make handoff`` collects the hand-off views of both levels of both
revisions into ``build/handoff/REVISION/LEVEL/``, where the revision is
``base`` or ``eco``. Each folder holds the GDS (the top's with the
partitions merged), the LEF abstract, Liberty of the slow, typical and fast
corners, the netlist, SPEF for each corner, resolved constraints of each
mode and timing reports. Every view is rebuilt from the repository; none is
committed. The hand-off views are described in *Genk-TDS hand-off views*.

The revision differs from the base only at the top: its ``emit_cmd`` pins
stand at the north end of the east edge, in the same order and on the same
M4 tracks, and its budgets are 556 ps for ``pix_*`` and 611 ps for
``cnv_*`` (*Genk-TDS specification*, section 7).

Each Liberty view is written in a session with only its own corner loaded,
from the level's constraints without their driving cells. With several
corners loaded, the fast view takes the slow clock-to-output and hides hold
misses at the next level, and a driving cell on the clock port would be
counted into every arc.

2. Physical boundary
====================

2.1 Partition
-------------

The partition is 25.920 x 324.000 um. Its eight memories form a column
flush with the east edge, so that edge carries only the scan outputs. The
pins lie as listed below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - South
     - ``pix_*`` (130)
     - M3 and M5, alternating
   * - North
     - ``cnv_assign`` (192)
     - M3 and M5, alternating
   * - West
     - ``ctl_*``, ``load_*``, ``stat_*``, ``clk`` (at mid-height),
       ``rst_n``, ``scan_in``, ``scan_en``, ``test_mode``
     - M4
   * - East
     - ``scan_out``
     - M4

The partition routes on M1 to M5. Its supply pins are six M5 stripes of
each net (0.12 um wide, one VDD and VSS pair every 4.32 um), which run the
whole height of the partition, across the memory column too. The LEF gives
each stripe as 60 abutting segments of 5.4 um, from the south edge up. A
static drop analysis attaches a block's current at the middle of each supply
pin shape, and the segments spread the partition's current along the stripe
as its rows draw it. The next level must lay its straps so that each meets
exactly one segment of every stripe it crosses (the top's grid check does
this).

2.2 Top
-------

The top is 322.218 x 349.110 um. The eight partitions stand in one row, all
R0, partition 0 at the west, at x = 30.240 + 36.288 p um and y = 12.960 um,
so the channels between them are 10.368 um wide (the limit is 12 um). The
shared logic occupies a west region 30.24 um wide. Bands of about 12 um along
the south and north edges hold the port buffers, and the north band also has
rows for the repeaters of the emitter bus revision.

``pix_*`` pins lie on the south edge directly below the matching partition
pins, and ``cnv_assign`` pins on the north edge directly above them, so
each pixel and converter net crosses only its band. ``emit_cmd`` leaves at
the north-west corner, the register port and the clocks, resets and test
inputs on the west edge, and ``scan_out`` on the east edge. The top routes
signals on M2 to M7, over the partitions on M6 and M7 only. M8 and M9 carry
only the supply mesh, whose M9 straps are the top's supply pins.

2.3 Supply
----------

The top's grid is listed below. The M6 straps cross every partition stripe
once in each of its segments.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
   * - M5 (channels and west region)
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 10.8

The top is fed from bumps on a 43.2 um lattice centred on the die, 7
columns by 8 rows, VDD and VSS in a checkerboard. Each bump has a 16 um pad
that lands on the two M9 straps of its net beneath it, and its columns lie
on the strap grid. The static drop at the top's workload (339.8 mW) is given
in the README's table; the partition's own drop adds to it.

3. Clocks and resets
====================

``clk`` and ``reg_clk`` enter at the west edge. In functional mode they are
asynchronous, and the block's only crossings are the four register port
signals of the port interface, section 5. In scan shift the tester must drive
both clocks from one source in phase, at 100 MHz.

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously, but each must be
held low for at least 40 ns. The block synchronizes both internally, so
neither needs a synchronizer outside. The cycle rules during and after a
reset are in the port interface, section 6.

4. Test
=======

The top has eight scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Chain 0 starts with the ``reg_clk``
flip-flops and a lockup latch, every chain then passes the top's ``clk``
flip-flops and the matching chain of partitions 0 to 7, and each partition
chain ends on a lockup latch. Within the top and within each partition the
chain order groups the registers of each clock-tree leaf together, so it
follows the clock tree rather than the placement alone. Every stage of a
chain inverts, so a chain of odd length returns the complement of the
shifted pattern.
``make check-scan-top`` traces the chains and reports their lengths and
polarities. ``test_mode`` must be 1 during scan shift and capture, and 0 in
functional operation. In test mode the reset synchronizers are bypassed, so
the tester drives ``rst_n``, ``reg_rst_n`` and ``scan_en`` like ``test_mode``,
from the clocks' source, within 20% of the period after the clock at the
block's pins.

5. Open items
=============

Both levels of the base design and of the revision, with the new pixel and
converter budgets and the emitter bus on the east edge, pass sign-off. The
open items, with their figures, are in ``signoff/pending`` and in the
README.
