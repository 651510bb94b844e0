==========================
020 Release sign-off 1.3
==========================

``make signoff RELEASE=1`` was run in a clean clone of commit ``29d7f2f``,
with an empty build folder and the locked limits beside the checkout. It
rebuilt the base and the revision with the spare cells of run 018, and
their layouts equal those of the build that the record runs read: the
final netlists of both base levels are the same, byte for byte. The run
was stopped after 23 of its steps, so release 1.3 is not signed off. The
top revision's sign-off was killed by the kernel for want of memory, while
three record runs of the top (section 2) ran beside it, and the run could
not have ended within the session. Two faults of the release's own
preparation, found in it, were corrected after it (sections 2 and 3).

1. Verdicts
===========

Each level's verdict is given as the run printed it, with the steps that
ran and their times.

.. code-block:: text

   SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL genk_tds (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels
   genk_tds_eco: killed after power, with every check before it passed
   genk_strip_meco, genk_tds_meco: not reached

.. code-block:: text

   build_strip       PASS     82 s
   build_top         PASS    214 s
   signoff_strip     PASS    424 s
   signoff_top       FAIL   2527 s
   flat_timing       PASS    485 s
   clocks            PASS      0 s
   reset_x           PASS      6 s
   scan_strip        PASS      1 s
   scan_top          PASS      6 s
   floorplan_strip   PASS      1 s
   floorplan_top     PASS      1 s
   spares_strip      PASS      1 s
   spares_top        PASS      4 s
   bumps_top         PASS      5 s
   slvt_strip        PASS      0 s
   slvt_top          PASS      0 s
   classify_strip    PASS     13 s
   classify_top      PASS     43 s
   handoff_base      PASS    176 s
   build_strip_eco   PASS      3 s
   build_top_eco     PASS    101 s
   signoff_strip_eco PASS    477 s
   signoff_top_eco   FAIL   1874 s

Every own check that ran passed: flat timing of the base (+83.8 ps of
setup and +8.6 ps of hold at the partition boundary and inside), the clock
budgets (insertion 333.1 ps against 350 ps, the port registers of ``clk``
spread over 18.6 ps and at most 13.1 ps from the mean), scan shift through
every chain, the four-state reset check, the floorplans, the spare reach
(22.1 um and 21.8 um against 25 um), the bump list, the SLVT share (14.6%
and 11.6%), the classification of added cells and the base's hand-off.
The faults of the three levels that ended passed (4 of 4, 5 of 5 and 3 of
3). In the top revision's run, every check before it was killed passed,
among them ``lvs``, ``gatesim``, ``slack`` and ``power``.

2. Record of the top's power
============================

Sign-off at the top counts each partition with the power of the
partition's own run on the same GDS, where such a run exists. The record
runs of ``genk_tds`` and ``genk_tds_eco`` that renewed ``runs/signoff.csv``
ran beside no partition run on that GDS, so they recorded the top's own
power alone:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
         fail power_mw: 350.07, recorded as 1.6375 (within 0.0327)

Every other figure of the top matched its record. The figures were
recorded again after partition runs on the same GDS (``--only
lvs,drc,bench,power``), which sign-off then counted (``each genk_strip
counts with the 43.55 mW of its own run``). The metal-only top's record
already counted them.

3. Reset path of the metal-only revision
========================================

The build of this commit's metal-only revision (run 019, section 4) gave
the metal-only top +65.4 ps of setup at sign-off against the revision's
+97.2 ps, and flat timing +71.1 ps against +83.8 ps, because lane 0's
patch puts the partition's reset path through a spare. A patch with the
checked flag in place of the reset input brought the top to +97.0 ps but
failed the partition's ``parasitics`` check on one kept net, so the first
patch stays (run 019, section 4).

4. What is open
===============

A new ``make signoff RELEASE=1`` from a clean clone of the final commit is
needed for release 1.3, with the corrected records. The metal-only top has
had no whole sign-off run: its checks that ran are ``structure``,
``equiv``, ``rtl``, ``frozen``, ``routing`` and ``faults``, and those of its
record run (``size``, ``placement``, ``bench``, ``parasitics``, ``slack``,
``exceptions``, ``power``, ``routing``, ``goals``, ``frozen``), all passed
but ``levels``, which needs a passing partition run. The metal-only top's
setup target is missed by 26.8 ps (section 3).
