==================================================
Partition clock tree, routing and sign-off runs
==================================================

The partition ``genk_strip`` is taken from its placed database through the
clock tree, global and detailed routing, fillers and extraction to GDS, an
abstract and three timing views. The whole flow, from the RTL to the views,
runs in about one minute on 8 threads, and a build from an empty folder gave
the same final DEF and netlist, byte for byte. The runs below each decided a
setting of the flow.

1. Final figures
================

The figures below are those of the last whole sign-off run on the final
layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup slack, SS (func)
     - +37.7 ps
     - 0
   * - Hold slack, FF / SS (func and shift)
     - +10.9 ps / +19.4 ps
     - 0
   * - Clock latency, mean at SS
     - 199 ps
     - 350 ps
   * - Port registers off the mean arrival, SS
     - 12.7 ps
     - 25 ps
   * - Clock pin slew, TT
     - 38.5 ps
     - 60 ps
   * - Global route overflow
     - 0
     - 0
   * - Router markers
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 0.252 % / 0.275 %
     - 0.5 %
   * - Standard cells placed, taps and fill excluded
     - 13,507
     -
   * - Delay cells for hold
     - 944
     -
   * - Cell area / utilization
     - 1,935 um2 / 55.3 %
     -
   * - SLVT share
     - 4.3 %
     - 32 %
   * - Power, workload at TT
     - 42.3 mW
     -

2. Memory clock pins
====================

The first clock tree took the memory clock pins off the clock net before the
tree was built and joined each one to the leaf whose driver stood nearest.
Two estimate memories, four clock pins of 25 fF each, landed on one BUFx4
leaf. That leaf drove 121 fF with a 182 ps edge, so the memories were clocked
about 150 ps after the registers. Hold at their data inputs failed by up to 188 ps
at FF, hold repair stopped at its limit of 2,901 buffers with 106 ps still
missing, and setup fell to -14 ps.

With the memories left on the clock net, the tree builder put their clock
pins on leaves of the register tree, within 13 ps of the registers' mean
arrival at SS. The worst memory input then missed hold by 16 ps before
repair. The memories therefore stay on the clock net, and the pre-tree hook
only sets the clock wire values.

.. list-table::
   :header-rows: 1

   * - Tree
     - Memory clocks against the mean, FF
     - Hold before repair, FF
     - Hold buffers
     - Setup after repair
   * - Memories joined to the nearest leaf
     - about +150 ps
     - -188 ps, 1,061 ends
     - 2,901 (limit), -106 ps left
     - -14.3 ps
   * - Memories left to the tree builder
     - -6.6 to +3.2 ps
     - -37 ps, 789 ends
     - 1,420, all met
     - +24.7 ps

Both runs repaired hold to a margin of 10 ps.

3. Hold repair with delay cells
===============================

Most hold repair serves the input ports, whose minimum input delay is 0 from
the mean arrival, and the scan inputs of the flip-flops. Both need 10 to
40 ps each. The platform bars every xp cell, the HB delay cells among them,
so repair used BUFx2 at about 10 ps apiece. The post-tree hook now frees the
HB cells for hold repair alone, after setup repair, and bars them again
afterwards.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Margin
     - Cells added
     - Setup after the tree, SS
   * - Buffers only, setup and hold in one call
     - 10 ps
     - 1,420
     - +24.7 ps
   * - Delay cells freed, setup first, then hold
     - 6 ps
     - 936
     - +10.8 ps (a hold cell on a shared net)

The final flow, with a margin of 12 ps, adds 944 delay cells.

4. Spacing in the memory column
===============================

The first routed layout passed timing and failed the router's check with
three M4 spacing markers, one at each meeting of two threshold copies
(``u_qualifier.g_lane[0..2].u_ram.u_macro``, at y = 187.2, 229.2 and
271.2 um). A ``fakeram7_256x32`` has pins 48 nm from its lower edge and a
full M4 obstruction, and M4 wider than 25 nm keeps 72 nm from other metal.
Abutted memories cannot meet that. One track of gap (48 nm) left ten
markers between the obstructions and supply pins of neighbouring memories.
Two tracks (96 nm) left none. The column grows by 0.67 um, well within the
bands.

5. Slew after extraction
========================

The next sign-off run failed one slew: ``rebuffer2007/A`` at 253.5 ps against
the 250 ps limit at SS, on a repeated wire of 110 um along the strip. Global
routing had read it under the limit. Repair on the global routes now aims
10 % under the slew limit, and the next run had no pin over it.

6. IR drop
==========

The first whole sign-off run read 0.583 % on VSS (4.08 mV), against the
partition's 0.5 %, at ``clkbuf_leaf_64_clk`` (16.2, 314.3 um). The drop was
local: below 2 mV everywhere but the north end of the logic strip beside the
column, where clock leaves and the converter port buffers meet. There the M1
rails end 1 um short of the column, and the nearest M5 strap was up to 4 um
away. At a strap pitch of 4.32 um in place of 5.4 um, no rail is more than
about 2.2 um from a strap, and the drop fell to 0.275 % on VSS and 0.252 %
on VDD. The straps are the partition's supply pins, so its abstract now
shows six pairs in place of five.

7. Hold margin
==============

With a hold margin of 6 ps in repair, sign-off read +2.9 ps at FF. Flat
timing at the top reads hold inside a block some 5 ps worse, so the margin
is 12 ps, and sign-off reads +10.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold, FF
     - Result
   * - Hold margin 6 ps, memories abutted
     - +61.1 ps
     - +2.9 ps
     - routing failed, 3 markers
   * - Hold margin 12 ps, memories two tracks apart
     - +31.2 ps
     - +9.7 ps
     - electrical failed, 1 slew
   * - Slew margin on global routes
     - +44.9 ps
     - +6.9 ps
     - timing and layout passed; IR failed in the whole run
   * - Strap pitch 4.32 um
     - +37.7 ps
     - +10.9 ps
     - timing, layout, IR, DRC and LVS passed

8. Open items
=============

The last whole sign-off run failed four checks that the layout does not
decide:

* structure: the eight lockup latches ``scan_lockup_0`` to ``scan_lockup_7``
  need an allowance as latches in the sign-off configuration.
* gatesim: every run from the all-ones start state stops on the assertion
  at line 223 of the sequencer, in the top's RTL around the partition, for
  the synthesized and the final netlist alike.
* mutants: 23 of 30 caught (76.7 %, at least 85 %).
* record: the sign-off table in ``runs/`` has no row for the partition yet.

The memories have typical timing views only, so every path through them,
and their power, are estimates. The check of the RTL rests on random
simulation for 7 of 7,735 compare points (``u_mapper.threshold``). The
clock budgets above are the partition's own. The flat timing of the top,
which checks them across the hierarchy, was not run here.
