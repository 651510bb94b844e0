=============
Run records
=============

Each run that decided something has a record in this folder. The table
below lists every recorded run with the stage it reached and its main
figures. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
33 ps setup uncertainty, in the ``func`` mode, unless the record says
otherwise; ideal clocks before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``000-synthesis``
     - both
     - synthesis
     - +5 (estimate)
     - 
     - 
     - 
     - 
     - 10,185 / 15,936
     - 3,965 / 2,289
   * - ``001-strip-place``
     - ``genk_strip``
     - detailed placement
     - +80.3
     - 0
     - not timed
     - 
     - 
     - 11,667
     - core 8,196
   * - ``002-strip-equivalence``
     - ``genk_strip``
     - placed netlist proved equal to the RTL
     -
     -
     -
     -
     -
     -
     -
   * - ``003-strip-to-gds``
     - ``genk_strip``
     - GDS and views
     - +37.7
     - 0
     - +10.9 (FF)
     - 10 edges
     - 0
     - 13,507
     - 1,935
   * - ``004-top-place``
     - ``genk_tds``
     - detailed placement
     - +84.4
     - 0
     - not timed
     -
     -
     - 29,494
     - 3,986
   * - ``005-top-to-gds``
     - ``genk_tds``
     - GDS and views
     - +107.5
     - 0
     - +8.5 (FF)
     - 1 track
     - 0
     - 31,744
     - 
   * - ``006-strip-signoff``
     - ``genk_strip``
     - whole sign-off, SIGNOFF PASS
     - +37.7
     - 0
     - +10.9 (FF)
     - 10 edges
     - 0
     - 13,507
     - 1,935
   * - ``007-top-signoff``
     - ``genk_tds``
     - whole sign-off, every check passed
     - +107.5
     - 0
     - +8.5 (FF)
     - 1 track
     - 0
     - 31,744
     - 4,237
   * - ``008-global-route``
     - ``genk_strip``
     - GDS and views, SLVT clock tree
     - +49.1
     - 0
     - +7.8 (FF)
     - 1 track
     - 0
     - 13,733
     - 1,962
   * - ``008-global-route``
     - ``genk_tds``
     - GDS and views
     - +81.8
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 32,446
     - 4,245
   * - ``010-rebuilt-signoff``
     - ``genk_tds``
     - GDS and views, scan chains reordered
     - +21.5
     - 0
     - +11.4 (FF)
     - 1 track
     - 0
     - 31,771
     - 4,200
   * - ``009-partition-mutants``
     - ``genk_strip``
     - release run, mutants only failed
     -
     -
     -
     -
     -
     -
     -
   * - ``010-rebuilt-signoff``
     - both
     - whole sign-off, SIGNOFF PASS at both levels
     - +56.6 / +27.2
     - 0
     - +8.5 / +10.7 (FF)
     - 1 track / 1 track
     - 0
     - 13,733 / 31,771
     - 1,962 / 4,200
   * - ``011-revision``
     - ``genk_strip_eco``
     - whole sign-off, SIGNOFF PASS, layout of the base
     - +56.6
     - 0
     - +8.5 (FF)
     - 1 track
     - 0
     - 13,733
     - 1,962
   * - ``011-revision``
     - ``genk_tds_eco``
     - ECO stage and whole sign-off, SIGNOFF PASS
     - +27.2
     - 0
     - +10.7 (FF)
     - 1 track
     - 0
     - 31,835
     - 4,209
   * - ``011-revision``
     - all four
     - ``make signoff`` in a clean clone, SIGNOFF PASS at every level of
       both revisions, every own check passing
     - +56.6 / +27.2
     - 0
     - +8.5 / +10.7 (FF)
     - 1 track / 1 track
     - 0
     - 13,733 / 31,835
     - 1,962 / 4,209
   * - ``012-global-route-margin``
     - both
     - global route of ten attempts at a margin; none below 100%, layout
       kept
     - +34.8 / +11.2 (global route, kept layout)
     - 
     - +12.0 / +11.2 (FF)
     - 1 track / 1 track
     - 
     - 13,733 / 31,771
     - 
   * - ``013-partition-testbench``
     - ``genk_strip``, ``genk_strip_eco``
     - whole sign-off with the partition's own testbench, SIGNOFF PASS;
       28 of 30 and 19 of 20 mutants
     - +56.6
     - 0
     - +8.5 (FF)
     - 1 track
     - 0
     - 13,733
     - 1,962
   * - ``014-release``
     - all four
     - ``make signoff RELEASE=1`` in a clean clone, SIGNOFF PASS at the
       release bars at every level of both revisions, every own check and
       the hand-off passing
     - +56.6 / +27.2
     - 0
     - +8.5 / +10.7 (FF)
     - 1 track / 1 track
     - 0
     - 13,733 / 31,835
     - 1,962 / 4,209
   * - ``015-added-cells``
     - both
     - cells added after synthesis classified; chains by leaf, SLVT top
       tree, margins, control input minimum, placement without
       timing-driven repairs; whole partition sign-off PASS
     - +60.7 / +63.9
     - 0
     - +9.6 / +10.1 (FF)
     - none / 1 track
     - 0
     - 12,694 / 28,591
     - 1,911 / 4,106
   * - ``016-global-route-third``
     - ``genk_strip``
     - global route of ten attempts at a margin (event lanes, comparators);
       none below 100%, layout of run 015 kept
     - +48.2 (global route, a0)
     - 
     - +9.2 (FF)
     - none (a0)
     - 
     - 13,081 (a0)
     - 1,916 (a0)
   * - ``017-release``
     - all four
     - ``make signoff RELEASE=1`` in a clean clone, SIGNOFF PASS at the
       release bars at every level of both revisions with ``faults``
       passed, every own check and the hand-off passing
     - +60.7 / +63.9
     - 0
     - +9.6 / +10.1 (FF)
     - none / 1 track
     - 0
     - 12,694 / 28,655
     - 1,911 / 4,115
   * - ``018-spare-cells``
     - both
     - spare groups in the base flow, base and revision rebuilt; sign-off
       slack, electrical and placement, own checks of the base
     - +83.8 / +97.9
     - 0
     - +8.6 / +10.8 (FF)
     - 1 track / 2 tracks
     - 0 (router's check)
     - 13,098 / 28,141
     - 1,944 / 4,053
   * - ``019-metal-only``
     - both
     - metal-only revision of function B on the budget revision: 16 and 2
       spares, 44 and 5 nets rerouted on M1 to M4, router's check clean;
       a first layout failed ``frozen`` on M5 pieces of rerouted nets
     - +78.4 / +81.7 (flow)
     - 0
     - +9.0 / +8.5 (FF, flow)
     - 
     - 0 (router's check)
     - 13,098 / 28,205
     - 1,944 / 4,062
   * - ``020-release``
     - all six
     - ``make signoff RELEASE=1`` in a clean clone of ``29d7f2f``, stopped
       after 23 steps: ``genk_strip`` and ``genk_strip_eco`` SIGNOFF PASS,
       ``genk_tds`` failed ``record`` (power recorded without the
       partitions), ``genk_tds_eco`` killed for want of memory
     - +83.8 / +97.9
     - 0
     - +8.6 / +10.8 (FF)
     - 1 track / 2 tracks
     - 0
     - 13,098 / 28,141
     - 1,944 / 4,053
   * - ``021-release``
     - all six
     - ``make signoff RELEASE=1`` in a clean clone of ``c3c25ef``: SIGNOFF
       PASS at all six levels with ``--release``, ``faults`` and
       ``record`` passed, all 61 steps passed; the metal-only top at the
       revision's setup less 0.2 ps
     - +83.8 / +97.9 (base), +97.0 (metal-only top)
     - 0
     - +8.6 / +10.8 (FF)
     - 1 track / 2 tracks
     - 0
     - 13,098 / 28,141
     - 1,944 / 4,053
   * - ``022-grade-1ghz``
     - ``genk_strip_1ghz`` / ``genk_tds_1ghz``
     - 1 GHz grade from synthesis of the function-B copy, record runs:
       SIGNOFF PASS at both levels; repair margin 20 ps; flat timing
       +52.5 / +7.7 ps
     - +52.5 / +69.4
     - 0
     - +7.7 / +9.0 (FF)
     - 1 track / 7 tracks
     - 0
     - 13,431 / 28,703
     - 1,977 / 4,117
   * - ``023-release``
     - all eight
     - ``make signoff RELEASE=1`` in a clean clone of ``2f4fd1c``: SIGNOFF
       PASS at all eight levels with ``--release``, ``faults`` and
       ``record`` passed, all 81 steps passed in 117 minutes; the six
       900 MHz layouts identical to release 1.3's by checksum
     - +83.8 / +97.9 (base), +52.5 / +69.4 (1 GHz)
     - 0
     - +8.6 / +10.8, +7.7 / +9.0 (FF)
     - 1 track / 2 tracks, 1 track / 7 tracks
     - 0
     - 13,098 / 28,141, 13,431 / 28,703
     - 1,944 / 4,053, 1,977 / 4,117
   * - ``024-port-reset``
     - all eight
     - Register port's reset decisions from registered views, scan enable
       and test-mode resets timed in shift; all layouts again from the RTL
       (partitions unchanged), record runs: SIGNOFF PASS for the partitions
       and ``genk_tds``, recorded checks passed for the other tops
     - +83.8 / +81.2 (base), +52.5 / +59.2 (1 GHz)
     - 0
     - +8.6 / +8.1, +7.7 / +6.8 (FF)
     - partitions unchanged / 1 track (both tops)
     - 0
     - 13,098 / 28,478, 13,431 / 28,992
     - 1,944 / 4,157, 1,977 / 4,154
   * - ``025-release``
     - all eight
     - ``make signoff RELEASE=1`` in a clean clone of ``8d6f608``: SIGNOFF
       PASS at all eight levels with ``--release``, ``faults`` and
       ``record`` passed, all 81 steps passed in 178 minutes
     - +83.8 / +81.2 (base), +52.5 / +59.2 (1 GHz)
     - 0
     - +8.6 / +8.1, +7.7 / +6.8 (FF)
     - partitions unchanged / 1 track (both tops)
     - 0
     - 13,098 / 28,478, 13,431 / 28,992
     - 1,944 / 4,157, 1,977 / 4,154
   * - ``026-port-reacquire``
     - all eight
     - Register port: a request raised after the release of an
       acknowledged transfer is a new one; shift hold repair margin 15 ps;
       all layouts again from the RTL (partitions unchanged), record runs:
       SIGNOFF PASS for the partitions, recorded checks passed for the tops
     - +83.8 / +111.8 (base), +52.5 / +56.8 (1 GHz)
     - 0
     - +8.6 / +9.3, +7.7 / +8.2 (FF)
     - partitions unchanged / 1 track (base top), 11 tracks (1 GHz top)
     - 0
     - 13,098 / 29,456, 13,431 / 29,592
     - 1,944 / 4,186, 1,977 / 4,168
   * - ``027-release``
     - all eight
     - ``make signoff RELEASE=1`` in the working tree at ``38b3330``:
       SIGNOFF PASS at six levels with ``--release``; the revision's and
       the metal-only revision's top runs stopped unfinished, 73 of 81
       steps passed
     - +83.8 / +111.8 (base), +52.5 / +56.8 (1 GHz)
     - 0
     - +8.6 / +9.3, +7.7 / +8.2 (FF)
     - partitions unchanged / 1 track (base top), 11 tracks (1 GHz top)
     - 0
     - 13,098 / 29,456, 13,431 / 29,592
     - 1,944 / 4,186, 1,977 / 4,168
   * - ``028-release``
     - all eight
     - ``make signoff RELEASE=1`` in a clean clone of ``f2151c8``: SIGNOFF
       PASS at all eight levels with ``--release``, ``faults`` and
       ``record`` passed, all 81 steps passed in 135 minutes; layouts
       identical to run 026's
     - +83.8 / +111.8 (base), +52.5 / +56.8 (1 GHz)
     - 0
     - +8.6 / +9.3, +7.7 / +8.2 (FF)
     - partitions unchanged / 1 track (base top), 11 tracks (1 GHz top)
     - 0
     - 13,098 / 29,456, 13,431 / 29,592
     - 1,944 / 4,186, 1,977 / 4,168
