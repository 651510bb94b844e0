==========================
025 Release sign-off 1.5
==========================

``make signoff RELEASE=1`` was run in a clean clone of commit ``8d6f608``,
with an empty build folder and the locked limits beside the checkout. The
commits after it change documents only. It rebuilt the three 900 MHz
revisions of both levels and the 1 GHz grade with the register port's
reset change and the new shift constraints (run 024), ran the eight
sign-off runs with ``--release`` and every own check, and wrote the
hand-off of all four. All 81 steps passed, in 178 minutes (10,669 s), four at a time.

1. Changes since run 023
========================

- The register port takes every decision that a reset's assertion changes
  at one edge, from registered views of the resets, and the reset
  synchronizers give those views (run 024, section 1).
- Both levels' shift mode leaves ``scan_en`` free and times ``rst_n`` and
  ``reg_rst_n`` in test mode; the constraint check proves it on the placed
  databases (run 024, section 2).
- The top's reset crossing names the synchronizers' stages alone, and
  ``rst_n`` in shift has an entry of its own.
- ``make signoff`` runs the register port's reset test (step
  ``port_reset``) in place of the comparison of the 900 MHz layouts with
  release 1.3's, which the new tops no longer match. The top's
  configuration plants a fault in that test.
- The metal-only patch of the top was written again for the new top.

2. Verdicts
===========

Each level's verdict as the run printed it:

.. code-block:: text

   SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS genk_strip_meco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_meco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS genk_strip_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

Each level's ``faults`` and ``record`` checks and its slack:

.. list-table::
   :header-rows: 1

   * - Level
     - Faults
     - Record
     - Setup / hold
   * - ``genk_strip``
     - 5 of 5
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds``
     - 6 of 6
     - 19 of 19
     - +81.2 / +8.1 ps
   * - ``genk_strip_eco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_eco``
     - 9 of 9
     - 19 of 19
     - +81.2 / +8.1 ps
   * - ``genk_strip_meco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_meco``
     - 3 of 3
     - 19 of 19
     - +81.2 / +8.1 ps
   * - ``genk_strip_1ghz``
     - 5 of 5
     - 21 of 21
     - +52.5 / +7.7 ps
   * - ``genk_tds_1ghz``
     - 7 of 7
     - 19 of 19
     - +59.2 / +6.8 ps

3. Own checks
=============

Flat timing, from the sign-off runs' netlists and parasitics:

.. code-block:: text

   base      func SS  setup  81.2  hold 26.4   func FF  hold 8.6   shift FF  hold 8.1   boundary setup 151.0
   revision  func SS  setup  81.2  hold 26.4   func FF  hold 8.6   shift FF  hold 8.1   boundary setup 150.9
   metal     func SS  setup  81.2  hold 26.4   func FF  hold 8.6   shift FF  hold 8.1   boundary setup 150.6
   1 GHz     func SS  setup  52.5  hold 19.9   func FF  hold 7.7   shift FF  hold 6.8   boundary setup 141.4

Clock budgets, at SS:

.. code-block:: text

   900 MHz  clk: insertion delay 333.1 ps, port registers spread over 21.9 ps, worst at -12.8 ps
            reg_clk: insertion delay 296.2 ps, port registers spread over 3.1 ps
   1 GHz    clk: insertion delay 326.1 ps, port registers spread over 20.4 ps, worst at -11.9 ps
            reg_clk: insertion delay 301.6 ps, port registers spread over 5.1 ps

Every other own check passed at every configuration that it serves: scan
shift (8 chains, 522 bits compared at the top), the four-state reset check
(696 cycles after reset with every control output known), the register
port's reset test (8 cases, 32 combinations), the floorplans, the spare
reach (every register within 22.1 um in the partition, 21.3 um at the
top, 21.9 um in the grade's top), the bumps, the SLVT share (partition
14.6%, top 9.1%, grade 12.5% and 11.6%), the classification of added cells
(616 hold cells at the top, 81 of them on the ``clk`` and ``reg_clk``
capture paths that shift now times; 700 in the grade's top), the written
budgets, the revision's clock tree comparisons (488 tree cells and 4,581
sinks at the top), cell counts (64 of 854 at the top) and equivalence, and
the hand-off (96 figures within 2 ps of sign-off, largest difference 0.0 ps).

4. Step times
=============

The longest steps, in seconds:

.. code-block:: text

   signoff_top           3566   from 05:32:03
   signoff_top_1ghz      3518   from 05:39:12
   signoff_top_meco      2218   from 07:27:03
   signoff_top_eco       2117   from 06:42:22
   flat_timing_eco        665   from 07:17:39
   flat_timing_1ghz       578   from 06:37:50
   signoff_strip_meco     564   from 07:17:39
   handoff                535   from 08:12:26
   signoff_strip_1ghz     512   from 05:30:40
   flat_timing_meco       505   from 08:04:01
   flat_timing            444   from 06:31:29
   signoff_strip          433   from 05:24:49

5. Open
=======

- The run took 178 minutes against release 1.4's 117: each top's sign-off
  run took 35 to 60 minutes, the top mutants being the longest part.
- Control mutant 106 of the top survives in function A (18 of 20, bar 14);
  see run 024, section 4.

- Global routing still ends one track over on one edge at each level
  (``signoff/pending``, row ``grt_overflow``).
- The revision's port budgets row (``tool:``) stands.
