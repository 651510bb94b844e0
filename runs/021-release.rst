==========================
021 Release sign-off 1.3
==========================

``make signoff RELEASE=1`` was run in a clean clone of commit ``c3c25ef``,
with an empty build folder and the locked limits beside the checkout. The
commits after it change documents only. It rebuilt the base, the budget
revision and the metal-only revision of both levels, ran the six sign-off
runs with ``--release`` and every own check, and wrote the hand-off.

1. Changes since run 020
========================

- Lane 0's metal-only patch takes the checked flag (``_12698_/B``), not the
  reset input, so the partition's reset path passes no spare. The splice
  now joins each branch to the kept wiring at common points (run 019,
  section 4), and ``tests/meco/splice_test.sh`` holds its cases.
- The metal-only layouts take the start's written constraints. Their SDC
  had only sourced the level's constraints, which hid ``set_driving_cell``
  from the views' filter and left the written budgets check with no port
  delay to read.
- The four-state reset check of the metal-only netlists reads the
  function-B copy's testbench, which expects ``ID`` version 2.
- The spare reach check has a ``[[fault]]`` in the partition's
  configuration: spare group 2 moved 30 um south fails it at 33.3 um.
- ``make signoff`` runs its steps as a dependency graph, three at a time.
  The six sign-off runs still run one after another, each top after its
  partition. Steps that build into one folder stay in one chain.
- The revision's port budgets were tried again in the revision's
  configuration (``signoff run signoff/genk_tds_eco.toml --only sdc -D
  top_sdc=constraints/genk_tds.sdc``): the ``sdc`` check passed the base's
  constraints again (21 of 21 items), so the ``tool:`` row stays.

2. Runs stopped before this one
===============================

Two release runs of earlier commits of this change were stopped:

- ``77cb428``: the partition's flow stopped at once. The graph had handed
  its job server to the flow's make, which runs its stages as ordered goals
  of one call, and detailed route and fill ran together. Each step's own
  make now runs with ``-j1``.
- ``dfc50b3``: two own checks of the metal-only revision, run there for
  the first time, failed: the reset check (``read of 0x0000 returned
  4754020f, expected 4754010f``) and the written budgets check (``no port
  has a maximum delay``). Every other step that had ended passed. Both
  were corrected as in section 1, and the metal-only rows of
  ``runs/signoff.csv`` were recorded again by whole runs of both levels
  (``SIGNOFF PASS genk_strip_meco: 30 passed``, ``SIGNOFF PASS
  genk_tds_meco: 31 passed``, without ``--release``).

3. Verdicts
===========

Each level's verdict as the run printed it, with its ``faults`` and
``record`` checks:

.. code-block:: text

   SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS genk_strip_meco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_meco: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Level
     - ``faults``
     - ``record``
     - Setup, SS / hold, FF (ps)
     - Own testbench: mutants (all, control)
   * - ``genk_strip``
     - 5 of 5
     - 21 of 21
     - +83.8 / +8.6
     - 28 of 30, 19 of 20
   * - ``genk_tds``
     - 5 of 5
     - 19 of 19
     - +97.9 / +10.8
     - 29 of 30, 19 of 20
   * - ``genk_strip_eco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6
     - 28 of 30, 19 of 20
   * - ``genk_tds_eco``
     - 9 of 9
     - 19 of 19
     - +97.2 / +10.8
     - 29 of 30, 19 of 20
   * - ``genk_strip_meco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6
     - 28 of 30, 19 of 20
   * - ``genk_tds_meco``
     - 3 of 3
     - 19 of 19
     - +97.0 / +10.8
     - 29 of 30, 19 of 20

Lines and branches of each level's own testbench were 100% and 100%, in
function A for the base and the revision and in function B for the
metal-only revision. All 61 steps passed, and ``make signoff`` ended with
status 0 after 156 min 29 s. The own checks' figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
     - Metal-only
   * - Flat timing, func setup SS / hold FF (ps)
     - +83.8 / +8.6
     - +83.8 / +8.6
     - +83.8 / +8.6
   * - Flat timing, boundary setup SS / hold FF (ps)
     - +113.2 / +23.8
     - +100.0 / +23.8
     - +99.7 / +23.8
   * - Clock insertion (limit 350 ps), port registers' spread (window 25 ps)
     - 333.1 ps, 18.6 ps
     - 333.1 ps, 18.6 ps
     - 333.2 ps, 18.6 ps
   * - Spare reach, partition / top (limit 25 um)
     - 22.1 / 21.8 um
     - 22.1 / 21.8 um
     - not run: its spares are in use
   * - SLVT share, partition / top (limit 32%)
     - 14.6% / 11.6%
     - 14.6% / 11.6%
     - 14.6% / 11.6%
   * - Written budgets (556, 611, 556 ps)
     - 
     - passed
     - passed
   * - Clock tree against the start, cells changed, partition / top
     - 
     - identical; 0 of 392 / 64 of 844 (the repeaters)
     - identical; 0 of 392 / 0 of 846

