=====================================
007 Supply bumps and top sign-off
=====================================

The whole sign-off of the routed top (run 005) failed on IR drop, on
configuration entries still missing (crossings, an unread input, the
partitions' scan inputs in the equivalence checks) and on its record. This
record gives the causes, the fixes and the whole run that followed
(``signoff run signoff/genk_tds.toml --record``).

1. Configuration entries
========================

The register port's 78 crossings were unlisted. They form a four-phase
handshake: the request and acknowledge levels pass two-stage synchronizers,
and the held request and the read data are captured through clock gates that
the synchronized levels open. They are now listed as one synchroniser entry
and two qualified entries. ``reg_wdata[31:27]`` feeds no register, since no
register field takes write data above bit 26, and the port interface now
says so; the five bits are listed as unread inputs.

The equivalence checks compared every partition input, and the partitions'
``scan_in`` pins are tied low in the RTL but driven by the top's chains in
the layout. The scan entry now holds them at 0 with ``scan_en``, which the
partition's own sign-off justifies: it proves the partition's registers and
outputs independent of ``scan_in`` while ``scan_en`` is 0. With that, the
four registers that ``rtl`` had left undecided were proved as well. A run of
``structure``, ``equiv``, ``rtl`` and ``crossings`` alone passed all four in
about 7 minutes.

.. code-block:: text

   PASS  equiv        1504 of 1504 macro inputs proved equal to the synthesised netlist
   PASS  rtl          4542 of 4542 registers' next states proved equal to the RTL
   PASS  crossings    synchroniser/u_reg_port.request 2, qualified/u_reg_port.request_write 44,
                      qualified/u_reg_block.read_data 32

2. IR drop
==========

The analysis attaches a hardened block's current at the middle of each of its
supply pin shapes. Each partition's M5 stripes were whole, 324 um long, so
its 60 mA entered the grid at six points per net, at mid-height. The worst
node of every partition was that point, 40 mV below the supply, while the
average drop over the die was 0.4 mV. The current from each point ran 2 um
along a 0.12 um stripe (3.9 ohm/um) to the next M6 strap, which alone cost
about 25 mV.

The partition's abstract now gives each stripe as 60 segments of 5.4 um, the
pitch of the top's M6 straps, so the current enters where the rows draw it.
The metal is unchanged. The top's grid check fails where an M6 strap meets
two segments of one stripe; it found 5,760 crossings, each on one segment,
and failed on an abstract segmented 2.0 um off the straps. The supply bumps
are listed as feed points, 7 x 8 bumps at 43.2 um in a checkerboard with
16 um pads on the M9 straps, generated from the routed top by
``make bumps-top`` and compared with it by ``make check-bumps-top``. The
generator stops where a bump lands on no strap, which a run with 4 um pads
showed.

.. list-table::
   :header-rows: 1

   * - Abstract and feed
     - VDD
     - VSS
   * - Whole stripes, every M9 strap
     - 5.69 %
     - 5.27 %
   * - Whole stripes, bumps
     - 7.38 %
     - 7.65 %
   * - Segments, every M9 strap (``--only ir``)
     - 0.348 %
     - 0.287 %
   * - Segments, bumps (whole run)
     - 0.904 %
     - 0.772 %

The limit is 1.5% in the top and 0.5% in the partition, whose own drop is
0.275% (run 003). The memories have only a typical power model, so the
figures are estimates.

3. Whole run
============

The top was rebuilt from the floorplan with the segmented abstract and gave
the same timing as run 005 in flat timing. The whole run passed every check
but its record, which failed only because the pending row of the record was
still listed; the row is removed. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row genk_tds:record: remove the row
   SIGNOFF FAIL genk_tds (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup slack, SS (func)
     - +107.5 ps
     - 0
   * - Hold slack, FF (func and shift)
     - +8.5 ps
     - 0
   * - Port skew at the top's registers, SS
     - 7.7 ps
     - 55.6 ps
   * - Clock pin slew, TT
     - 33.7 ps
     - 60 ps
   * - Static IR drop, VDD / VSS
     - 0.904 % / 0.772 %
     - 1.5 %
   * - Power, workload at TT
     - 339.8 mW
     -
   * - Cells at synthesis, buffers and ties included
     - 16,574
     -
   * - Coverage, lines / branches
     - 100 % / 99.5 %
     - 90 %
   * - Mutants caught, all / control
     - 96.7 % / 95 %
     - 85 % / 70 %

4. Every level from the repository
==================================

``make signoff`` then rebuilt both levels (no stage had changed inputs), ran
both whole sign-offs and every own check. Both levels gave SIGNOFF PASS, and
every own check passed. The flat timing reads both levels' netlists with
the parasitics that sign-off extracted.

.. code-block:: text

   SIGNOFF PASS genk_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS genk_tds: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   mode   corner  top clock   setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  result
   func   SS      propagated       37.7        0.0      19.4       0.0           111.8           36.2    PASS
   func   FF      propagated      227.6        0.0       8.5       0.0           227.6           25.2    PASS
   shift  SS      propagated      836.6        0.0      19.4       0.0           836.6           36.2    PASS
   shift  FF      propagated      894.3        0.0       8.5       0.0           894.3           25.3    PASS

   clk: mean 299.2 ps, port registers spread over 18.6 ps (window 25 ps)
   clk: insertion delay 329.5 ps (limit 350 ps)
   SCAN SHIFT PASS: 8 chains, 561 bits compared, no write to 64 SRAM macros
   RESET X-CHECK PASS: 696 cycles after reset with every control output known
   SLVT share 3.3% against 32%: PASS

5. Not checked
==============

The one uncovered branch is the ``test_mode`` bypass of the reset
synchronizer, which the testbench never raises. The global route still ends
with one track of overflow at one M7 edge of the west region, which the
router resolved without a marker. For the partition, the top's testbench
alone catches 76.7% of the mutants, under the 85% that binds at a release;
the partition's own bench brings it to 86.7%. Of the seven that the top's
bench misses, a study of each found none that can show at the top's pins
in a mode that the specification allows.
