=========================
022 1 GHz speed grade
=========================

The grade (specification, section 7.6) was built from synthesis of the
function-B copy for a 1.000 ns core clock, with the next stepping's
budgets, in ``build/genk_strip_1ghz`` and ``build/genk_tds_1ghz``
(``make grade``). Its constraints are the base's with the period, the
one-period bounds and the top's pixel and converter budgets changed
(``scripts/grade_sdc.py``). Its flow settings are passed to the base's
targets on the command line of a make of its own
(``flow/grade_1ghz/settings.mk``), so no setting of the 900 MHz flows
changed. The partition keeps the base's outline: derived from the grade's
netlist it would have been one site wider (26.028 um). The 32 ``emit_cmd``
pins move to the east edge on the tracks that the base gives them on the
west edge (``flow/grade_1ghz/pins.tcl``).

Synthesis for 1.0 ns gave 10,336 cells in the partition (10,177 at
900 MHz) and 16,952 in the top (16,612), with 7.8% SLVT in the partition's
netlist (4.1% at 900 MHz).

1. Paths at placement and global route
======================================

The paths were read before any fix, with scan flip-flops, clock gates,
OCV, uncertainty and the memories' 10% derate in, by
``make grade-path-classes`` (``scripts/path_classes.tcl``): the worst
setup path of each class at the slow corner, at placement with ideal
clocks and after global routing with the tree. The first build kept the
base's repair margin of 40 ps. The table gives the placement figures of
that build, which the margin does not change, and the global-route
figures of the build with the margin of section 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Placement
     - Global route
     - Worst path at global route
   * - ``genk_strip``
     - grant loop, within the allocator
     - +49.1 ps
     - +101.0 ps
     - ``converter_free[1]`` to ``remaining[3]``
   * - ``genk_strip``
     - into the allocator, reset included
     - -34.9 ps
     - +74.7 ps
     - ``rst_n`` to ``remaining[2]``
   * - ``genk_strip``
     - estimate update, ``update_mean``
     - -34.0 ps
     - +37.1 ps
     - ``update_counts[24]`` to ``update_mean[61]``
   * - ``genk_strip``
     - mapper thresholds
     - -103.8 ps
     - +41.2 ps
     - ``result_mean[18]`` to ``threshold[6]``
   * - ``genk_strip``
     - status counters
     - -97.6 ps
     - +74.9 ps
     - ``converter_grant[3]`` to ``g_counter[1].count[30]``
   * - ``genk_strip``
     - load report
     - -92.6 ps
     - +40.2 ps
     - ``history_beat[4]`` to ``load_sum[20]``
   * - ``genk_strip``
     - memory reads, memory inputs
     - +391.6 / +136.5 ps
     - +324.2 / +127.2 ps
     - ``rd_out[18]`` to ``qualified[0]``; ``scan_en`` to ``addr_in[1]``
   * - ``genk_strip``
     - pixel inputs, converter outputs
     - +273.4 / +154.5 ps
     - +133.8 / +107.5 ps
     - ``pix_amb_data[27]``; ``cnv_assign[119]``
   * - ``genk_tds``
     - zone ranking, ``zone_pick`` to ``zone_load``
     - +84.0 ps
     - +52.7 ps
     - ``zone_pick[144]`` to ``zone_load[187]``
   * - ``genk_tds``
     - partition ranking, sorter
     - +72.8 / +60.0 ps
     - +62.4 / +40.6 ps
     - ``u_sorter.stage2[122]`` to ``u_sorter.ranked[7]``
   * - ``genk_tds``
     - emitter outputs
     - +63.3 ps
     - +47.6 ps
     - ``emit_cmd[13]``
   * - ``genk_tds``
     - pixel inputs, converter outputs
     - +191.7 / +185.6 ps
     - +149.1 / +129.1 ps
     - ``pix_amb_data[475]``; ``cnv_assign[503]``

Causes, by class:

- The grant loop (one cycle, the quota shared across lanes) has
  +49.1 ps at placement and +101.0 ps after global routing. It needs no
  stage. The worst path into the allocator's registers starts at
  ``rst_n``, whose 444 ps budget leaves 523 ps for the reset tree and the
  synchronous clear.
- The estimate update, the mapper's threshold compare and the load report
  are carry chains behind ``update_counts`` and ``result_mean``, and the
  status counters a 32-bit increment. They are 34 to 104 ps short at
  placement, where the flow has repaired only slew and load, and the
  repair after the tree brought every one above its margin.
- The top's ranking paths start above +60 ps at placement and lose 10 to
  31 ps by global route, once the tree and the routed wires are in.
- The emitter bus crosses the die from its registers in the west region
  to the east edge, about 290 um through the north band. Repair puts 7 or
  8 buffers on each bit (232 in all, mostly ``BUFx2`` and ``BUFx3`` in
  SLVT), and the bus ends at +47.6 ps against its 556 ps budget.
- The memory paths, with their 10% derate, and the pixel and converter
  boundaries keep over 100 ps at either level.

No class needed a grade-only RTL change.

2. Repair margin
================