The reset check, scan shift, floorplans, bump list, classification of
added cells, the revision's equivalence with the base, and the hand-off of
all three revisions passed as well.

4. Step times
=============

The steps' lines as ``make signoff`` printed them, in its order, with the
clock time at which each started.

.. code-block:: text

   build_strip            PASS     87 s  from 12:11:15
   build_top              PASS    261 s  from 12:12:42
   signoff_strip          PASS    417 s  from 12:12:42
   signoff_top            PASS   2927 s  from 12:19:39
   flat_timing            PASS    543 s  from 13:08:26
   clocks                 PASS      0 s  from 13:17:29
   reset_x                PASS      6 s  from 12:17:03
   scan_strip             PASS      1 s  from 12:17:13
   scan_top               PASS      6 s  from 12:17:14
   floorplan_strip        PASS      1 s  from 12:17:20
   floorplan_top          PASS      1 s  from 12:17:21
   spares_strip           PASS      1 s  from 12:17:22
   spares_top             PASS      6 s  from 12:17:23
   bumps_top              PASS      9 s  from 12:17:29
   slvt_strip             PASS      1 s  from 12:17:38
   slvt_top               PASS      0 s  from 12:17:39
   classify_strip         PASS     12 s  from 12:17:39
   classify_top           PASS     51 s  from 12:17:51
   handoff_base           PASS    213 s  from 13:17:29
   build_strip_eco        PASS      2 s  from 12:17:03
   build_top_eco          PASS     99 s  from 12:17:09
   signoff_strip_eco      PASS    471 s  from 13:08:26
   signoff_top_eco        PASS   2105 s  from 13:21:02
   flat_timing_eco        PASS    471 s  from 13:56:07
   clocks_eco             PASS      0 s  from 14:03:58
   reset_x_eco            PASS      8 s  from 12:18:48
   scan_strip_eco         PASS      3 s  from 12:18:56
   scan_top_eco           PASS     10 s  from 12:18:59
   budgets_top_eco        PASS      0 s  from 12:19:09
   spares_strip_eco       PASS      1 s  from 12:19:09
   spares_top_eco         PASS      9 s  from 12:19:10
   floorplan_top_eco      PASS      9 s  from 12:19:19
   bumps_top_eco          PASS      8 s  from 12:19:28
   slvt_strip_eco         PASS      0 s  from 12:19:36
   slvt_top_eco           PASS      0 s  from 12:19:36
   classify_strip_eco     PASS     15 s  from 12:19:36
   classify_top_eco       PASS     70 s  from 12:19:51
   clock_tree_strip       PASS     13 s  from 12:21:01
   clock_tree_top         PASS     29 s  from 12:21:14
   cells_strip            PASS      2 s  from 12:21:43
   cells_top              PASS     23 s  from 12:21:45
   equiv_strip_eco        PASS      2 s  from 12:22:08
   equiv_top_eco          PASS      4 s  from 12:22:10
   function_b             PASS      8 s  from 12:17:05
   build_strip_meco       PASS     63 s  from 12:18:48
   build_top_meco         PASS    221 s  from 12:19:51
   signoff_strip_meco     PASS    354 s  from 13:56:07
   signoff_top_meco       PASS   2077 s  from 14:02:01
   flat_timing_meco       PASS    377 s  from 14:36:38
   clocks_meco            PASS      0 s  from 14:42:55
   reset_x_meco           PASS     13 s  from 12:23:32
   scan_strip_meco        PASS      1 s  from 12:23:46
   scan_top_meco          PASS      8 s  from 12:23:47
   budgets_top_meco       PASS      0 s  from 12:23:55
   slvt_strip_meco        PASS      1 s  from 12:23:55
   slvt_top_meco          PASS      0 s  from 12:23:56
   clock_tree_strip_meco  PASS      9 s  from 12:23:56
   clock_tree_top_meco    PASS     25 s  from 12:24:05
   cells_strip_meco       PASS      2 s  from 12:24:30
   cells_top_meco         PASS     20 s  from 12:24:32
   handoff                PASS    288 s  from 14:42:55

5. Metal-only revision
======================

