===================================
011 Revision on the routed base
===================================

The revision raises the pixel readout budget to 556 ps and the converter
budget to 611 ps, and moves the ``emit_cmd`` bus to the east edge
(specification, section 7). It was built with ``make eco-strip eco-top`` on
the routed base databases of run 010 and signed off with the revision's own
configurations.

1. Partition
============

The partition's stage times the base database against its constraints,
whose 620 ps and 676 ps hold the revision's 612 ps and 667 ps
(``build/genk_strip_eco/budgets.rpt``):

.. code-block:: text

   pix_*    input   budget  620 ps (revision  612 ps)  worst setup slack   264.7 ps
   cnv_*    output  budget  676 ps (revision  667 ps)  worst setup slack   235.3 ps

The first stage copied the base's DEF as the revision's, and the whole
sign-off stopped on it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself

The stage now writes the revision's DEF from the base database, and the
frozen table then compares a database of the revision's own with the base:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 68 s
   SIGNOFF PASS genk_strip_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That run was made with ``--record`` and wrote the revision's rows of
``runs/signoff.csv``. Its figures equal the base's (setup +56.6 ps, hold
+8.5 ps, 42.38 mW).

2. Top
======

2.1 First attempts
------------------

The first run of the stage read the revision's constraints without
``::clock_tree_built``, so every port budget counted from the ideal clock
edge instead of the mean arrival of the built tree. The bus then read
-104.3 ps on global routes, and the stage's repair of the whole top resized
1,827 cells and inserted 1,348 buffers before it stopped on a net that the
repair had removed. Two changes followed: the stage reads the constraints
with the tree taken as built, and it stops when the bus misses its budget or
a limit on global routes, instead of repairing the rest of the top.

2.2 Result
----------

The stage moves the 32 pins, places 64 ``BUFx6f_ASAP7_75t_L`` repeaters in
free gaps of the band rows (displacement 0 in legalization, every base cell
locked), routes the touched nets in one incremental global route and in
detail, fills the rows and writes the routed database in about a minute.
The table below gives the bus's worst setup slack at the slow corner under
the revision's constraints, from the stage's report
(``build/genk_tds_eco/emit_east.rpt``).

.. list-table::
   :header-rows: 1

   * - State
     - ``emit_cmd`` setup slack
   * - Base, pins at the west edge, base parasitics
     - +321.5 ps
   * - Revision, global routes
     - +178.7 ps
   * - Revision, extracted after detailed routing
     - +204.2 ps

No slew or capacitance limit was violated on global routes, so nothing was
repaired. The detailed router ended with no marker, and the router's check
of the routed stage read ``0 router markers, 0 unrouted nets``. Of the
10.3 mm of wire on the 96 bus nets, 7.4 mm lie on M6 and 2.3 mm on M4, as
planned.

3. Own checks
=============

The project's checks of the revision were run on its final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, top (``make check-clock-tree-top``)
     - identical, 508 tree cells and 4,550 sinks compared
   * - Clock tree, partition
     - identical, 271 tree cells and 2,262 sinks compared
   * - Cell count, top (``make count-cells-top``)
     - 64 changed cells (64 added) against 953
   * - Cell count, partition
     - 0 changed cells against 411
   * - Equivalence with the base's final netlist, both levels
     - equivalent, registers paired one to one
   * - Scan shift through the revised netlists
     - 8 chains, 561 bits compared
   * - Four-state reset check of the revised netlists
     - every control output known 696 cycles after reset
   * - Top floorplan, ``emit_*`` on the east edge
     - pass, 2,713 pins
   * - Bump list against the revised layout
     - unchanged, 224 feed points on each rail
   * - SLVT share, top
     - 1.5%
   * - Revision's port budgets in its written constraints
     - 1,040 ``pix_*`` at 556 ps, 1,536 ``cnv_*`` at 611 ps, 32 ``emit_*``
       at 556 ps; the base's constraints fail (444 ps, 500 ps)

The clock tree comparison and the cell count were seen to fail on faulty
copies of the base DEF (``make test-revision-checks``): a clock buffer moved
by one site, a register moved to another tree net, resized and turned
buffers, a missing clock port, a cut DEF, and one cell over the limit.

4. Port budgets in the sign-off configuration
=============================================

