======================================================
026 Register port, transfer raised during a core reset
======================================================

The register port lost a transfer that the host raised during a core
reset which began just after an acknowledge. The RTL was mended, the port
reset test gained the case, and every configuration was laid out again
from the RTL with ``make`` in the working tree, then recorded with
``--record``.

1. Register port after an acknowledge
=====================================

``genk_reg_port`` kept the done flag of an acknowledged transfer until an
edge at which ``reg_req`` was low and the acknowledge synchronizer had
fallen. A core reset in the first periods after the acknowledge forces
``reg_ack`` low (interface, section 6.3) while the synchronizer is still
high. A host that then raises its next request at once keeps that edge
from ever coming: done holds through the reset, the new request is never
captured, and after the reset ``reg_ack`` rises again from done, which the
host takes for the acknowledge of its new transfer.

A released flag now records that ``reg_req`` has been seen low since the
acknowledge. The transfer ends once the synchronizer has fallen and
``reg_req`` is low or has been, and ``reg_ack`` is not raised from done
while a request raised after the release is pending. A request still held
from the acknowledged transfer gets ``reg_ack`` again after the reset, as
section 6.1 states (specification, section 4.2).

Two cases were added to ``make check-port-reset``. A read of
``BREAKPOINT[7]`` is acknowledged, the host lowers ``reg_req`` 0 or 1
periods after it sees ``reg_ack``, and ``rst_n`` falls 0, 1 or 2 periods
after the acknowledging edge. The host raises a write of ``BREAKPOINT[3]``,
or a read of ``ID``, as soon as it sees ``reg_ack`` low. On the RTL before
the mend (``baa26c0^``):

.. code-block:: text

   case rst_n write reacquire:     3 reset offsets, 2 request delays, 6 of 6 runs failed
   case rst_n read reacquire:      3 reset offsets, 2 request delays, 6 of 6 runs failed
   reg_ack rose for write 0x0013 = 0x0001234, which the core has not performed since the request or the core reset
   transfer raised during the reset performed 0 times after it, not once
   reg_rdata is 0x0000ffff while reg_ack is high for read 0x0013, expected 0x00001234
   reg_rdata is 0x00000042 while reg_ack is high for read 0x0000, expected 0x4754010f
   PORT RESET FAIL: 12 of 68 runs failed, 10 cases, 32 combinations

On the mend all 68 runs of the 10 cases pass. The eight earlier cases give
the same counts as before.

The handshake's figures were measured again with a host that raises
``reg_req`` at a ``reg_clk`` edge and lowers it at the edge after it sees
``reg_ack``, in a simulation of the top RTL at 900 MHz and 1 GHz and three
phases of ``clk`` (12 transfers each). Both RTLs give ``reg_ack`` 5 periods
after ``reg_req`` rises and 3 periods after it falls. The simulation was
run from a scratch testbench that is not kept in the tree.

2. Removal of ``rst_n`` in shift
================================

The first layout of the mend passed every sign-off check that gives a
recorded figure, but the top's hold figure fell to +3.7 ps (1 GHz grade
+4.4 ps) against the +5 ps target:

.. code-block:: text

   removal/shift/FF | 0.003653 ns (at least 0), rst_n to u_reset_ctrl.u_core_sync.stage2$_DFF_PN0_/RESETN

The input delay of ``rst_n`` counts from a port register's clock pin, and
the core synchronizer sits on a leaf 24 ps later. The shift hold repair
runs once, on the tree's placement estimate, with 8 ps of margin. The same
path gave +11.6 ps there, +8.2 ps on the flow's routed parasitics and
+3.7 ps in sign-off. The margin is now 15 ps. The repair then inserts 365
hold buffers in shift against 84, the flow's routed figure is +13.0 ps,
and sign-off gives +9.3 ps (grade +9.0 ps).

3. Layouts
==========

The partitions came out identical to release 1.5's (and release 1.3's
checksums in ``runs/release-1.3.sha256`` for the base, revision and
metal-only partitions). The tops are new. The metal-only patch of the top
was written again by ``make meco-derive``. It now uses the TIEHI and the
AND2 of spare group 19, and its check compared 4,544 registers with none
differing from function B. The partition's patch came out unchanged.

The table compares the layouts of release 1.5 (run 025) with these, from
the record runs' figures (setup at SS, hold over every mode and corner) and
the flow's reports (cells, overflow).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_tds`` 1.5
     - ``genk_tds`` 1.6
     - ``genk_tds_1ghz`` 1.5
     - ``genk_tds_1ghz`` 1.6
   * - Setup
     - +81.2 ps
     - +111.8 ps
     - +59.2 ps
     - +56.8 ps
   * - Hold
     - +8.1 ps
     - +9.3 ps
     - +6.8 ps
     - +8.2 ps
   * - Standard-cell area
     - 4,157.4 um2
     - 4,186.4 um2
     - 4,153.6 um2
     - 4,167.7 um2
   * - Routed standard cells
     - 28,478
     - 29,456
     - 28,992
     - 29,592
   * - Global-route overflow
     - 1 track
     - 1 track
     - 1 track
     - 11 tracks

4. Open
=======

- The grade's top ends global routing with eleven edges one track over in
  the west region, where the reset and register port logic and its hold
  buffers stand. Detailed routing is clean. The base top ends with one.
- The added hold buffers cost 0.7% of the top's cell area.