The stage's figures in the release build. The patch check passed at both
levels before routing (``METAL-ONLY PATCH PASS``: 16 spares in the
partition, 2 at the top). The patch nets routed with 0 router violations in
1.7 s and 4.4 s, and the router's check of each spliced layout found 0
markers and 0 unrouted nets. The wiring check found every net outside the
patch identical (13,851 and 31,427 nets) and 44 and 5 patch nets
rerouted, on M1 to M4 and V1 to V3 alone. The clock tree comparison with
the revision found the trees identical at both levels, and the cell count
found 0 cells added, removed, resized or moved.

Setup and hold of every path through a used spare, and through each cell
whose input the patch reconnected, are the flow's figures from
``spare_paths.rpt`` (``eco/common/spare_paths.tcl``), read with the
layout's extracted parasitics. Each row gives the worst path through the
cell's output. The tie cell of the top's patch drives no timed path.

.. list-table:: Partition, paths through each used spare and each reconnected cell
   :header-rows: 1

   * - Cell
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - ``spare_05_nand2_1``
     - +594.6
     - +277.1
     - +820.9
     - +137.1
   * - ``spare_05_nand2_0``
     - +592.9
     - +273.2
     - +821.0
     - +135.0
   * - ``spare_05_nor2_1``
     - +592.9
     - +273.2
     - +820.9
     - +135.0
   * - ``spare_05_or2``
     - +592.9
     - +273.2
     - +820.9
     - +135.0
   * - ``_12698_``
     - +202.0
     - +257.6
     - +390.1
     - +135.0
   * - ``spare_06_nand2_1``
     - +763.8
     - +185.6
     - +915.8
     - +85.6
   * - ``spare_06_nand2_0``
     - +759.9
     - +180.7
     - +913.9
     - +83.2
   * - ``spare_06_nor2_0``
     - +759.9
     - +180.7
     - +913.9
     - +83.2
   * - ``spare_06_or2``
     - +759.9
     - +180.7
     - +913.9
     - +83.2
   * - ``_12731_``
     - +329.5
     - +155.5
     - +462.2
     - +72.0
   * - ``spare_07_nand2_1``
     - +784.0
     - +154.5
     - +926.7
     - +72.7
   * - ``spare_07_nand2_0``
     - +775.9
     - +190.6
     - +923.9
     - +88.7
   * - ``spare_07_or2``
     - +775.9
     - +154.5
     - +923.9
     - +72.7
   * - ``spare_07_and2``
     - +767.8
     - +154.5
     - +914.5
     - +72.7
   * - ``_12765_``
     - +323.5
     - +142.8
     - +457.1
     - +63.0
   * - ``spare_09_nand2_0``
     - +833.1
     - +116.5
     - +954.1
     - +49.6
   * - ``spare_09_nand2_1``
     - +834.9
     - +113.5
     - +955.3
     - +48.0
   * - ``spare_09_nor2_1``
     - +833.1
     - +113.5
     - +954.1
     - +48.0
   * - ``spare_09_or2``
     - +833.1
     - +100.7
     - +954.1
     - +44.1
   * - ``_12797_``
     - +361.2
     - +100.7
     - +474.0
     - +44.1

.. list-table:: Top, paths through each used spare and each reconnected cell
   :header-rows: 1

   * - Cell
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - ``spare_21_tiehi``
     - untimed
     - untimed
     - untimed
     - untimed
   * - ``_26084_``
     - +364.1
     - +186.0
     - +692.7
     - +86.5
   * - ``spare_22_and2``
     - +202.9
     - +126.1
     - +597.9
     - +52.9
   * - ``_26136_``
     - +202.9
     - +126.1
     - +597.9
     - +52.9

At the level, sign-off gave the metal-only top +97.0 ps of setup and
+10.8 ps of hold, against the revision's +97.2 ps and +10.8 ps (target:
the revision's less 5 ps, and +5 ps): met. The partition gave +83.8 ps and
+8.6 ps, the revision's: met. Flat timing gave +83.8 ps and +8.6 ps, as for
the revision; the worst boundary setup path is the reset into partition
6's read clock gate (+99.7 ps), no longer through a spare.


6. What is open
===============

- Global routing still ends one track over in the partition (107%) and
  two tracks over at the top (103%), in the flow's draw; the detailed
  router finishes clean. Pending row ``grt_overflow``.
- The revision's port budgets in its sign-off configuration do not bind
  (section 1). Pending row ``eco_budgets``, whose reason starts with
  ``tool:``; ``scripts/check_port_budgets.py`` stands in.
- Release 1.2's missed area and power targets stand, and the spares add to
  them (README).
