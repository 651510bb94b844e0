==========================
017 Release sign-off 1.2
==========================

Both revisions were rebuilt and signed off at the release bars by one
``make signoff RELEASE=1`` in a clean clone of commit ``6dee0ed``, with an
empty build folder and the locked limits beside the checkout. The run
rebuilt every level from the RTL with the flow of run 015, ran the four
sign-offs with ``--release``, every own check of both revisions, the
classification of added cells and the hand-off, and took 40 steps in
129 minutes, all passing. The layouts equal those of run 015: the
flows' final reports of both levels are the same, line for line.

1. Verdicts
===========

Each level's verdict is given as the run printed it. The passed counts
include ``lock`` and ``record``, which compared the figures with
``runs/signoff.csv`` as renewed in run 015, and ``faults``, which planted
every deliberate fault of the level's configuration in a copy and saw its
check fail.

.. code-block:: text

   SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_eco: 32 passed; not applicable: antenna, rebuilt

The steps of the run and their times are below.

.. code-block:: text

   build_strip      PASS     82 s
   build_top        PASS    263 s
   signoff_strip    PASS    452 s
   signoff_top      PASS   2745 s
   flat_timing      PASS    590 s
   clocks           PASS      0 s
   reset_x          PASS      9 s
   scan_strip       PASS      2 s
   scan_top         PASS      8 s
   floorplan_strip  PASS      0 s
   floorplan_top    PASS      2 s
   bumps_top        PASS      6 s
   slvt_strip       PASS      1 s
   slvt_top         PASS      0 s
   classify_strip   PASS     13 s
   classify_top     PASS     62 s
   handoff_base     PASS    220 s
   build_strip_eco  PASS      4 s
   build_top_eco    PASS    114 s
   signoff_strip_eco PASS    438 s
   signoff_top_eco  PASS   1998 s
   flat_timing_eco  PASS    411 s
   clocks_eco       PASS      1 s
   reset_x_eco      PASS      5 s
   scan_strip_eco   PASS      1 s
   scan_top_eco     PASS      5 s
   budgets_top_eco  PASS      0 s
   floorplan_top_eco PASS      6 s
   bumps_top_eco    PASS      5 s
   slvt_strip_eco   PASS      0 s
   slvt_top_eco     PASS      0 s
   classify_strip_eco PASS     12 s
   classify_top_eco PASS     52 s
   clock_tree_strip PASS      6 s
   clock_tree_top   PASS     20 s
   cells_strip      PASS      2 s
   cells_top        PASS     16 s
   equiv_strip_eco  PASS      1 s
   equiv_top_eco    PASS      2 s
   handoff          PASS    161 s

2. Release bars
===============

Each level is judged by its own testbench alone at a release. The
testbenches and the RTL are those of release 1.1, and the figures equal run
014's.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, full draw
     - Mutants, control logic
   * - ``genk_strip``, ``genk_strip_eco``
     - 345 of 345
     - 91 of 91
     - 28 of 30 (one more proved equivalent)
     - 19 of 20
   * - ``genk_tds``, ``genk_tds_eco``
     - 699 of 699
     - 191 of 191
     - 29 of 30 (one more proved equivalent)
     - 19 of 20 (four more proved equivalent, one set aside)
   * - Bar
     - 90%
     - 90%
     - 26 of 30
     - 14 of 20

The survivors are those of run 014: 10, 19 and control 94 in the
partition, 15 and control 92 at the top.

3. Timing, clocks and own checks
================================

Sign-off slack of the base is +60.7 ps setup (SS) and +9.6 ps hold (FF) in
the partition and +63.9 ps and +10.1 ps at the top. Flat timing across the
hierarchy, read from the sign-off runs' netlists and parasitics, gives the
figures below.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base (ps)
     - Hold, base (ps)
     - Setup, revision (ps)
     - Hold, revision (ps)
   * - func SS
     - +60.7
     - +22.2
     - +60.7
     - +22.2
   * - func FF
     - +221.1
     - +9.6
     - +220.9
     - +9.6
   * - shift SS
     - +833.1
     - +22.2
     - +833.1
     - +22.2
   * - shift FF
     - +887.8
     - +9.6
     - +887.6
     - +9.6

The clock budget check of the base gives an insertion of 318.0 ps at most
against 350 ps, and the port registers of ``clk`` spread over 18.7 ps, at
most 10.7 ps from the mean against 25 ps. Scan shift passed through all 8
chains at both levels with no write to any memory, although the chains
now follow the clock tree's leaves; the four-state reset check passed
with every control output known 696 cycles after reset; the SLVT share is
5.8% in the partition and 5.1% at the top; and the floorplan checks and
the bump list passed.

The faults of every level passed: 4 of 4 in the partition, 5 of 5 at the
top (the flat timing session with a 1 GHz clock among them, planted only
at a release), 3 of 3 in the partition's revision and 9 of 9 in the top's,
whose run holds those of the base's flat timing, clock budgets and
hand-off.

4. Layout figures
=================

The table gives each level's figures from its sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_strip``
     - ``genk_tds``
     - ``genk_tds_eco``
   * - Routed standard cells (synthesized)
     - 12,694 (10,177)
     - 28,591 (16,560)
     - 28,655 (16,560)
   * - Standard-cell area
     - 1,911.3 um2
     - 4,106.0 um2
     - 4,115.4 um2
   * - Power outside the memories (clock, sequential, combinational)
     - 3.339 mW (1.142, 1.368, 0.829)
     - 1.500 mW (0.715, 0.623, 0.162)
     - 1.500 mW (0.715, 0.623, 0.162)
   * - Total power, typical corner
     - 43.45 mW
     - 349.13 mW (each partition at 43.45 mW)
     - 349.13 mW
   * - Static IR drop
     - 0.252%
     - 0.927%
     - 0.927%
   * - Wire length
     - 123.4 mm
     - 444.3 mm
     - 453.8 mm

The classification of added cells (``build/classify``) gives the same
counts as run 015: 2,646 added cells in the partition, 823 of them for
hold, and 12,450 at the top, 1,351 for hold. The revision adds its 64
emitter bus repeaters at the top (12,514) and nothing in the partition.

5. Revision
===========

The revision was rebuilt on the new base by its own scripts. Its clock
trees are identical to the base's (519 tree cells and 4,550 sinks at the
top, 262 and 2,262 in the partition), 0 of 380 cells changed in the
partition and 64 of 857 at the top, both revised netlists are proved equal
to the base's final netlists, and its written budgets hold 556, 611 and
556 ps. The emitter bus keeps +182.2 ps on extracted wires in its own
stage and +203.3 ps in the hand-off timing.
