=====================
Genk-TDS design review
=====================

The plan was reviewed against the requirements by working concrete cases
through it: areas and pin counts against the floorplan, budgets across the
hierarchy and the corners, the clock and power plans, and the design's own
hazards. Each fault found is listed in the table below with the case that
shows it, its severity, the fix that was taken into the specification, and
the testbench run (``+test=NAME``) or flow run that covers it. Rows R1 to R10
come from the first review of the plan, rows S1 to S3 from a second reading,
rows M1 to M5 from the review of the spare cells and the metal-only
revision of function B (specification, section on spare cells), and rows G1
to G6 from the review of the 1 GHz speed grade (specification, section
7.6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rst_n`` held for 40 ns and no register write, a clock-gated
       register group never sees a clock edge, so it keeps its power-up
       value and ``emit_cmd`` goes unknown.
     - High
     - The clock gate wrapper opens the gate while its reset is asserted.
     - Four-state reset simulation; every run from a random start
       (``resets``, ``reset_sweep``)
   * - R2
     - Channel clock buffers fed in series put up to eight stages between
       partition 0 and 7, so the far partitions' port registers lie 100 ps
       or more from the mean arrival.
     - High
     - A spine from a driver at the middle of the row, with one tap in every
       other channel driving the two partitions beside it, so that every
       partition lies behind three buffers and no tap hangs on another.
       Clock pin at the middle of the partition's west edge, port registers
       within 25 ps of the mean and insertion at most 350 ps, checked by
       flat timing.
     - Flat timing and the clock budget check on the routed top
       (``make flat-timing check-clocks``): port registers spread over
       18.6 ps, insertion 329.5 ps at SS
   * - R3
     - The ``emit_cmd`` path to the east edge was estimated from the
       north-west corner while the registers could sit anywhere in the west
       region, about 550 um from the east edge.
     - High
     - Registers at the north-west corner, balanced to the mean, and a trial
       timing run with the pins at the east edge before the tree is frozen.
     - Trial timing run with the pins on the east edge, before the tree is
       frozen: +115.4 ps against the 556 ps budget (estimated wires). The
       revision's designed chain of two repeaters a bit keeps +182.2 ps on
       extracted wires in its own stage (run 017; +204.2 ps in run 011).
   * - R4
     - A west-to-east clock trunk on M7 cannot be routed, since M7 is
       vertical in ASAP7.
     - Medium
     - The partitions' clock pins lie on the line of the clock port, so the
       spine runs straight along the row at their height and needs no
       branch in a channel. Its nets and the roots of the top's tree are
       routed at double spacing.
     - Top clock tree and routing run: one track of global-route overflow
       on one edge of the status band, no router marker (runs 008 and 010)
   * - R5
     - With a shift of 3 and a constant count of 5, a mean rising from 0
       stops at 1,273 while a mean falling from above reaches 1,280, so two
       pixels under the same light get different thresholds.
     - Medium
     - A positive step is rounded up, in the RTL and in the reference model.
     - ``mean``
   * - R6
     - A readout that starts one cycle before the window reaches the
       partition loses beat 0, so every later beat is stored one beat off
       and zone 7 never completes.
     - Medium
     - A first-beat mark restarts the count, the ambient command starts the
       readout, writes follow an accepted flag, beats past 255 are dropped, a
       short refresh is reported and an ambient time-out aborts the frame.
     - ``first_marks``, ``timeout``
   * - R7
     - A counter read in pieces across a carry returns a torn value.
     - Medium
     - A snapshot write copies every counter of every partition in one
       cycle, and reads return the copy.
     - ``workload``, ``config``
   * - R8
     - Partitions keep granting for D + 1 cycles after ``rst_n`` falls, and
       an acknowledge cut short by a core reset is sometimes accepted.
     - Medium
     - Port rules are stated in cycles from assertion and release, the
       ``reg_clk`` side takes an acknowledge only on two successive high
       samples, read data is held, and an unacknowledged transfer completes
       after the reset.
     - ``resets``, ``reset_sweep``
   * - R9
     - Chain 0 passes ``reg_clk`` flip-flops and then ``clk`` ones, so the
       hop is untimed or breaks hold in shift.
     - Medium
     - The ``reg_clk`` flip-flops head chain 0 behind a lockup latch, and the
       shift constraints time both clocks from one source.
     - Scan shift simulation through every chain of the top; shift-mode
       timing of the routed top
   * - R10
     - The top's revision allowance was taken as 600 cells, while 3% of
       16,000 is 480.
     - Medium
     - The allowance is 3% of each level's own standard cells in the
       routed base database, taps and fill excluded: 380 of 12,694 in a
       partition and 857 of 28,591 at the top (run 017).
     - Revision cell count (``make count-cells-strip count-cells-top``):
       0 of 380 in the partition and 64 of 857 at the top (run 017)
   * - S1
     - A strip stops after 40 beats and the time-out aborts the frame. Its
       short reports arrive after the next ambient command and, carrying no
       frame identity, abort the next frame too, so no shot is ever fired.
     - High
     - After an abort the ambient window stays closed for a hold-off of 32
       cycles, in which every report is discarded, and reports count only
       between an ambient command and its close.
     - ``timeout``
   * - S2
     - A core reset 12 ns after the core raised its acknowledge leaves the
       second synchronizer stage high over two ``reg_clk`` edges, so the
       write is acknowledged although the reset wiped it, and it is never
       replayed.
     - High
     - The ``reg_clk`` side clears its acknowledge synchronizer and filter
       while its synchronized view of the core reset is asserted.
     - ``reset_sweep``
   * - S3
     - First marks 1 to 4 cycles apart make a beat read a word whose update
       is still in the read-modify-write pipeline, or read it in the cycle of
       its write, which the 1R1W macro leaves undefined.
     - High
     - Each read address is compared with the beats in flight, and the
       newest mean is forwarded in place of the memory output.
     - ``first_marks``
   * - M1
     - Function B's case tables come from the reference model. With the RTL
       and the testbenches patched alone, the top's ``allocation`` run
       expects a grant for lane 1 at count 0 under quota 5.
     - High
     - The function-B patch also changes the reference model, and make
       writes the case tables again from it in the patched copy.
     - Both testbenches in function B (``make function-b``, sign-off of
       ``genk_strip_meco`` and ``genk_tds_meco``)
   * - M2
     - Spare flip-flops created after the chains are stitched are on no
       chain, so the floorplan and scan checks fail.
     - High
     - Spare flip-flops are scan flip-flops created after the first global
       placement and before stitching, on the clock tree and the chains,
       with the data input tied and no ``dont_touch``.
     - Floorplan and scan checks, and the scan shift simulation of the base
       with spares (``make check-scan-strip check-scan-top``)
   * - M3
     - An incremental reroute of the patch moves M5 shapes and M4 clock
       wires. The clock wires are seen neither by the frozen table nor by
       the clock tree comparison.
     - High
     - The patch nets are routed alone in a session where every other net
       is held as special wiring, their wiring is spliced into the revision,
       and a goal holds the count of rerouted nets to the patch's.
     - Wiring check of the splice against the start, and the metal-only
       revision's sign-off (frozen layers above M4, ``nets_rerouted``)
   * - M4
     - The own proof that the revision equals its start fails by design in
       function B.
     - High
     - It is left out for the metal-only revision. Sign-off's ``equiv`` and
       ``rtl`` against function B stand in its place, and the patch is
       simulated against the synthesized function-B netlist before routing.
     - Release run, sign-off of the metal-only revision
   * - M5
     - Points of detail: the logic strip is 15.9 um wide with 3 um kept free
       along the memory pins, the revision allowance is 380 and 857 cells in
       release 1.2, spares must keep clear of the top's overflowing
       west-region edge, ``dont_touch`` must be cleared before a spare is
       connected, and the start is the base with spares.
     - Minor
     - Each is stated in the specification's section on spare cells, the
       allowance follows the base as rebuilt, and the metal-only stage
       clears ``dont_touch`` on every spare that the patch uses.
     - Spare reach check, revision cell count, metal-only patch stage
   * - G1
     - The partition starts about 27 ps short at 1 GHz (+83.8 ps in run
       021, less 111 ps). Had ``update_mean`` been changed in the RTL that
       both lines build from, after three failed attempts, the 900 MHz base
       would be rebuilt on it. Every cell would move, the layouts handed
       off in release 1.3 would be lost, the budget revision would no longer
       match the frozen RTL, and the metal-only patch would be derived
       against a layout that was never released.
     - High
     - An RTL change for the grade alone is a second patch applied to the
       function-B copy. It keeps the cycle behaviour of every port and is
       judged by the function-B testbenches. Otherwise the miss is listed.
       The 900 MHz line is not touched.
     - The grade's RTL is the function-B copy (``make function-b``), and no
       patch of the grade's own exists. The release run compares the six
       900 MHz final DEFs and netlists with release 1.3's by checksum
       (``make check-line-900mhz``).
   * - G2
     - The pixel readout input delay was scaled to 400 ps, 40% of 1.0 ns.
       The 444 ps is a repeater chain at the same SS corner, which a faster
       grade does not shorten, so a path closed at +5 ps against 400 ps
       fails by 39 ps against the real delay. The converter outputs lose
       50 ps in the same way, and the emitter bus 56 ps.
     - High
     - The locked limits keep the delays in time, and the partition keeps
       620 ps and 676 ps. The grade loses the whole 111 ps inside each port
       path.
     - Sign-off's ``sdc`` and ``slack`` checks against the grade's locked
       limits, the grade's written budgets check
       (``scripts/check_port_budgets.py`` at 556, 611 and 556 ps), and the
       grade's flat timing
   * - G3
     - A grade built for the base's interface (emitter bus on the west
       edge, 444 ps and 500 ps) cannot follow the next stepping, which moves
       the emitter driver east and raises the budgets to 556 ps and 611 ps.
       It would need a second ECO, and its port paths would start about
       11 ps short at 1 GHz (the revision's boundary slack of +100.0 ps less
       111 ps).
     - Medium
     - The grade has the next stepping's interface from synthesis on, with
       the emitter pins placed on the east edge by the floorplan and 556,
       611 and 556 ps in its locked limits.
     - Sign-off of ``genk_tds_1ghz``, the top floorplan check with the
       emitter pins on the east edge (``--emit-edge east``), and the
       grade's flat timing
   * - G4
     - A repair margin changed in a hook that both lines use moves one
       buffer of the 900 MHz rebuild, while its slack stays within the 2%
       tolerance of sign-off's ``record`` check. The committed metal-only
       patch then names nets that have changed, and the base layers no
       longer match release 1.3.
     - Medium
     - The grade's settings are new files, in ``flow/grade_1ghz/`` with
       ``grade.mk``, and in ``constraints/genk_strip_1ghz.sdc`` and
       ``genk_tds_1ghz.sdc``, which ``scripts/grade_sdc.py`` writes from the
       base's. They reach the flow on the command line of the grade's own
       make, so no file that the 900 MHz flows read changes.
     - The release run's checksum comparison with release 1.3
       (``make check-line-900mhz``)
   * - G5
     - A grade built from the frozen RTL has function A. Recharge words
       with a count of 0 at threshold 0 in cycles 0 to 3 take all four of a
       lane's converters and four of the quota, so the lane drops every
       real event until cycle 20. The metal-only revision, as shipped, does
       not.
     - Medium
     - The grade is built from the function-B copy, with its reference
       model, case tables and testbenches.
     - Both levels' function-B testbenches in the grade's sign-off
       (``bench``, coverage and mutants)
   * - G6
     - The grade's clock budgets were cited from a section that does not
       hold them.
     - Minor
     - The specification's section on the grade cites section 4.1 for the
       insertion delay of at most 350 ps and the port registers within
       25 ps of the mean.
     - None, since it is a reference

