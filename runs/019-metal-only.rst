=========================
019 Metal-only revision
=========================

Function B (specification, section 10) was made on the routed budget
revision of both levels with the spare cells of run 018, in metal only.
``scripts/meco_patch.py`` finds the changed cone by simulating every
register's next state on 16,384 random vectors, in the routed revision's
netlist against the synthesized function-B netlist. Four registers differ
in the partition (``u_qualifier.qualified[0]`` to ``[3]``) and two at the
top (``u_reg_block.read_data[8]`` and ``[9]``). The script writes the patch
with the nearest spare of each function, and the stage checks it the same
way before any wire is drawn:

.. code-block:: text

   genk_strip  patched: registers compared: 2242, next state differs: 0
               METAL-ONLY PATCH PASS: 16 spares, 20 cells reconnected
   genk_tds    patched: registers compared: 4541, next state differs: 0
               METAL-ONLY PATCH PASS: 2 spares, 3 cells reconnected

Each lane's zero test is taken from its four lookup count registers, a
stage ahead of the compare, by two NAND2 and a NOR2 or OR2, and enters the
input nearest the qualified register that alone clears it (the checked flag
or the reset) through an OR2 or AND2. At the top the ID select, which reads
``read_misc`` and ``access_index[2:0]`` alone, is one input of an AND5 in
``read_data[8]``'s cone. That input is tied high by the TIEHI of group 21,
and the select is ANDed ahead of ``read_data[9]``'s output inverter by the
AND2 of group 22. A patch with one spare input put on the wrong net was seen
to fail the check (``METAL-ONLY PATCH FAIL``, 1 register differs).

1. First layout
===============

Before the spares existed, the stage was first run on the release 1.2
layouts with test patches of two or three statements (a gate input moved to
a neighbouring net, a new net between two cells). Both levels routed with 0
violations, every other net was identical, and sign-off's ``routing`` check
passed on the result. Those patches changed the function and were removed
once the patch check against function B was added to the stage.

The first stage routed every patch net anew, alone, on M2 to M4, with every
other net held as special wiring, and spliced the result into the revision's
DEF. Routing was clean and every other net was identical, but sign-off's
``frozen`` check failed on the layers above M4:

.. code-block:: text

   FAIL  frozen       16 of 18 items passed, 83 s
         fail layer/V4: 7 changes: _01766_ (VIA45 gone from 12.252 266.268), _01768_ ...
         fail layer/M5: 7 changes: ...

Seven patch nets of the partition, six lookup count outputs and lane 0's
clear term, had M5 wiring in the revision, which a reroute on M1 to M4
removes. The top's ID select has an M5 trunk too.

2. Fix
======

- A net that only gains pins keeps its wiring. A branch from its existing
  pin nearest the new pins is routed as a net of its own in the scratch
  session, and its pieces are added to the net, less any piece the net
  already holds (a second copy of the via onto the anchor pin shorted on
  itself in the router's check).
- The derivation takes, for each lane, the clearing input nearest the
  register whose net is wired on M1 to M4 only. Lane 0 now cuts the reset
  input of its clear term's OR2 (``_12698_/A``) in place of the complex
  gate's input.
- A net wired above M4 that loses a pin keeps its wiring less the M1 pieces
  and the vias that land on that pin, so its wire ends over the pin. This
  serves the top's ID select.
- Markers of the scratch session on held wiring alone (pieces of a kept
  net cut at its anchor) are left to the router's check of the spliced
  layout, which must find none.
- The wiring check holds every piece of a patch net that lies off M1 to M4
  and V1 to V3 to the start, and passes other nets only if identical.

3. Result
=========

The table gives the stage's figures, from ``build/genk_*_meco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_strip_meco``
     - ``genk_tds_meco``
   * - Spares used
     - 16 (groups 5, 6, 7, 9)
     - 2 (groups 21, 22)
   * - Nets rerouted (branches)
     - 44 (17)
     - 5 (2)
   * - Router's check of the spliced layout
     - 0 markers, 0 unrouted nets
     - 0 markers, 0 unrouted nets
   * - Nets outside the patch identical
     - 13,851
     - 31,427
   * - Worst setup through a used spare, SS (ps)
     - +202.0 (``_12698_``, lane 0; first patch +117.8)
     - +202.9 (``spare_22_and2``)
   * - Worst hold through a used spare, FF (ps)
     - +44.1 (``spare_09_or2``, lane 3; first patch +30.4)
     - +52.9 (``spare_22_and2``)
   * - Level setup / hold, flow figures (ps)
     - +78.4 / +9.0, start +78.4 / +8.9
     - +82.1 / +8.5, start +82.1 / +8.5 (run 021, read with the start's written constraints; +81.7 with the constraints file itself)

The full lists are in ``spare_paths.rpt`` of each build folder, and run 021
gives them for the release build. The
routing of the patch nets took 1 s in the partition and 4 s at the top.
The partition's views keep the start's pins, which the stage compares.

4. Reset path
=============

The release run of commit ``29d7f2f`` (run 020) built the first patch. The
metal-only top's sign-off setup was +65.4 ps against the revision's
+97.2 ps, and flat timing gave +71.1 ps against +83.8 ps. Both worst paths
ran from the top's reset register of partition 6 through lane 0's spare OR2
(``spare_05_or2``) into ``u_qualifier.qualified[0]``: the partition's view
asks 307 ps of setup at ``rst_n``, and the slack through ``_12698_`` in the
partition was +117.8 ps.

The derivation now prefers a clearing input fed by registers alone: lane 0
cuts the checked flag, ``_12698_/B``, whose net keeps its M5 wiring. The
first layout of that patch routed clean at both levels, but sign-off's
``parasitics`` check failed on one kept net of lane 3:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 13885 loaded nets have no or partial parasitics (unrouted or open?): _01767_

The net's SPEF held the branch as a separate tree from the spare's pin to
an open end. The branch had dropped its VIA23 onto the middle of a kept M2
wire, and its own M2 wire lay along that kept wire from a common end.
Extraction joins two pieces at a common point only, not where one ends
inside the other, and took the branch's overlapping M2 wire for the kept
one. (Run 020 put the cause in the anchor pin; that was wrong.)

The splice now splits each kept straight wire at every point where a branch
piece ends or lands inside it, and each branch wire where a kept piece ends
inside it. No shape changes, since each part keeps the wire's width and
extension. The splice stops on a branch wire that touches a kept wire on
the same layer at no common point. ``tests/meco/splice_test.sh`` runs
five cases on small DEFs ahead of each metal-only route and in CI: a via
inside a kept wire, a kept end inside a branch, a crossing that must stop
the splice, a join through the anchor pin's metal, and a branch pin that the
net lacks. A case written with a wrong expectation was seen to fail.

With the split, the partition passed ``parasitics`` (3 of 3) and a whole
sign-off run (SIGNOFF PASS, 30 passed; figures recorded). The top's record
run gave +97.0 ps of setup and +10.8 ps of hold, against the revision's
+97.2 ps and +10.8 ps. The worst setup through a used spare in the
partition rose from +117.8 ps to +202.0 ps and the worst hold from +30.4 ps
to +44.1 ps (the build of run 021, whose layouts also take the start's
written constraints). The release run of this patch is run 021.

5. Not run here
===============

Flat timing, the clock tree comparison and the hand-off of the metal-only
revision run in ``make signoff`` and are recorded with the release
(run 021).
