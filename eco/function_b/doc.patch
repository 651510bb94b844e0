--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,7 +7,9 @@
 states what each port carries, the cycle relations between them, the
 registers, and the outcome wherever two requests meet on one address or
 resource. The partition ``genk_strip`` is specified at its own ports in
-section 8, for the hardened block and its integration.
+section 8, for the hardened block and its integration. This edition states
+function B, the function of the metal-only revision, which differs from
+function A as section 9 lists.
 
 Cycle numbers count rising edges of ``clk``. An input "in cycle c" is the
 value sampled by the rising edge that ends cycle c. An output "in cycle c"
@@ -153,10 +155,13 @@
 -----------------
 
 An event is a lane word with valid = 1. It is *checked* when it is sampled
-inside a shot window (section 3.3), and *qualified* when it is checked and
-its count is at least the threshold of pixel ``addr``. Valid events outside
-every shot window are counted as *outside* and have no other effect. Lane
-words with valid = 0 are ignored, whatever their other bits.
+inside a shot window (section 3.3), and *qualified* when it is checked, its
+count is above 0 and its count is at least the threshold of pixel ``addr``.
+An event with a count of 0 is therefore checked and counted as checked, but
+never qualified, whatever the threshold, and it is neither granted nor
+dropped. Valid events outside every shot window are counted as *outside*
+and have no other effect. Lane words with valid = 0 are ignored, whatever
+their other bits.
 
 The threshold of a pixel is the number of breakpoint registers
 ``BREAKPOINT[i]``, ``i < NUM_BREAKPOINTS``, whose value is not above the
@@ -384,8 +389,8 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4754_010F
-     - [31:16] 0x4754, [15:8] version 1, [7:0] ``NUM_BREAKPOINTS``
+     - 0x4754_020F
+     - [31:16] 0x4754, [15:8] version 2, [7:0] ``NUM_BREAKPOINTS``
    * - 0x0001
      - ``CTRL``
      - RW
@@ -464,8 +469,8 @@
      - Snapshot of status counter ``n`` of partition ``p`` (section 5.3)
 
 With the reset values every breakpoint is above every mean, so every
-threshold is 0 and every checked event qualifies, and every partition's
-quota is 0xFFFF.
+threshold is 0 and every checked event with a count above 0 qualifies, and
+every partition's quota is 0xFFFF.
 
 5.3 Status counters
 -------------------
@@ -475,7 +480,8 @@
 counter of every partition in one and the same cycle, so the copies agree
 with each other and are never torn. Counting goes on during the copy. The
 snapshot of *qualified* always equals the sum of *granted*, *dropped busy*
-and *dropped quota*.
+and *dropped quota*. An event with a count of 0 is counted as *checked*
+alone.
 
 .. list-table::
    :header-rows: 1
@@ -488,7 +494,7 @@
      - Valid events sampled inside a shot window
    * - 1
      - events qualified
-     - Checked events whose count is at least the threshold
+     - Checked events whose count is above 0 and at least the threshold
    * - 2
      - events granted
      - Qualified events granted a converter
@@ -754,3 +760,32 @@
   ``t`` as it stood after the samples up to a cycle from ``t - 8`` to
   ``t``. ``ctl_snapshot`` has no effect.
 * ``load_sum`` is not defined.
+
+9. Revision of function
+=======================
+
+Function A is the function of the base and of the budget revision. Function
+B is the function of the metal-only revision, and this document states it.
+The two differ only in the items below. The ports, the cycle relations,
+test mode and scan shift are the same in both.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Item
+     - Function A
+     - Function B
+   * - Checked event with a count of 0 (section 2.1)
+     - Qualified when the pixel's threshold is 0
+     - Never qualified, so neither granted nor dropped
+   * - ``ID`` (section 5.2)
+     - 0x4754_010F, version 1
+     - 0x4754_020F, version 2
+
+The pixel readout sends valid words with a count of 0 when a macro-pixel is
+recharged during a shot. Under function A each of them took a converter for
+20 cycles wherever the threshold is 0, which is every pixel with the reset
+breakpoints and every pixel darker than every breakpoint. In both functions
+*checked* counts every valid event inside a shot window, and the snapshot
+of *qualified* equals the sum of *granted*, *dropped busy* and *dropped
+quota*.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -14,7 +14,8 @@
 
 The ports, registers and cycle relations are specified in the *Genk-TDS port
 interface*. This document gives the structure, the clocking, the floorplan
