=====================================
024 Register port resets, shift timing
=====================================

Two defects were mended in the RTL and the constraints of every level, and
all configurations were laid out again from the RTL with ``make`` in the
working tree, then signed off with ``--record``.

1. Register port at a reset's assertion
=======================================

``genk_reg_port`` read both resets as their synchronizers give them
(``ready = port_rst_n & port_core_rst_n``). The synchronizers' stages are
cleared asynchronously, so ``ready`` fell as soon as a reset pin fell, with
no timing relation to ``reg_clk``. It entered the capture and accept terms
combinationally, and through them ``request``, ``done``, ``reg_ack`` and the
enables of the held-command and read-data clock gates, each of which
resolves on its own near an edge. A request could then start with the
previous transfer's command, or a transfer that the core reset wiped could
be acknowledged.

Each reset synchronizer now also gives a registered view of its reset,
which every decision of the port and both clock gate enables read. Only
``reg_ack`` reads the synchronizer outputs, so that it still falls at the
first ``reg_clk`` edge after either reset is asserted. The request level and
the done flag follow ``reg_ack`` one edge later, so a transfer is pending
with its own held command until the host has seen its acknowledge
(specification, section 4.2).

The test of its own (``make check-port-reset``, ``tests/port_reset``)
finds in the elaborated RTL the ``reg_clk`` flip-flops and clock gate
enables that each reset pin reaches combinationally, and sets every
combination of their two values at the capture and accept edges of a read
and a write. On the RTL before the mend (commit ``7831e27``):

.. code-block:: text

   rst_n:     ack_previous done reg_ack request u_ack_sync.stage1 u_ack_sync.stage2 u_held_gate u_rdata_gate
   608 of 2,072 runs failed, in 7 of 8 cases, for example
   access write 0x0017 = 0x0000042 started, host's transfer in flight is write 0x0013 = 0x0001234
   reg_rdata is 0x00000042 while reg_ack is high for read 0x0000

The one case that passed is ``reg_rst_n`` at the accept edge of a write,
where the old port clears everything at the next edge and a write has no
data to go stale. On the mended RTL each reset reaches two elements
(``reg_ack`` and the registered view), and all 8 cases pass (56 runs, 32
combinations) in about 5 s. Each check of the testbench was also seen to
fail once, on small mutants of the mended RTL, edits of the generated
element list or of the testbench.

The first layout of the mend failed sign-off's ``crossings`` check in two
ways. The registered view sampled the synchronizer's first stage, which
must feed its second stage alone. And with the reset crossing narrowed to
the synchronizers' stages, ``rst_n`` showed a path to the core's
distribution stage: synthesis had mapped the test-mode bypass, written as a
multiplexer, as an OA222 whose redundant third term takes the pin, which
``test_mode`` at 0 does not cut. The earlier crossing entry, which named no
destination, had covered it. The view now samples the last stage (it rises
one edge later) and the bypass is written as ``stage2 | (test_mode &
pin)``, equal because ``stage2`` is low whenever the pin is. On the next
layout ``crossings`` passed, 9 of 9.

The handshake's figures were measured in a simulation of the top RTL with
the host dropping ``reg_req`` in the cycle in which it sees ``reg_ack``, at
900 MHz and 1 GHz and three phases of the two clocks: ``reg_ack`` rose 5
periods after ``reg_req`` from idle in both RTLs, and fell 1 to 4 periods
after ``reg_req`` fell (1 to 3 before the mend, since ``request`` now falls
one edge later). The port interface, section 5.1, gives 5 or 6 and at most
4.

2. Test inputs in shift
=======================

Both levels' shift mode held ``scan_en`` by case analysis, so no sign-off
reading timed a change of it, and ``rst_n`` and ``reg_rst_n`` had a hold
cut in every mode although the tester drives them from the clocks' source
in test mode. Shift now holds only ``test_mode`` and gives both resets
input delays of 20% of the period on their clocks; functional timing keeps
the bound and the hold cut. The constraint check runs in shift on each
level's placed database and fails unless every scan enable pin and every
endpoint reached from the reset pins has a setup and a hold check:

