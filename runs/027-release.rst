==========================
027 Release sign-off 1.6
==========================

``make signoff RELEASE=1`` was run in the working tree at commit
``38b3330``, on the layouts that ``make`` had built there from the RTL in
run 026, with the locked limits beside the checkout. Its build steps found
every layout current. The metal-only revision's two sign-off runs were run
by hand with ``--release``, beside the graph and on the same layouts, so
that all eight runs could end within the session; the graph was stopped
during the revision's top run, and that run and the metal-only top's were
stopped unfinished at the end of the session. This is not a clean-clone
run. 73 of the graph's 81 steps ran and passed. The eight that did not end
are the revision's top run, the flat timing and clock budgets of the
revision and the metal-only revision, both sign-off runs of the
metal-only revision inside the graph (run by hand instead) and the
hand-off of all four configurations.

1. Verdicts
===========

Each level's verdict as the run printed it:

.. code-block:: text

   SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels
   genk_tds_eco: stopped, 30 checks passed, 2 not applicable, faults and record not reported
   SIGNOFF PASS genk_strip_meco: 31 passed; not applicable: antenna, rebuilt, levels
   genk_tds_meco: stopped, 26 checks passed, 2 not applicable, mutants, drc, levels, goals, faults and record not reported
   SIGNOFF PASS genk_strip_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

Each level's ``faults`` and ``record`` checks and its slack (setup at SS,
hold over every mode and corner):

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
     - +111.8 / +9.3 ps
   * - ``genk_strip_eco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_eco``
     - not reported
     - not reported
     - slack check passed
   * - ``genk_strip_meco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_meco``
     - not reported
     - not reported
     - slack check passed
   * - ``genk_strip_1ghz``
     - 5 of 5
     - 21 of 21
     - +52.5 / +7.7 ps
   * - ``genk_tds_1ghz``
     - 7 of 7
     - 19 of 19
     - +56.8 / +8.2 ps

2. Own checks
=============

Flat timing, from the sign-off runs' netlists and parasitics:

.. code-block:: text

   base      func SS  setup  83.8  hold 27.4   func FF  hold 8.6   shift FF  hold 8.6   boundary setup 144.6
   1 GHz     func SS  setup  52.5  hold 19.9   func FF  hold 7.7   shift FF  hold 7.7   boundary setup 101.5

Clock budgets, at SS:

.. code-block:: text

   900 MHz  clk: insertion delay 333.0 ps, port registers spread over 14.2 ps, worst at -9.0 ps
            reg_clk: insertion delay 311.1 ps, port registers spread over 11.4 ps
   1 GHz    clk: insertion delay 326.3 ps, port registers spread over 18.7 ps, worst at -10.3 ps
            reg_clk: insertion delay 301.4 ps, port registers spread over 2.9 ps

Every other own check of the graph passed: scan shift, the four-state
reset check, the register port's reset test (10 cases), the floorplans,
the spare reach (22.0 um at the top, 21.2 um in the grade's top), the bumps,
the SLVT share (top 9.3%, grade's top 9.3%), the classification of added
cells (950 hold cells at the top, 1,018 in the grade's), the written
budgets, the revision's clock tree comparisons (524 tree cells and 4,582
sinks at the top), cell counts (64 of 883 at the top) and equivalence, and
the base's hand-off.

3. Open
=======

- The run is not a clean-clone run, the metal-only revision's sign-off
  runs stood outside the graph, and the tops of the revision and the
  metal-only revision have no verdict (see above).
- The 1 GHz grade's top ends global routing with eleven edges one track
  over (run 026); the base top with one.
- The revision's port budgets row (``tool:``) stands.
