==========================================
013 Partition testbench at its own ports
==========================================

Run 009 showed that the top's testbench, which judged the partition at a
release, could catch at best 23 of the partition's 30 drawn mutants,
because seven survivors change no pin of the top. The partition now has a
self-checking testbench of its own, ``genk_strip_tb``, which is its
sign-off bench in place of the top's (``designs/genk_strip.json``). It was
written from the *Genk-TDS port interface*, section 8 and the sections it
refers to, and the specification, and it checks every output against a
scoreboard derived from them. The RTL and the mutant draw are unchanged.

1. Runs
=======

The seven runs below take about 0.2 s together in the sign-off's simulator.
Each ends with ``BENCH PASS`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Cycles
     - Contents
   * - ``workload``
     - 2,430
     - One ambient refresh, then eight shots of 256 cycles with four events
       a cycle. Figures: 4.00 events a cycle, 5 cycles from event to
       assignment, a conversion interval of 20 cycles (20.93 on average)
   * - ``thresholds``
     - 4,611
     - A configuration write in the first cycle after reset, breakpoints at
       0x0000, 0xFF00 and 0xFFFF, unsorted and equal to means, writes to
       addresses 16 to 31, shift 0 to 7, and the write-to-beat and
       beat-to-event boundaries
   * - ``allocation``
     - 2,301
     - Quotas 0 to 9 with all four lanes qualified, reloads within a shot
       and back to back, windows of one cycle, every lane mask, events
       outside a window
   * - ``shorts``
     - 8,620
     - Refreshes ended at every zone edge and by close first marks,
       complete refreshes, dropped beats
   * - ``resets``
     - 4,145
     - Resets of one cycle within a shot and a refresh, resets of 1 to 4
       and 36 cycles, and a quota load, event, configuration write,
       snapshot and first mark in the first cycle after reset
   * - ``status``
     - 694
     - Snapshots alone, back to back and within traffic, every select
   * - ``test_mode``
     - 4,199
     - Traffic with ``test_mode`` at 1 and five values on
       ``ctl_cfg_data``, then functional operation after a reset

2. Interface corrections
========================

Two statements of the port interface did not describe the design, and both
were corrected (sections 7, 8.2 and 8.4). A short report left 13 cycles
after the event that ended its refresh, against the stated 12, where a
refresh ended just after a zone completed, so that zone's complete report
went first (``shorts``, refresh ended in cycle 7453, zone 1 left in cycle
7466). In test mode every register that only a clock gate enables loads in
every cycle, so the breakpoints and the shift follow ``ctl_cfg_data`` and
``load_sum`` is not defined. The top uses only the first short report and
closes the ambient window 16 cycles after it, and it defines no schedule in
test mode, so neither changes the top. The interface also now states the
unused configuration addresses and status selects, the quota after a
reset, and how short refreshes in quick succession are reported.

3. Coverage and mutants
=======================

A whole sign-off run of the partition on the layout of run 010
(``signoff run signoff/genk_strip.toml --record``) passed, with the
figures below from this testbench alone:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 224 s
           note: survivor 10 (all): rtl/common/genk_ram_estimate.sv:24: '~scan_en' stuck at 1 in 'write_enable & ~scan_en', ...
           note: survivor 19 (all): rtl/strip/genk_estimate.sv:49: 'beat_number[0] == PAIR' stuck at 1, ...
           note: survivor 94 (control): rtl/common/genk_clock_gate.sv:16: '~rst_n' stuck at 1, ...
   SIGNOFF PASS genk_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the two testbenches on the same draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's testbench (run 009)
     - Partition's testbench
     - Bar
   * - Lines covered
     - 345 of 345
     - 345 of 345
     - 90%
   * - Branches covered
     - 91 of 91
     - 91 of 91
     - 90%
   * - Mutants caught, full draw
     - 23 of 30
     - 28 of 30 (one more proved equivalent)
     - 26
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 14

Mutants 11, 14, 21, 24 and 25 of run 009 are now caught, and 10, 19 and
control 94 stay as misses that change no partition output in a specified
mode. The *Genk-TDS design review* gives each verdict and its reason. A
draw with ``--seed 7`` also gave 28 of 30. To see the scoreboard fail, a
copy of it outside the repository freed converters after 19 cycles
instead of 20, and ``workload`` and ``allocation`` failed in cycle 327
(``cnv_assign c0 = 000, expected 8ed``). Every run also passed in
gate-level simulation on both netlists from three random starts and from
all ones (``gatesim``, 14 of 14).

4. Power
========

The partition's power now comes from its own ``workload`` run, and the top
counts each copy with it:

.. list-table::
   :header-rows: 1

   * - Part (mW, TT)
     - Partition's workload
     - Top's workload (run 010)
   * - Memories
     - 40.11
     - 40.10
   * - Registers
     - 1.33
     - 0.99
   * - Logic
     - 0.88
     - 0.32
   * - Clock
     - 1.10
     - 0.98
   * - Total
     - 43.42
     - 42.38

The memory figure comes from the models' Liberty and power limits and does
not follow activity, so it is an estimate. The partition's run spends 86%
of its 2.7 us in shot windows with four events a cycle, while the top's
22.2 us run also holds register traffic, frame phases and idle cycles, so
the partition's logic and registers toggle more. Fields that the
interface leaves free are held steady between strobes, as the top holds
them.

5. Left open
============

Report deadlines are checked as bounds, and the order of waiting short
reports is free and not checked. In test mode the means are checked only
through the thresholds, and ``load_sum`` not at all. ``scan_en`` stays at
0, so ``scan_out`` is left to the scan shift simulation, and ``load_*``
is not checked while ``load_valid`` is low. The status counters never wrap
in these runs, so a stuck top bit of a counter would survive (it did in
the draw with ``--seed 7``).
