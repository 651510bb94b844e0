===========================================
004 Top placed, and the test pins' budgets
===========================================

The top was synthesized with the partition bound to its slow timing view,
floorplanned with the eight partitions in one row and placed
(``make check-top-floorplan``). The floorplan is derived from the partition's
outline (25.920 x 324.000 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 322.218 x 349.110 um
   * - Partitions
     - x = 30.240 + 36.288 p um, y = 12.960 um, all R0
   * - Channels
     - 10.368 um (limit 12 um)
   * - West region
     - 30.24 um wide, 36% used
   * - Bands
     - south 12.960 um, north 12.150 um, east 12.042 um

The first placement read WNS -539.4 ps. The worst path started at
``scan_in[0]``, whose budget was given on ``clk``, and ended on the
``reg_clk`` flip-flops at the head of scan chain 0, so it was timed between
two unrelated clocks. The flow's own reading, which leaves the test pins
free so that repair sees the shift paths, also timed ``test_mode`` into the
``reg_clk`` reset bypass (-675 ps) and gave the top's ``scan_en`` tree no time
(-153 ps), because the partitions take 40% of the period behind their own
``scan_en`` pins. Repair chased these paths and raised the SLVT share.

The constraints were changed as follows: ``scan_in[0]`` is budgeted on
``reg_clk``, ``test_mode`` is static in every reading, the top's ``scan_en``
and ``test_mode`` ports take 20% of the period so that the top's buffer tree
has the other 20% before the partitions' pins, and the flow's reading cuts
``scan_en`` from ``reg_clk``, which only shift mode times. The place stage
now also depends on the constraints' content, since an unchanged floorplan
database had kept the old constraints in the first rerun.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, sign-off reading
     - WNS, flow reading
     - SLVT share
   * - First placement
     - -539.4 ps
     - -731.6 ps
     - 19.6%
   * - Test budgets fixed
     - +84.4 ps
     - +84.4 ps
     - 5.0%

The early sign-off of the placed top passes the sdc, constrained and
exceptions checks and the tap rule. Clocks were ideal, and hold was not
timed at this stage.