The revision's configuration gives ``pix_*`` 0.556 ns and ``cnv_*``
0.611 ns. To show that they bind, its ``sdc`` check was run on the base's
constraints, first with the entries in the configuration itself and then
in an include read ahead of the locked limits
(``signoff run signoff/genk_tds_eco.toml --only sdc -D
top_sdc=constraints/genk_tds.sdc``). Both runs passed:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 640 s

so the locked entries for the same ports (0.444 ns and 0.5 ns) bind first
in either order. This stands in ``signoff/pending`` with a reason that
starts with ``tool:``, and the project's own check of the written
constraints (``scripts/check_port_budgets.py``) holds the revision to its
budgets in ``make signoff``.

5. Sign-off of the top revision
===============================

The whole sign-off of the top revision was run with ``--record``
(``signoff run signoff/genk_tds_eco.toml --record``) and passed every
check:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 266 s
           note: pins: frozen.except allows 32 changes
           note: pin_order: frozen.except allows 32 changes
   PASS  rtl          6 of 6 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  slack        42 of 42 items passed, 621 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1584 s
   SIGNOFF PASS genk_tds_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check gave ``cells_added=64 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=96``. The figures beside the base's are given
in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 010)
     - Revision
   * - Setup slack, SS
     - +27.2 ps
     - +27.2 ps
   * - Hold slack
     - +10.7 ps
     - +10.7 ps
   * - Power
     - 340.4 mW
     - 340.4 mW
   * - IR drop, VDD and VSS
     - 0.909%, 0.774%
     - 0.909%, 0.774%
   * - Wire length
     - 406,663 um
     - 416,193 um

The worst setup path of both revisions lies inside the west region, so the
revised budgets leave the worst slack where it was.

6. make signoff from a clean clone
==================================

``make signoff`` was run in a clean clone of commit ``dd69259`` with a
build folder of its own. It rebuilt both levels of the base from the RTL,
the revision on them, ran the four sign-offs and every own check, and
passed every step in 99 minutes:

.. code-block:: text

   signoff_strip    PASS    667 s
   signoff_top      PASS   1692 s
   build_top_eco    PASS     85 s
   signoff_strip_eco PASS    869 s
   signoff_top_eco  PASS   1610 s
   flat_timing_eco  PASS    345 s
   budgets_top_eco  PASS      0 s
   clock_tree_top   PASS     12 s
   cells_top        PASS     11 s
   equiv_top_eco    PASS      1 s

The verdicts of the four sign-offs were:

.. code-block:: text

   SIGNOFF PASS genk_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS genk_tds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS genk_strip_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS genk_tds_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check of each revision passed against the rows written in
sections 1 and 5. The revision's top database from the clean clone is
byte for byte the one of sections 2 to 5 (DEF and netlist compared by
SHA-256). Flat timing of the revision across both levels gave:

.. code-block:: text

   mode   corner  top clock   setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  result
   func   SS      propagated       27.2        0.0      22.0       0.0            65.5           29.0    PASS
   func   FF      propagated      231.0        0.0       8.5       0.0           231.0           31.4    PASS
   shift  SS      propagated      847.6        0.0      22.0       0.0           847.6           29.0    PASS
   shift  FF      propagated      897.7        0.0       8.5       0.0           897.7           31.4    PASS

and the clock budgets held: ``clk`` insertion 308.2 ps, port registers
within 20.4 ps of the mean, the same as the base, since the tree is frozen.

7. Release runs of the revision
===============================

Both revisions' levels were then held to the release bars in the same
clone, one after the other (``signoff run signoff/genk_strip_eco.toml
--release``, then ``signoff/genk_tds_eco.toml``). The partition failed on
its mutants alone, as the base did in run 009, and the top on the
partition's verdict alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 688 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL genk_strip_eco (not signed off): 29 passed; failed: mutants

   FAIL  levels       0 of 1 items passed, 0 s
           fail genk_strip: .../signoff_release/genk_strip_eco/report.json says FAIL
   SIGNOFF FAIL genk_tds_eco (not signed off): 30 passed; failed: levels

The survivors are the seven of run 009, which change no top-level pin in a
mode the specification allows. Every other check of both levels passed at
the release bars, the top's own mutants among them.