Partition verification at its own ports
=======================================

The partition is verified by its own testbench at its ports, which is its
sign-off bench. The top's testbench reached the partition only through the
top's pins and caught 23 of the 30 mutants of the full draw (run 009), so
the partition could not pass a release. At its own ports the partition's
testbench catches 28 of 30 and 19 of 20 in control logic (run 013). The
table gives each mutant that the top's testbench missed and what happens
at the partition's ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - Mutant
     - Change
     - Verdict
     - Reason, or the run that catches it
   * - 10
     - Write gate of estimate memory 2 ignores ``scan_en``
     - Miss
     - The gate acts only while ``scan_en`` is 1. In the netlists every
       flip-flop then shifts, so a reset must follow, and the reset's first
       refresh reloads every mean from its counts before any shot window.
       No mean written during a shift reaches a pin. The scan shift check
       covers the rule at the macro pins.
   * - 11
     - Zone 2 is never reported short
     - Caught
     - ``shorts``: the short report of zone 2 is missing.
   * - 14
     - Reset of ``converter_grant`` lost
     - Caught
     - ``resets``: a reset of one cycle, which the partition's interface
       allows, leaves a grant on ``cnv_assign``.
   * - 19
     - Estimate memory 0 is also read at odd beats
     - Miss
     - The extra reads are never used, so every pin is unchanged.
   * - 21
     - Reset of ``remaining`` lost
     - Caught
     - ``resets``: events with no quota load after a reset are granted.
   * - 24
     - Stale result stage always forwarded
     - Caught
     - ``test_mode``: with every clock gate open the stale stage differs
       from the memory, and the thresholds that follow are wrong.
   * - 25
     - ``recent[3]`` takes ``recent[0]``
     - Caught
     - ``shorts``: a zone is reported short twice for one refresh.
   * - 94 (control)
     - Clock gate of status counter 7 always open
     - Miss
     - The extra clock edges load the counter's own value, so it never
       differs.

Writing that testbench from the port interface showed two places where
the interface did not describe the design. A short report can leave 13
cycles after the event that ended its refresh, not 12, when a complete
report leaves in between. In test mode every register that only a clock
gate enables loads in every cycle, so the partition's breakpoints follow
``ctl_cfg_data`` and its zone sums are not defined. The RTL is frozen, and
the top uses only the first short report and defines no schedule in test
mode, so the port interface was corrected (sections 7, 8.2 and 8.4).
