====================================
001 Partition placed at 900 MHz
====================================

The partition was taken from its netlist through floorplan, power grid, pin
placement, scan insertion and timing-driven placement (``make
check-strip-floorplan``). The outline is derived from the netlist: the cell
area with scan and lockup latches, an allowance of 8% for the clock tree and
repair, taps and the eight memories, over 54% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 25.920 x 324.000 um
   * - Core
     - 25.380 x 322.920 um, 8,196 um2
   * - Memory column
     - 8.36 x 302.4 um, flush with the east edge, all R0
   * - Utilization (cells, taps and memories over the core)
     - 53.5%
   * - SLVT share after placement
     - 8.1%
   * - Scan
     - 2,242 flip-flops, eight chains of 280 or 281, each ending on a
       lockup latch

Timing at SS with derates, uncertainty and the partition's port budgets,
ideal clock:

.. code-block:: text

   func, WNS                                     +80.3 ps
   func, TNS                                       0.0 ps
   func, unconstrained endpoints                   0
   slack on pix_* inputs (620 ps budget)        +377.6 ps
   slack on cnv_* outputs (676 ps budget)       +259.6 ps

The worst path is the increment of a 32-bit status counter (31 levels of
logic). The port paths keep far more than the 120 ps that the revised
budgets take, because the port registers are held to the south and north
bands.

The outline is narrower than the plan's first estimate of 34 x 324 um,
because the partition has about 10,200 cells rather than 22,000. Hold and
the fast corner were not timed at this stage.
