=====================================
006 Whole sign-off of the partition
=====================================

The whole sign-off of the partition was run on its final layout, with the
partition bench and the top's testbench
(``signoff run signoff/genk_strip.toml --record``). It gave SIGNOFF PASS,
and its main figures were recorded in ``runs/signoff.csv``. The verdict lines
are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  macros       11 of 11 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  corners      11 of 11 items passed, 97 s
   PASS  routing      5 of 5 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 111 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  clocks       10 of 10 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  constrained  19 of 19 items passed, 515 s
   PASS  sdc          20 of 20 items passed, 515 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  bench        14 of 14 items passed, 542 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  gatesim      22 of 22 items passed, 833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genk_strip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The memories have only a typical timing and power model, so timing through
them, power and IR drop are estimates. The partition's flat timing inside
the top is covered by ``make flat-timing``, which is still open.
