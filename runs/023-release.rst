==========================
023 Release sign-off 1.4
==========================

``make signoff RELEASE=1`` was run in a clean clone of commit ``2f4fd1c``,
with an empty build folder and the locked limits beside the checkout. The
commits after it change documents only. It rebuilt the three 900 MHz
revisions of both levels and the 1 GHz grade (run 022), ran the eight
sign-off runs with ``--release`` and every own check, compared the six
900 MHz layouts with release 1.3's, and wrote the hand-off of all four.
All 81 steps passed, in 117 minutes (7,039 s), four at a time.

1. Changes since run 021
========================

- The 1 GHz grade, ``genk_strip_1ghz`` and ``genk_tds_1ghz``, with its
  locked limits, constraints, flow settings, sign-off configurations, own
  checks and hand-off (run 022).
- The partition's sign-off modes take their constraints from each
  configuration's ``strip_sdc``.
- ``make signoff`` runs the grade's sign-off runs one after another beside
  the 900 MHz line's, and its own checks in a chain of their own, four
  steps at a time. The base's and the grade's top runs overlapped for
  about 35 minutes, and the memory in use on the machine peaked at
  35.5 GB of 47 GB.

2. Verdicts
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
   SIGNOFF PASS genk_strip_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS genk_tds_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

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
     - 5 of 5
     - 19 of 19
     - +97.9 / +10.8 ps
   * - ``genk_strip_eco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_eco``
     - 9 of 9
     - 19 of 19
     - +97.2 / +10.8 ps
   * - ``genk_strip_meco``
     - 3 of 3
     - 21 of 21
     - +83.8 / +8.6 ps
   * - ``genk_tds_meco``
     - 3 of 3
     - 19 of 19
     - +97.0 / +10.8 ps
   * - ``genk_strip_1ghz``
     - 5 of 5
     - 21 of 21
     - +52.5 / +7.7 ps
   * - ``genk_tds_1ghz``
     - 7 of 7 (the flat timing fault is planted only at a release)
     - 19 of 19
     - +69.4 / +9.0 ps

3. The 900 MHz line
===================

The six 900 MHz final DEFs and netlists of the clean build are the same,
byte for byte, as those of release 1.3's build (run 021):

.. code-block:: text

   sha256sum --strict -c runs/release-1.3.sha256
   build/genk_strip/final.def: OK
   build/genk_strip/final.v: OK
   build/genk_tds/final.def: OK
   build/genk_tds/final.v: OK
   build/genk_strip_eco/final.def: OK
   build/genk_strip_eco/final.v: OK
   build/genk_tds_eco/final.def: OK
   build/genk_tds_eco/final.v: OK
   build/genk_strip_meco/final.def: OK
   build/genk_strip_meco/final.v: OK
   build/genk_tds_meco/final.def: OK
   build/genk_tds_meco/final.v: OK

The check was seen to fail once, with one space added to
``build/genk_tds_meco/final.v`` of release 1.3's build and taken out again
(``build/genk_tds_meco/final.v: FAILED``, and make stopped). The grade's final DEFs
are those of run 022's build, by checksum.

4. Own checks
=============

Flat timing, from the sign-off runs' netlists and parasitics:

.. code-block:: text

   base      func SS  setup  83.8  hold 27.3   func FF  hold 8.6   boundary setup 113.2
   revision  func SS  setup  83.8  hold 27.3   func FF  hold 8.6   boundary setup 100.0
   metal     func SS  setup  83.8  hold 27.3   func FF  hold 8.6   boundary setup  99.7
   1 GHz     func SS  setup  52.5  hold 19.9   func FF  hold 7.7   boundary setup  92.6

Clock budgets, at SS:

.. code-block:: text

   900 MHz  clk: insertion delay 333.1 ps (metal-only 333.2 ps), port registers spread over 18.6 ps, worst at -13.1 ps
   1 GHz    clk: insertion delay 326.1 ps, port registers spread over 23.7 ps, worst at -15.0 ps (window 25 ps)

Every other own check passed at every configuration that it serves: scan
shift, the four-state reset check, the floorplans, the spare reach, the
bumps, the SLVT share, the classification of added cells, the written
budgets, the revision's clock tree comparisons, cell counts and
equivalence, and the hand-off, whose 96 timing figures of the four
revisions are within 2 ps of sign-off (largest difference 0.0 ps).

5. Step times
=============

The longest steps, in seconds:

.. code-block:: text

   signoff_top        2458   from 16:49:49
   signoff_top_1ghz   2466   from 16:55:39
   signoff_top_meco   1520   from 18:04:17
   signoff_top_eco    1302   from 17:38:01
   signoff_strip_1ghz  387   from 16:49:12
   flat_timing_eco     351   from 17:59:43
   signoff_strip       331   from 16:44:15
   flat_timing_meco    330   from 18:29:37
   flat_timing         316   from 17:30:47
   flat_timing_1ghz    314   from 17:36:45
   handoff             312   from 18:35:08
   build_top_1ghz      286   from 16:49:12
   signoff_strip_meco  274   from 17:59:43
   signoff_strip_eco   248   from 17:30:47
   build_top           217   from 16:44:15

The two top runs that overlapped took about 41 minutes each. The
revision's and the metal-only revision's top runs, alone, took 22 and 25
minutes.

6. Open
=======

- Global routing of the grade's top ends seven tracks over at 105%
  (run 022, section 5), a miss against release 1.3's figure. The
  partition's and the 900 MHz line's global-route figures stand as in
  ``signoff/pending``.
- The revision's port budgets row (``tool:``) stands as in run 021.
