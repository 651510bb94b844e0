==========================
028 Release sign-off 1.6
==========================

``make signoff RELEASE=1`` was run in a clean clone of commit ``f2151c8``,
with an empty build folder and the locked limits beside the checkout. It
rebuilt the three 900 MHz revisions of both levels and the 1 GHz grade
from the RTL, ran the eight sign-off runs with ``--release`` and every own
check, and wrote the hand-off of all four. All 81 steps passed, in 135
minutes (8,097 s), four at a time. The run replaces run 027, in which the
revision's and the metal-only revision's top runs did not end.

Every final DEF of the clean build is identical to the one that run 026
built in the working tree (the six 900 MHz DEFs and the grade's two, by
SHA-256), so the figures of runs 026 and 027 stand for this run's layouts.

1. Verdicts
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

Each level's ``faults`` and ``record`` checks, its testbench's mutants and
its slack (setup at SS, hold over every mode and corner) are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Faults
     - Record
     - Mutants (all, control)
     - Setup / hold
   * - ``genk_strip``
     - 5 of 5
     - 21 of 21
     - 28 of 30, 19 of 20
     - +83.8 / +8.6 ps
   * - ``genk_tds``
     - 6 of 6
     - 19 of 19
     - 29 of 30, 19 of 20
     - +111.8 / +9.3 ps
   * - ``genk_strip_eco``
     - 3 of 3
     - 21 of 21
     - 28 of 30, 19 of 20
     - +83.8 / +8.6 ps
   * - ``genk_tds_eco``
     - 9 of 9
     - 19 of 19
     - 29 of 30, 19 of 20
     - +111.8 / +8.7 ps
   * - ``genk_strip_meco``
     - 3 of 3
     - 21 of 21
     - 28 of 30, 19 of 20
     - +83.8 / +8.6 ps
   * - ``genk_tds_meco``
     - 3 of 3
     - 19 of 19
     - 29 of 30, 19 of 20
     - +111.8 / +9.0 ps
   * - ``genk_strip_1ghz``
     - 5 of 5
     - 21 of 21
     - 28 of 30, 19 of 20
     - +52.5 / +7.7 ps
   * - ``genk_tds_1ghz``
     - 7 of 7
     - 19 of 19
     - 29 of 30, 19 of 20
     - +56.8 / +8.2 ps

The survivors are those of run 027: partition mutants 10, 19 and control
94, top mutant 16 and control 92, at every level of each kind. Coverage
is 345 of 345 lines and 91 of 91 branches in the partition, 704 of 704
and 191 of 191 at the top. The tops' static IR drop is 0.926% on VDD in
the base, the revision and the metal-only revision.

2. Own checks
=============

Flat timing, from the sign-off runs' netlists and parasitics:

.. code-block:: text

   base       func SS  setup  83.8  hold 27.4   func FF  hold 8.6   shift FF  hold 8.6   boundary setup 144.6
   revision   func SS  setup  83.8  hold 27.4   func FF  hold 8.6   shift FF  hold 8.6   boundary setup 138.1
   metal-only func SS  setup  83.8  hold 27.4   func FF  hold 8.6   shift FF  hold 8.6   boundary setup 137.9
   1 GHz      func SS  setup  52.5  hold 19.9   func FF  hold 7.7   shift FF  hold 7.7   boundary setup 101.5

Clock budgets, at SS:

.. code-block:: text

   900 MHz     clk: insertion delay 333.0 ps, port registers spread over 14.2 ps, worst at -9.0 ps
               reg_clk: insertion delay 311.1 ps, port registers spread over 11.4 ps
   revision    clk: insertion delay 333.0 ps, the same spread
   metal-only  clk: insertion delay 333.1 ps, the same spread
   1 GHz       clk: insertion delay 326.3 ps, port registers spread over 18.7 ps, worst at -10.3 ps
               reg_clk: insertion delay 301.4 ps, port registers spread over 2.9 ps

The hand-off of all four configurations compared its timing reports with
sign-off's:

.. code-block:: text

   PASS  96 figures within 2 ps of sign-off, largest difference 0.0 ps

Every other own check of the graph passed: scan shift, the four-state
reset check of each configuration, the register port's reset test (10
cases), the floorplans, the spare reach, the bumps, the SLVT share, the
classification of added cells, the written budgets, the revision's clock
tree comparisons (524 tree cells and 4,582 sinks at the top), cell counts
(64 of 883 at the top, 0 of 392 in the partition) and equivalence.

3. After the run
================

The commits after ``f2151c8`` change no input of the layouts or of the
sign-off configurations:

- Interface 6.2 states that a request first sampled at the first
  ``reg_clk`` edge after ``reg_rst_n`` falls counts as in progress.
- ``make check-port-random`` drives random reads and writes against random
  resets of either pin and both. In the working tree, four seeds of 3,000
  transfers passed in 22 s with every one of the 24 case classes reached.
  On the register port of release 1.5 all four seeds failed (12 to 23
  transfers acknowledged without being performed, 1 to 10 wrong read
  data). ``make check-port-random-fault`` saw its planted fault with both
  seeds (21 and 18 transfers not acknowledged). Both are CI steps and are
  not part of ``make signoff``.
- The revision's port budgets were tried again:
  ``signoff run signoff/genk_tds_eco.toml --only sdc -D
  top_sdc=constraints/genk_tds.sdc`` passed 21 of 21 items on the base's
  constraints (955 s), so the ``tool:`` row stands.

4. Open
=======

- The 1 GHz grade's top ends global routing with eleven edges one track
  over (run 026), against release 1.3's two; the base top with one.
- The revision's port budgets row (``tool:``) stands.
