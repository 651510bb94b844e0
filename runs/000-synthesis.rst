=======================================
000 Synthesis and the breakpoint count
=======================================

Both levels were synthesized at the slow corner with the mission clock
(1,111 ps), LVT cells with SLVT allowed, instantiated clock gates and every
register kept, and same polarity. The partition was synthesized whole with its
eight memories; the top was synthesized with the partition as a black box.

The cell counts are given in the table below, against the size estimates of
the requirements.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Estimate
   * - ``genk_strip``, one copy
     - 10,185
     - 2,242
     - 48
     - 3,965 (2,477 of it memories)
     - about 22,000
   * - ``genk_tds``, own logic
     - 15,936
     - 4,509
     - 76
     - 2,289
     - about 16,000
   * - All levels, 8 partitions and the top
     - 97,416
     -
     -
     -
     - about 192,000

``NUM_BREAKPOINTS`` is set to 15, the largest accepted value. A trial with 7
breakpoints gave 8,598 cells for the partition, so each breakpoint costs about
180 cells and no accepted value brings the partition near 22,000 cells. The
partition is therefore about half its estimate, and the whole design about
half of the 192,000 cells of the requirements. The difference comes from the
estimate, not from missing function: every unit of the specification is in
the RTL at full size. No logic was added to reach a size.

The worst paths after synthesis were the 32-bit status counters and the
running-mean update loop. The first version of the converter allocator
missed by 62 ps on the quota count; holding the grant loop's state as
registered free flags, quota flags and a one-hot rotation made it meet.

The SLVT share of the partition netlist is 4.1%, and of the top 3.9%,
against the limit of 32%.