With the base's margin of 40 ps, every class gained from the tree's
repair to the final report, the partition from +53.3 ps to +82.1 ps and
the top from +57.9 ps to +71.9 ps. A margin of 20 ps, sized from that
gain and the +5 ps target, was built in folders of its own and then as
the grade. Both builds of the margin of 20 ps gave the same final DEF and
netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Partition, 40 ps
     - Partition, 20 ps
     - Top, 40 ps
     - Top, 20 ps
   * - Setup at SS
     - +82.1 ps
     - +46.9 ps
     - +71.9 ps
     - +51.8 ps
   * - Hold at FF
     - +6.4 ps
     - +8.7 ps
     - +10.5 ps
     - +9.2 ps
   * - Routed cells
     - 13,626
     - 13,431
     - 29,271
     - 28,703
   * - SLVT share
     - 20.4%
     - 12.5%
     - 9.6%
     - 9.9%
   * - Global route at the end
     - 2 tracks, 107%
     - 1 track, 107%
     - 4 tracks, 108%
     - 7 tracks, 105%

The first whole sign-off of the partition, on the margin of 40 ps, gave
+87.3 ps of setup and +7.2 ps of hold, and failed ``power`` and ``ir``
because the bench ran its workload at 1.111 ns. The grade's design files
(``make grade-designs``) now give every bench run the grade's period.

3. Sign-off
===========

Both levels were recorded by whole runs on the margin-20 layouts
(``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS genk_strip_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS genk_tds_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

``faults`` passed 5 of 5 and 6 of 6 (the flat timing fault is planted only
with ``--release``). The worst setup paths at the slow corner:

.. code-block:: text

   genk_strip_1ghz  +52.5 ps  u_estimate.update_counts[56] -> u_estimate.update_mean[126]
                    +55.3 ps  u_estimate.update_counts[56] -> u_estimate.update_mean[123]
                    +55.6 ps  u_estimate.update_counts[24] -> u_estimate.update_mean[61]
   genk_tds_1ghz    +69.4 ps  u_zone_sched.u_sorter.stage2[121] -> u_zone_sched.u_sorter.ranked[7]
                    +77.3 ps  u_zone_sched.zone_pick[144] -> u_zone_sched.zone_load[187]
                    +80.0 ps  u_sequencer.emit_cmd[13] -> emit_cmd[13]

Flat timing of the grade on the sign-off runs' netlists and parasitics
(``build/flat_1ghz``):

.. code-block:: text

   mode   corner  top clock   setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  result
   func   SS      propagated       52.5        0.0      19.9       0.0            92.6           70.2    PASS
   func   FF      propagated      198.0        0.0       7.7       0.0           198.0           24.5    PASS
   clk: insertion delay 326.1 ps at g_strip[2].u_strip/u_estimate.history_mean[77]$_DFF_P_/CLK (limit 350 ps)
   clk: mean 304.8 ps, port registers spread over 23.7 ps, worst u_sequencer.emit_cmd[25]$_SDFF_PP0_/CLK at -15.0 ps (window 25 ps)

Every own check passed on the grade: scan shift of both levels, the
four-state reset check (with the function-B copy's testbench), both
floorplans (the emitter pins on the east edge), the written budgets (556,
611 and 556 ps), the spare reach (19.4 and 21.6 um against 25 um), the
bumps, the SLVT share (12.5% and 9.9%) and the classification of added
cells (every cell in a class at both levels).

4. Against release 1.3
======================

The figures are sign-off's. Cells are the routed standard cells, taps and
fill excluded. Power is outside the memories (clock, sequential and
combinational) on each level's own workload, at 1.111 ns for release 1.3
and at 1.000 ns for the grade. Hold cells are those that the
classification puts in a hold class.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_strip``, 1.3
     - ``genk_strip_1ghz``
     - ``genk_tds``, 1.3
     - ``genk_tds_1ghz``
   * - Routed cells
     - 13,098
     - 13,431
     - 28,141
     - 28,703
   * - Cell area
     - 1,944.0 um2
     - 1,977.2 um2
     - 4,052.7 um2
     - 4,117.0 um2
   * - Power outside the memories
     - 3.440 mW
     - 3.864 mW (+12.3%)
     - 1.637 mW
     - 1.789 mW (+9.3%)
   * - SLVT share
     - 14.6%
     - 12.5%
     - 11.6%
     - 9.9%
   * - Hold cells
     - 962
     - 1,089
     - 662
     - 619
   * - Static IR drop
     - 0.261%
     - 0.277%
     - 0.926%
     - 1.012%
   * - Clock insertion
     - 204.2 ps (level)
     - 203.0 ps (level)
     - 333.1 ps (flat)
     - 326.1 ps (flat)
   * - Setup at SS, hold at FF
     - +83.8 / +8.6 ps
     - +52.5 / +7.7 ps
     - +97.9 / +10.8 ps
     - +69.4 / +9.0 ps

5. Open and not run
===================

- Global routing of the top ends seven tracks over on seven edges of the
  west region, its tightest area at 105% (release 1.3: two tracks, 103%).
  The top logic of the grade is 340 cells larger after synthesis for
  1.0 ns and sits in the same 30 um wide region, so its vertical tracks
  (M3, M5, M7) run short near the register port pins (y = 227 to 233 um)
  and at y = 58 um. With the margin of 40 ps it ended four tracks over at
  108%. No change for it was tried. The detailed router finishes both
  levels without a marker. The partition meets release 1.3's figure (one
  track, 107%).
- The hand-off comparison's fault stands in the revision's configuration,
  where it is planted in the base's hand-off. The grade's hand-off is made
  after its last sign-off run, so no configuration of the grade can plant
  one in it.
- The four-state reset check of the grade takes the modules that the
  netlists leave out from the project's RTL, as the metal-only check does.