-and the budgets from which the implementation is derived.
+and the budgets from which the implementation is derived. This edition
+describes function B, the function of the metal-only revision (section 10).
 
 1. Overview
 ===========
@@ -104,7 +105,7 @@
      - breakpoints in flip-flops; four ``fakeram7_256x32`` (single port)
    * - Event qualifier
      - Lane ``L`` reads copy ``L`` and compares the event count with the
-       pixel's threshold
+       pixel's threshold; a count of 0 never qualifies
      -
    * - Converter allocator
      - Grants qualified events to 16 converters within the shared quota
@@ -765,7 +766,7 @@
    * - ``genk_strip``
      - ``genk_strip_tb``
      - ``workload``, ``thresholds``, ``allocation``, ``shorts``, ``resets``,
-       ``status``, ``test_mode``
+       ``status``, ``test_mode``, ``zero_counts``
      - ``cnv_assign`` exactly, ``load_*`` reports by zone, sum and
        deadline, ``stat_data`` exactly, every output after a reset
 
@@ -991,3 +992,59 @@
      - 1.69
      - 1.71
      - 43.9
+
+10. Revision of function
+========================
+
+10.1 Function B
+---------------
+
+The metal-only revision changes the function of both levels. Function A,
+the function of the base and of the budget revision, stays as it is in
+their RTL and testbenches. Function B differs from it in two items:
+
+* An event whose count is 0 is never qualified. It is still checked and
+  counted as checked, and it is neither granted nor dropped, so the
+  snapshot of *qualified* still equals *granted* + *dropped busy* +
+  *dropped quota*. The pixel readout sends such words when a macro-pixel is
+  recharged during a shot, and at threshold 0 (the reset breakpoints, or a
+  pixel darker than every breakpoint) each took a converter for 20 cycles.
+* ``ID`` reads version 2 in [15:8], 0x4754_020F, so that software tells the
+  two functions apart.
+
+10.2 Implementation
+-------------------
+
+The qualifier compares the registered lookup count with 0 beside the
+threshold compare, in the cycle of the compare (section 2.3), so the event
+path keeps its five stages and every register keeps its name. The register
+block's ``ID`` constant changes from version 1 to version 2. Nothing else
+changes in either level, so equivalence with the synthesized function-B
+netlist is proved register by register. In the layout the count test is
+made with spare gates fed from the lookup count registers and the existing
+qualify logic.
+
+10.3 Verification
+-----------------
+
+Function B is a set of patches in ``eco/function_b/`` to the RTL, this
+document, the port interface, the reference model and both testbenches.
+``make function-b`` applies them to a copy of the project in
+``build/function_b``, writes the case tables again from the patched model
+and runs the model's tests there, since the top's ``allocation`` table
+draws counts from 0 to 15 at threshold 0. ``make synth-function-b`` gives
+both levels' function-B netlists with the base's synthesis scripts. The
+metal-only revision's sign-off reads the copy's design files, so each
+level's testbench in function B judges coverage and mutants on the patched
+RTL at the release bars of section 8.2.
+
+Both testbenches add directed cases of counts of 0: at threshold 0 and
+above it, on every lane, in the cycle of grants on other lanes, in the
+cycle in which the quota runs out and on a lane whose converters are all
+busy, each checked against the counters' sum afterwards. The partition's
+``zero_counts`` run also repeats them in test mode, and the top's
+``allocation`` run adds two frames of them after the table's frames. The
+top's ``registers`` run reads version 2 in ``ID``, and the frozen
+testbenches still read version 1 from the base. Since function B treats
+thresholds 0 and 1 alike, the partition's ``resets`` run also checks each
+breakpoint's reset value at a threshold of 7 or 8.
