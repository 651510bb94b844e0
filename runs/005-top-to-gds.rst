==============================
005 Top routed to GDS
==============================

The top was taken from its placement through a clock trunk with equal taps
into every channel, post-tree repair at the slow and fast corners, global
and detailed routing on M2 to M7, fill and the GDS merge with the
partitions (``make final-top views-top``). The sign-off command's timing
and layout groups were then run on the routed top
(``signoff run signoff/genk_tds.toml --only timing,layout``); every check in
them passed. The figures are those of that run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +49.0 / +202.0 / +216.9 ps
     - 0
   * - Setup slack, shift, SS
     - +841.2 ps
     - 0
   * - Hold slack, func and shift, SS / TT / FF
     - +20.9 / +11.7 / +5.6 ps
     - 0
   * - Clock latency at the top's registers, SS
     - 307 ps
     - 350 ps
   * - Port registers off the mean arrival
     - 11.1 ps
     - 25 ps
   * - Clock skew
     - 35 ps
     -
   * - Clock pin slew, TT
     - 34.4 ps
     - 60 ps
   * - Router markers
     - 0
     - 0
   * - Cells placed (top only)
     - 31,719
     -
   * - Wire length, M2 to M7
     - 424,060 um
     -

Flat timing across the hierarchy (``make flat-timing check-clocks``) on an
earlier routed top, with the trunk nets renamed in a copy, passed in func
(setup +32.0 ps, hold +10.2 ps) and put every port register of the top and
the partitions within 20.8 ps of the mean, with 330.9 ps of insertion. It
missed hold in shift by 169.8 ps on paths between ``reg_clk`` and ``clk``,
because ``reg_clk`` reached its registers about 175 ps earlier than ``clk``.
The trunk of the later top balances ``reg_clk`` to 299 ps against 307 ps on
``clk``, and the sign-off command's shift timing of it passes, but the flat
run has not been repeated on it.

The IR-drop check above fed the grid over every top strap and read 0.33%.
Fed from bumps on M9 at a 43.2 um pitch, with each partition drawing the
42.3 mW of its own workload, the first top grid dropped 17.7% on VDD and
38.3% on VSS against the 1.5% limit. Each partition draws its current
through the few M6 straps that cross its M5 stripes. The M6 to M9 pitches
were tightened, but that grid has not been measured, and the item stays
open. The trial timing run with ``emit_cmd`` on the east edge (design review
R3) has not been recorded.