.. list-table::
   :header-rows: 1

   * - Level
     - Previous constraints
     - New constraints
   * - ``genk_strip``
     - fails: 2,255 enable pins, none checked
     - passes: 2,255 enable pins, ``rst_n`` 1,311 endpoints
   * - ``genk_tds``
     - fails: 4,566 enable pins, none checked; no hold check from either
       reset (12 and 10 endpoints)
     - passes

The top's shift hold repair now also sees the capture paths between
``clk`` and ``reg_clk`` and the reset inputs, and put in 86 buffers. The top
configuration's crossing entry for the resets names the synchronizers'
stages as its only destinations, and ``rst_n`` in shift has an entry of
its own (scheme ``other``), since test mode bypasses the synchronizers.

3. Layouts
==========

The partitions' synthesized netlists did not change, and their final DEFs
and netlists (base, revision, metal-only) are identical by checksum to
release 1.4's (``runs/release-1.3.sha256``). The tops were laid out anew,
the revision and the metal-only revision on them. The metal-only patch of
the top was written again by ``make meco-derive`` (its check passed, 4,543
registers, none differing from function B), and the partition's patch came
out identical. ``scripts/meco_patch.py`` had taken the driver of
``read_data[9]`` to be an inverter; one synthesis of the mend gave a NAND2
there, so either is now taken.

The record runs (``signoff run --record``) gave the figures below. The
partitions' and ``genk_tds``'s were whole runs (SIGNOFF PASS, 29, 30, 30, 29
and 30 passed; ``record`` not applicable while recording). Three whole top
runs side by side with a fourth ran the machine out of memory (the
metal-only top's run was killed at 9.6 GB), so the other three tops were
recorded by runs of the checks that give recorded figures alone (``bench``,
``size``, ``placement``, ``routing``, ``power``, ``slack``, ``exceptions``,
``constrained``, ``sdc``), which passed. Release 1.4's figures are from run
023.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, hold at FF
     - Release 1.4
     - Routed cells
     - Release 1.4
   * - ``genk_strip`` (all three revisions)
     - +83.8 / +8.6 ps
     - +83.8 / +8.6 ps
     - 13,098
     - 13,098
   * - ``genk_tds``
     - +81.2 / +8.1 ps
     - +97.9 / +10.8 ps
     - 28,478
     - 28,141
   * - ``genk_tds_eco``
     - +81.2 / +8.1 ps
     - +97.2 / +10.8 ps
     - 28,542
     - 28,205
   * - ``genk_tds_meco``
     - +81.2 / +8.1 ps
     - +97.0 / +10.8 ps
     - 28,542
     - 28,205
   * - ``genk_strip_1ghz``
     - +52.5 / +7.7 ps
     - +52.5 / +7.7 ps
     - 13,431
     - 13,431
   * - ``genk_tds_1ghz``
     - +59.2 / +6.8 ps
     - +69.4 / +9.0 ps
     - 28,992
     - 28,703

The top's synthesized netlist has 16,688 cells (16,612 before). Its other
recorded rows moved as expected: timed endpoints from 24,464 to
29,102 (the scan enable pins and the capture paths now timed in shift),
and the longest ``set_max_delay`` from 11.111 ns to 1.111 ns, since the
resets' bound now stands in ``func`` alone. Global routing of the new tops
ends one track over on one edge in the congestion report after the stage's
last repair (base and grade), against two and seven tracks in release 1.4;
the partitions are unchanged. The top's mutants were drawn again over the new RTL: 29 of 30
and 18 of 20 in control logic, the survivors being 16 (release 1.4's 15),
control 92 and control 106 (section 4).

4. Not checked
==============

- The port reset test runs one phase of ``clk`` against ``reg_clk``, splits
  the reset only at the capture and accept edges, never with both resets
  together, and not in test mode. A split element takes one of its two
  values; late resolution, runt pulses and X are not modelled, and ``clk``
  splits (the distribution stage, one flip-flop) are left out. In the
  ``reg_rst_n`` cases the host drops ``reg_req`` at the reset.
- Control mutant 106 of the top inverts partition 5's reset of the first
  zone of its short reports. It only adds short reports of zones that the
  refresh has already reported, and the top closes the frame aborted at the
  first short report, whose cycle does not change; this was read from the
  RTL and not simulated.
- The revision's own port budgets still do not bind in sign-off's ``sdc``
  check: with the base's constraints in the revision's configuration it
  passed 20 of 20 items (pending row ``eco_budgets``).
