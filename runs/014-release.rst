==========================
014 Release sign-off 1.1
==========================

Both revisions were rebuilt and signed off at the release bars by one
``make signoff RELEASE=1`` in a clean clone of commit ``01f9687``, with an
empty build folder and the locked limits beside the checkout. The run
rebuilt every level from the RTL, ran the four sign-offs with
``--release``, every own check of both revisions and the hand-off, and
took 35 steps in 101 minutes, all passing. The layouts are those of runs 010
and 011, rebuilt from the same scripts, and every layout figure below
equals theirs.

1. Verdicts
===========

Each level's verdict is given as the run printed it. The passed counts
include ``lock``, which is not applicable where the locked limits are not
beside the checkout, and ``record``, which compared the figures with
``runs/signoff.csv`` as renewed in run 013.

.. code-block:: text

   SIGNOFF PASS genk_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS genk_tds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS genk_strip_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS genk_tds_eco: 31 passed; not applicable: antenna, rebuilt, faults

The steps of the run and their times are below.

.. code-block:: text

   build_strip        PASS     87 s
   build_top          PASS    204 s
   signoff_strip      PASS    288 s
   signoff_top        PASS   1896 s
   flat_timing        PASS    589 s
   clocks             PASS      1 s
   reset_x            PASS      8 s
   scan_strip         PASS      2 s
   scan_top           PASS     10 s
   floorplan_strip    PASS      1 s
   floorplan_top      PASS      2 s
   bumps_top          PASS      9 s
   slvt_strip         PASS      1 s
   slvt_top           PASS      0 s
   build_strip_eco    PASS      4 s
   build_top_eco      PASS    117 s
   signoff_strip_eco  PASS    349 s
   signoff_top_eco    PASS   1806 s
   flat_timing_eco    PASS    366 s
   clocks_eco         PASS      1 s
   reset_x_eco        PASS      4 s
   scan_strip_eco     PASS      1 s
   scan_top_eco       PASS      4 s
   budgets_top_eco    PASS      0 s
   floorplan_top_eco  PASS      6 s
   bumps_top_eco      PASS      4 s
   slvt_strip_eco     PASS      1 s
   slvt_top_eco       PASS      0 s
   clock_tree_strip   PASS      5 s
   clock_tree_top     PASS     14 s
   cells_strip        PASS      1 s
   cells_top          PASS     13 s
   equiv_strip_eco    PASS      1 s
   equiv_top_eco      PASS      1 s
   handoff            PASS    274 s

2. Release bars
===============

Each level is judged by its own testbench alone at a release. The table
gives the figures of the four runs.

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

The partition's survivors are 10, 19 and control 94, which change no
partition output in a specified mode (*Genk-TDS design review*). The top's
are in its own logic and in the partitions as the top sees them:

.. code-block:: text

   note: survivor 15 (all): rtl/top/genk_sorter.sv:32: u_zone_sched.u_sorter.stage2[65] stuck at 0 in 'return {first, second};', ...
   note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 92 (control): rtl/strip/genk_load_report.sv:151: bit 2 of the value after 'short_pick_zone = zone;' stuck at 0 ...

3. Timing, clocks and own checks
================================

Sign-off slack of the base is +56.6 ps setup (SS) and +8.5 ps hold (FF) in
the partition and +27.2 ps and +10.7 ps at the top. Flat timing across the
hierarchy, read from the sign-off runs' netlists and parasitics, gives the
figures below for the base.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +27.2
     - +22.0
   * - func FF
     - +231.0
     - +8.5
   * - shift SS
     - +847.6
     - +22.0
   * - shift FF
     - +897.7
     - +8.5

The clock budget check gives an insertion of 308.2 ps at most against 350
ps and the port registers within 20.4 ps of the mean against 25 ps. Scan
shift passed through all 8 chains at both levels with no write to any
memory, the four-state reset check passed with every control output known
696 cycles after reset, and the SLVT share is 6.4% in the partition and
1.5% at the top. The revision gives the same flat timing and clock
figures. Its own checks found the clock trees identical (508 tree cells
and 4,550 sinks at the top, 271 and 2,262 in the partition, traced from
the clock ports), 64 changed cells at the top against 953 and none in the
partition against 411, each revised netlist equivalent to the base's
final netlist, and the revision's written port budgets met. The hand-off
step made the views of both revisions from the sign-off runs and found
all 48 slack figures within 0.0 ps of sign-off.

4. Left out and open
====================

A release run does not write ``runs/signoff.csv``, so it compared the
figures that run 013 recorded. Antenna rules are not applicable in this
kit, and no project-specific fault is listed for the
sign-off command. The revision's own checks on faulty copies (``make
test-revision-checks``) are not part of ``make signoff``. They were run in
the same clone after it, and every faulty copy failed while the copies at
the limit passed. The landing checks (``.ci/run``) on a clean clone of commit ``9284566``,
with an empty home folder, passed 13 of 13 steps in 12.9 minutes, the
top's mutants being the longest step at 12.8 minutes. The global-route
overflow of runs 008 and 012
remains, one track on one edge at each level, with the detailed routes
clean.
