# Genk-TDS

Genk-TDS is the ambient-adaptive converter scheduler of a 16,384-pixel SPAD
flash lidar sensor, built in ASAP7 at 900 MHz and in a 1 GHz speed grade. Between shots it keeps a
running mean of the ambient counts of every macro-pixel and maps each mean to
a coincidence threshold. During a shot it qualifies up to four events per
cycle in each of eight column strips against those thresholds and grants
them to 16 converters per strip, within per-strip quotas that it sets from
the measured ambient load. It also orders the eight emitter zones heavy and
light in turn and drives the emitter command bus.

The design has one top level, `genk_tds`, and one partition, `genk_strip`,
which is placed eight times and holds eight SRAM macros.

![Routed genk_tds: eight partitions in a row, shared logic at the west end](doc/images/genk_tds.png)

The picture is made by `make picture` from the latest layout of the top.

## Status

Release 1.6 mends the register port's handling of a transfer that the
host raises during a core reset which began just after an acknowledge
(`runs/026-port-reacquire.rst`), and keeps 15 ps in the top's shift hold
repair. Every configuration was laid out again from the RTL. The
partitions' layouts came out as in release 1.5, and the tops' are new.
Held to the release bars (below), all eight configurations of release
1.6 give SIGNOFF PASS in `make signoff RELEASE=1` from a clean clone
(`runs/028-release.rst`). The base revision has the
requirement's budgets and the emitter command bus on the west edge. The
revision (ECO) raises the pixel readout budget to 556 ps and the converter
budget to 611 ps and moves the emitter command bus to the east edge, on the
routed base with the clock tree frozen (`doc/specification.rst`, section
7). The metal-only revision changes the function on the routed revision in
metal alone (function B, section 10): an event whose coincidence count is
0 is never qualified, and `ID` reads version 2. It uses spare cells that
release 1.3 added to the base of both levels (section 9). The 1 GHz grade
(section 7.6) is function B with the revision's interface, synthesized
again from the function-B copy for a 1.000 ns core clock and laid out anew
(`genk_strip_1ghz`, `genk_tds_1ghz`). `make handoff` builds the views of
all four (`doc/handoff.rst`). Both testbenches of the base and the
revision are those of release 1.1, and the RTL is release 1.1's with the
register port's reset change. Function B is a set of patches in
`eco/function_b`, which make applies to a copy of the project, and the
grade has no RTL change of its own.

Each level is verified at its own ports by its own testbench
(`doc/specification.rst`, section 8), in function A for the base and the
revision and in function B for the metal-only revision and the grade, whose
testbench runs at 1.000 ns. The table gives the verdict of each level held
to the release bars (`signoff run --release`), as the run printed it, with
the mutants and coverage of that level's testbench alone.

| Revision | Level | Release sign-off | Mutants (all, control) | Lines, branches |
|---|---|---|---|---|
| base | `genk_strip` | SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| base | `genk_tds` | SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt | 29 of 30, 19 of 20 | 704 of 704, 191 of 191 |
| revision | `genk_strip_eco` | SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| revision | `genk_tds_eco` | SIGNOFF PASS genk_tds_eco: 32 passed; not applicable: antenna, rebuilt | 29 of 30, 19 of 20 | 704 of 704, 191 of 191 |
| metal-only | `genk_strip_meco` | SIGNOFF PASS genk_strip_meco: 31 passed; not applicable: antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| metal-only | `genk_tds_meco` | SIGNOFF PASS genk_tds_meco: 32 passed; not applicable: antenna, rebuilt | 29 of 30, 19 of 20 | 704 of 704, 191 of 191 |
| 1 GHz grade | `genk_strip_1ghz` | SIGNOFF PASS genk_strip_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| 1 GHz grade | `genk_tds_1ghz` | SIGNOFF PASS genk_tds_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt | 29 of 30, 19 of 20 | 704 of 704, 191 of 191 |

The verdicts come from `make signoff RELEASE=1` in a clean clone of
commit `f2151c8` with an empty build folder (`runs/028-release.rst`).
It rebuilt every configuration from the RTL, and each final DEF came out
identical to those of `runs/026-port-reacquire.rst`. Later commits change
documents, a pending row's reason and the tests of CI only: the random
test of the register port and its fault (`make check-port-random`,
`check-port-random-fault`), which `make signoff` does not run. All 81
steps of the graph passed, in 135 minutes. `faults` passed at every level
(5 of 5, 6 of 6, 3 of 3, 9 of 9, 3 of 3, 3 of 3, 5 of 5 and 7 of 7), so
did `record` against `runs/signoff.csv`, and every own check passed: flat
timing of the base, the revision and the metal-only revision (+83.8 ps of
setup and +8.6 ps of hold in `func` in each) and of the grade (+52.5 ps
and +7.7 ps), the clock budgets (insertion 333.0 ps, 333.0 ps, 333.1 ps
and 326.3 ps against 350 ps, the port registers of `clk` spread over
14.2 ps, 18.7 ps in the grade), scan shift, the four-state reset check,
the register port's reset test, the floorplans, the spare reach, the SLVT
share, the bumps, the classification of added cells, the written budgets
of the revision and the grade, the revision's equivalence, clock tree
comparisons and cell counts, and the hand-off of all four configurations
(96 figures within 2 ps of sign-off).

Each own check that `make signoff` runs also has a deliberate fault in the
sign-off configuration of the level it judges, which sign-off plants in a
copy of the project and sees the check fail (`faults`): flat timing, the
clock budgets, scan shift, the four-state reset check, the register port's
reset test, the floorplans, the spare reach, the SLVT share, the bump list,
the classification of added cells, the hand-off comparison, for the revision the clock tree comparison, the cell
count, the equivalence with the base and the written budgets, and for the
metal-only revision the patch's check against function B, the wiring check
against the revision and the clock tree comparison. The grade's
configurations hold the faults of its own checks, except the hand-off
comparison's (see the open items).

The RTL was frozen at commit `c5135ef`, and a later RTL change needs a
reason from a sign-off report, a review or a failing test. Release 1.5
changed the reset synchronizer, the reset control and the register port on
such a test, `make check-port-reset`, which failed 7 of its 8 cases on the
RTL before that change. Release 1.6 changes the register port again, on two
new cases of the same test, which fail all 12 of their runs on release
1.5's RTL. The final breakpoint
count is `NUM_BREAKPOINTS` = 15 in every revision. The partition's outline
is 25.920 x 324.000 um (8,398 um2), with a core of 25.380 x 322.920 um
(8,196 um2) sized at 54% utilization. The top's outline is 322.218 x 349.110
um (112,490 um2), with a core of 320.058 x 346.950 um (111,044 um2). Both
outlines are goals of the locked limits and are the same in every revision.

### 1 GHz grade against 900 MHz

The grade keeps the base's outlines, memories, floorplan and spare groups,
and the neighbours' budgets in time (556, 611 and 556 ps at the top, 620
and 676 ps in the partition), so every port path loses the whole 111 ps of
the shorter period inside the block. Its constraints are generated from the
base's by `scripts/grade_sdc.py`, and its flow settings stand in
`flow/grade_1ghz/settings.mk`, which `make grade` passes to the base's
targets on the command line of a make of its own. The emitter command pins
are placed on the east edge by the floorplan, and repair puts 7 or 8
buffers on each bit of the bus across the die. Setup repair keeps a margin
of 20 ps, sized from the paths of the first build (`runs/022-grade-1ghz.rst`).
The figures are sign-off's and the own checks', from the sign-off of
release 1.6 (`runs/028-release.rst`), whose partitions are release 1.5's.
Power is outside the memories on each level's workload at its own period.

| Figure | `genk_strip` | `genk_strip_1ghz` | `genk_tds` | `genk_tds_1ghz` |
|---|---|---|---|---|
| Routed standard cells | 13,098 | 13,431 | 29,456 | 29,592 |
| Standard-cell area | 1,944.0 um2 | 1,977.2 um2 | 4,186.4 um2 | 4,167.7 um2 |
| Power outside the memories | 3.440 mW | 3.864 mW (+12.3%) | 1.681 mW | 1.762 mW (+4.8%) |
| SLVT share | 14.6% | 12.5% | 9.3% | 9.3% |
| Hold cells (classification) | 962 | 1,089 | 950 | 1,018 |
| Static IR drop (limit 0.5%, 1.5%) | 0.261% | 0.277% | 0.926% | 1.012% |
| Clock insertion (limit 350 ps) | 204.2 ps | 203.0 ps | 333.0 ps (flat) | 326.3 ps (flat) |
| Setup at SS, hold at FF | +83.8 / +8.6 ps | +52.5 / +7.7 ps | +111.8 / +9.3 ps | +56.8 / +8.2 ps |
| Flat setup, hold | | | +83.8 / +8.6 ps | +52.5 / +7.7 ps |

The worst setup path of each level of the grade at SS:

| Level | Slack | Start | End |
|---|---|---|---|
| `genk_strip_1ghz` | +52.5 ps | `u_estimate.update_counts[56]` | `u_estimate.update_mean[126]` |
| `genk_tds_1ghz` | +56.8 ps | `u_zone_sched.part_pick[97]` | `u_zone_sched.part_load[134]` |

### Release 1.2 against 1.3: the cost of the spare cells

Release 1.3 adds 13 groups of 15 spare cells to the partition and 29 to
the top (`doc/specification.rst`, section 9): inverters, a buffer, NAND2,
NOR2, AND2, OR2, XOR2, AOI21, OAI21, a scan flip-flop on the clock tree and
a chain, and their own tie cells. Every register lies within 22.1 um of a
full group in the partition and 21.8 um at the top (limit 25 um). The
figures below are sign-off's, release 1.2 from run 017 and release 1.3 from
the release run (`runs/021-release.rst`, the same as run 020's); cells are the routed standard cells of the base, taps and fill
excluded, and power is outside the memories (clock, sequential and
combinational) on each level's own workload.

| Figure | Level | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|---|
| Standard cells | `genk_strip` | 12,694 | 13,098 | +404 (195 spares) |
| Standard cells | `genk_tds` | 28,591 | 28,141 | -450 (435 spares) |
| Standard-cell area | `genk_strip` | 1,911.3 um2 | 1,944.0 um2 | +1.7% |
| Standard-cell area | `genk_tds` | 4,106.0 um2 | 4,052.7 um2 | -1.3% |
| Power outside the memories | `genk_strip` | 3.339 mW | 3.440 mW | +3.0% |
| Power outside the memories | `genk_tds` | 1.500 mW | 1.637 mW | +9.1% |
| Setup at SS, hold at FF | `genk_strip` | +60.7 / +9.6 ps | +83.8 / +8.6 ps | at least +55.7 / +5 ps: met |
| Setup at SS, hold at FF | `genk_tds` | +63.9 / +10.1 ps | +97.9 / +10.8 ps | at least +58.9 / +5 ps: met |
| Setup at SS, hold at FF | flat | +60.7 / +9.6 ps | +83.8 / +8.6 ps | at least +55.7 / +5 ps: met |

Setup repair now keeps a margin of 40 ps at both levels, since the first
build with spares lost 16 ps on paths that no group touches: their logic
came out slower in the new placement, and repair had stopped at zero slack
(`runs/018-spare-cells.rst`). That margin also explains most of the top's
fewer cells. The spare flip-flops add 13 and 29 clock sinks (0.6%), and
16.5 uW and 43.9 uW of clock power by the flow's report.

### Metal-only revision

The patches are written by `scripts/meco_patch.py` from the routed revision
and the synthesized function-B netlist (`make meco-derive`; the top's again
for release 1.6's top layout), and checked by simulating every
register's next state against function B before any wire is drawn
(`runs/019-metal-only.rst`). The stage routes only the patch nets, on M1 to
M4, with every other net held as special wiring, and splices them into the
revision's layout. Nets wired above M4 keep that wiring.

| Figure | `genk_strip_meco` | `genk_tds_meco` | Target |
|---|---|---|---|
| Spares used | 16 (NAND2, NOR2, OR2, AND2 of groups 5, 6, 7, 9) | 2 (TIEHI and AND2 of group 19) | |
| Cells added, removed, resized, moved (sign-off `frozen`) | 0, 0, 0, 0 | 0, 0, 0, 0 | all 0: met |
| Nets rerouted (sign-off goal) | 44 | 5 | the patch's: met |
| Layers changed | M1 to M4, V1 to V3 | M1 to M4, V1 to V3 | M1 to M4 and their vias: met |
| Worst setup / hold through a used spare, flow | +202.0 ps (SS) / +44.1 ps (FF) | +154.4 ps (SS) / +57.1 ps (FF) | listed in `build/genk_tds_meco/spare_paths.rpt` |
| Level setup / hold at sign-off | +83.8 / +8.6 ps (revision +83.8 / +8.6) | +81.2 / +8.1 ps (revision +81.2 / +8.1) | revision's less 5 ps / +5 ps: met at both levels |
| Flat setup / hold | +83.8 / +8.6 ps (revision +83.8 / +8.6) | | revision's less 5 ps / +5 ps: met |
| Clock tree against the revision | identical, 254 cells, 2,275 sinks | identical, 488 cells, 4,581 sinks | identical |

Lane 0's patch takes the checked flag of the qualified register's clear
term (`_12698_/B`), whose net keeps its M5 wiring. A first patch took the
reset input instead, which put the partition's `rst_n` path through the
spare OR2 of group 5 and left the metal-only top at +65.4 ps of setup
(release run of `29d7f2f`). The checked-flag patch had then failed
sign-off's `parasitics` check, because one branch's via landed inside a
kept wire, where extraction joins no pieces; the splice now splits the kept
wiring at each joint without changing a shape (`runs/019-metal-only.rst`,
section 4). The metal-only layouts take the start's written constraints,
so that their views and written budgets are the revision's.

### Files kept for earlier releases

Files of earlier releases that the new top layouts no longer match stay in
the tree, outside `make signoff` and CI. The metal-only patch of release
1.5's top, `eco/genk_tds/release_1.5/function_b.eco`, runs at commit
`8d6f608` (at that commit `eco/genk_tds/function_b.eco`). Two files run at
commit `2f4fd1c`: the metal-only patch of release 1.4's top,
`eco/genk_tds/release_1.4/function_b.eco`, and the comparison of the six
900 MHz layouts with release 1.3's, `make check-line-900mhz` with
`runs/release-1.3.sha256`. The partitions' final DEFs and netlists of
release 1.6 still match that file (`runs/026-port-reacquire.rst`).

### Open items and known weaknesses

The first two also stand in `signoff/pending`.

- Global routing of the partition ends with one edge one track over in
  the flow's draw (none in release 1.2), its tightest area at 107% beside
  the estimate memories, inside the area kept free of spares. The base top
  of release 1.6 ends with one edge one track over, and the grade's top
  with eleven edges one track over in the west region (release 1.5: one
  and one; release 1.4: two and seven), in the congestion report after the
  stage's last repair (`runs/026-port-reacquire.rst`).
  Three attempts at a margin below 95% missed it before
  (`runs/008-global-route.rst`, `runs/012-global-route-margin.rst`,
  `runs/016-global-route-third.rst`). The detailed router finishes every
  level without a marker.
- The revision's own port budgets in its sign-off configuration do not
  bind, which the sign-off command does not allow for: the locked limits'
  entries for the same ports bind first, so the `sdc` check passes the
  base's constraints too, as it still did when tried again in this release.
  Its pending row starts with `tool:`, and the project's check of the
  revision's written constraints stands in (`scripts/check_port_budgets.py`,
  `runs/011-revision.rst`, section 4).
- Release 1.2's missed targets stand: standard-cell area and power outside
  the memories at both levels, the top's added cells and the partition's
  hold cells (`runs/015-added-cells.rst`); the spares add to the area and
  power. The top's shift hold repair keeps 15 ps since release 1.6, which
  adds about 280 hold buffers (0.7% of the top's cell area) to keep the
  removal of `rst_n` above +5 ps.
- Spare flip-flops carry no `dont_touch`, so repair sized 17 of the 29 at
  the top and one of the 13 in the partition. A change that uses one takes
  the size it finds.
- The top's largest clock insertion is now 17.0 ps under its limit of
  350 ps, against 32.0 ps in release 1.2.
- Partition mutants 10, 19 and control 94 survive the partition's
  testbench, and top mutants 16 and control 92 the top's in function A,
  in the metal-only revision's function B and in the 1 GHz grade's
  function B (`runs/028-release.rst`). The release
  1.6 RTL redrew the top's mutants again, and control 106 of release 1.5 is
  no longer among them. None of the survivors changes an output in a
  specified mode. The design review gives the partition's reasons. The testbenches do not drive scan shift in function B; the scan
  shift simulation of the metal-only netlists covers the chains. The
  partition's testbench checks report deadlines as bounds, and neither the
  order of waiting short reports nor `load_sum` in test mode
  (`runs/013-partition-testbench.rst`, section 5).
- The top's sign-off testbench starts every register at 0 before its
  power-up reset, and reads the schedule after a reset in mid-traffic
  only in `ZONE_LOAD[2]`, so a schedule register that loses a reset value
  of 0 passes it. The four-state reset check starts every register
  unknown and reads `CTRL`, `STATUS`, `AMB_TIMEOUT`, `ID`, `STAT[0][6]`,
  `STAT[7][8]` and the whole schedule (`ZONE_LOAD`, `PART_LOAD`,
  `FIRING_ORDER`, `PART_QUOTA`) after power-up. Of the other status
  copies, whose reset value is 0, neither reads one after a reset without
  a new snapshot first. The schedule reads were added after release 1.6:
  run 028 ran the check on the four configurations' netlists with the
  first six reads only.
- The metal-only stage reads the revision back from DEF, so its routed
  database lacks what DEF does not carry; `dont_touch` is set again from a
  list. The splice joins a branch to the kept wiring at common points of
  straight wires and stops on two wires that touch elsewhere; a join by
  other shapes is left to the router's check and sign-off's extraction.
- The reset check of the metal-only netlists and of the grade takes the
  modules that the netlists leave out (the memories' models and the
  package) from the project's RTL, not from the function-B copy; function
  B changes none of them.
- The grade's hand-off comparison has no fault of its own: the hand-off
  follows the grade's last sign-off run, so no configuration of the grade
  can plant one in it. The revision's configuration plants that fault in
  the base's hand-off, which the same rules make.
- The register port's reset test runs one phase of `clk` against
  `reg_clk`, splits a reset only at the capture and accept edges, never
  both resets together and not in test mode, and gives a split element one
  of its two values (no late resolution, runt pulse or X). The
  distribution stage of the core reset, one `clk` flip-flop, is left out.
  In its `reg_rst_n` cases the host drops `reg_req` at the reset. Its
  cases of a core reset after an acknowledge assert `rst_n` at a falling
  `reg_clk` edge 0, 1 or 2 periods after the acknowledging edge, with one
  host that lowers `reg_req` 0 or 1 periods after seeing `reg_ack`; a port
  reset at that point is not among them. The random test of the port
  (`make check-port-random`) covers both pins and both together, at any
  point of the handshake and either `reg_clk` phase, with hosts that react
  0 to 3 periods late and a sweep of `clk` periods from 1,100 to 1,111 ps,
  but it holds every reset for at least 40 ns and splits one only at a
  rising edge, as the directed test does. Some changes to the port pass it,
  since they differ only under shorter resets: among them the
  `~(released & reg_req)` term of `reg_ack`, the late clearing of the
  acknowledge synchronizer and a `capture` without `ready`. Its bounds on
  the second acknowledge after a core reset (8 edges) and on the
  acknowledge timing after a reset are the test's own, since the interface
  gives none, and it does not exercise `CTRL`, `SNAPSHOT` or `STATUS`.

## Targets and results

The table gives each target of the requirements against the latest
measurement and the run that made it. Where the revision differs from the
base, both figures are given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz (1.111 ns) | setup +83.8 ps at SS, hold +8.6 ps at FF, routed, every revision | `runs/028-release.rst` |
| Core clock, top | 900 MHz (1.111 ns) | base, revision and metal-only: setup +111.8 ps at SS; hold at FF +9.3 ps, +8.7 ps and +9.0 ps (the removal of `rst_n` in shift); flat func setup +83.8 ps, hold +8.6 ps at FF (shift +8.6 ps) in each | `runs/028-release.rst` |
| Pixel readout input budget | base 444 ps, revision 556 ps | both met at sign-off; the partition's constraints hold 620 ps | `runs/011-revision.rst` |
| Converter output budget | base 500 ps, revision 611 ps | both met at sign-off; the partition's constraints hold 676 ps | `runs/011-revision.rst` |
| Emitter command bus | 556 ps, west edge in the base, east edge in the revision | revision: +182.2 ps on the bus after extraction in the ECO stage (release 1.2), two `BUFx6f` repeaters a bit | `runs/017-release.rst` |
| Events per cycle per partition | at least 4 | 4.0 | `runs/017-release.rst` (top testbench `workload`) |
| Conversion interval | at most 20 cycles | 20.0 | `runs/017-release.rst` (top testbench `workload`) |
| Event to assignment | at most 6 cycles | 5 cycles | `runs/017-release.rst` (top testbench, every run) |
| Last beat to first fire (quota) | at most 40 cycles | 22 cycles | `runs/017-release.rst` (top testbench, every run) |
| SLVT share | at most 32% of cells | partition 14.6%, top 9.3% | `runs/028-release.rst` |
| Partition utilization | 54% | 55.0% after routing | `runs/015-added-cells.rst` |
| Channel width | at most 12 um | 10.368 um | `runs/004-top-place.rst` |
| Static IR drop, partition | 0.5% (share of 2%) | VDD 0.261%, VSS 0.249% | `runs/028-release.rst` |
| Static IR drop, top | 1.5% (share of 2%) | base 0.926% VDD, 0.795% VSS from bumps | `runs/028-release.rst` |
| Top clock | insertion at most 350 ps, port registers within 25 ps | 333.0 ps, port registers spread over 14.2 ps, at most 9.0 ps from the mean (flat) | `runs/028-release.rst` |
| Partition clock | insertion at most 350 ps, port registers within 25 ps | 199.2 ps (release 1.2: 177.1 ps) | `runs/018-spare-cells.rst` |
| Cells, partition | 20,400 planned (corrected from about 22,000, since each breakpoint costs about 180 cells and no accepted `NUM_BREAKPOINTS` reaches 22,000) | 10,177 synthesized, 13,098 routed (195 of them spares) | `runs/028-release.rst` |
| Cells, top logic | about 16,000 | 16,661 synthesized, 29,456 routed in the base (435 of them spares), 29,520 in the revision and the metal-only revision | `runs/028-release.rst` |
| Revision: cells added or moved | at most 3% a level | partition 0 of 392, top 64 of 883 (64 repeaters added, none moved, resized or removed) | `runs/028-release.rst` |
| Revision: clock tree frozen | identical cells, places and sinks | identical: 524 tree cells and 4,582 sinks at the top, 254 and 2,275 in the partition, traced from the clock ports; the metal-only revision's the same | `runs/028-release.rst` |
| Metal-only revision | cells unchanged, wiring on M1 to M4 | sign-off `frozen`: 0 added, removed, resized or moved at both levels; 44 and 5 nets rerouted, M1 to M4 and V1 to V3 only | `runs/019-metal-only.rst`, `runs/028-release.rst` |
| Revision: equivalence | to the frozen RTL | sign-off `rtl` and `equiv` pass, and each revised netlist is proved equal to the base's final netlist | `runs/017-release.rst` |
| Global-route overflow | none | partition one track on one edge (tightest area 107%), top one track on one edge, after three attempts at a margin in earlier releases | `runs/018-spare-cells.rst`, `runs/026-port-reacquire.rst` |
| Release bars, each level's own testbench | 90% of lines and branches, 26 of 30 mutants, 14 of 20 in control logic | partition 100%, 100%, 28 of 30, 19 of 20; top 100%, 100%, 29 of 30, 19 of 20; function B (metal-only) partition 100%, 100%, 28 of 30, 19 of 20; top 100%, 100%, 29 of 30, 19 of 20 | `runs/028-release.rst` |
| 1 GHz grade, partition | 1.000 ns; setup and hold at least +5 ps at SS, hold at SS and FF | setup +52.5 ps at SS, hold +7.7 ps at FF | `runs/022-grade-1ghz.rst`, `runs/028-release.rst` |
| 1 GHz grade, top | 1.000 ns; the same | setup +56.8 ps at SS, hold +8.2 ps at FF; flat func setup +52.5 ps, hold +7.7 ps at FF (shift +7.7 ps) | `runs/028-release.rst` |
| 1 GHz grade, budgets | top 556, 611 and 556 ps; partition 620 and 676 ps | met at sign-off; the written constraints hold 556, 611 and 556 ps | `runs/022-grade-1ghz.rst` |
| 1 GHz grade, throughput and latency | 4 events per cycle, 20 cycles a conversion, event to assignment inside the 6.67 ns delay line | 4.0, 20.0, 5 cycles (5.0 ns), top testbench at 1.000 ns | `runs/022-grade-1ghz.rst` |
| 1 GHz grade, SLVT share | at most 32% | partition 12.5%, top 9.3% | `runs/028-release.rst` |
| 1 GHz grade, static IR drop | 0.5% and 1.5% | 0.277% and 1.012% | `runs/028-release.rst` |
| 1 GHz grade, clock | insertion at most 350 ps, port registers within 25 ps | 326.3 ps; port registers spread over 18.7 ps, at most 10.3 ps from the mean (flat) | `runs/028-release.rst` |
| 1 GHz grade, spare reach | 25 um | 19.4 um and 21.2 um | `runs/028-release.rst` |
| 1 GHz grade, global-route overflow | no worse than release 1.3 | partition one track (107%): met; top eleven tracks on eleven edges against release 1.3's two: missed | `runs/022-grade-1ghz.rst`, `runs/026-port-reacquire.rst` |
| 1 GHz grade, release bars | as above, function-B testbenches at 1.000 ns | partition 100%, 100%, 28 of 30, 19 of 20; top 100%, 100%, 29 of 30, 19 of 20 | `runs/028-release.rst` |
| 900 MHz partitions in release 1.6 | final DEFs and netlists identical to release 1.5's | identical, all six files of the partitions; the tops are new | `runs/026-port-reacquire.rst` |

The sign-off figures come from the sign-off of release 1.6
(`runs/028-release.rst`). The memories have only a typical
timing and power model, so every figure that passes through them is an
estimate.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It compares the locked limits, runs the reference model's tests, the
cases of the metal-only splice (`tests/meco/splice_test.sh`) and the
register port's reset test and its random test with a planted fault
(`tests/port_reset`) and the four-state reset check of the RTL with a
planted fault (`tests/reset`), runs the
testbench at both levels with coverage and mutants, builds the function-B
copy and runs its partition testbench at 900 MHz and both levels'
testbenches at the 1 GHz grade's period, checks the grade's constraints
against their generator, takes the partition
through placement with its own floorplan and scan check, proves the placed
netlist equal to the RTL, and runs the early sign-off of both levels. The
bench, coverage and mutants of each level run as separate sign-off runs
beside the flows, which take three of the 15 cores. Other targets:

| Target | Result |
|---|---|
| `make synth-strip` | Partition netlist at the slow corner |
| `make place-strip` | Placed partition, `build/genk_strip/placed.def` |
| `make check-strip-floorplan` | Own floorplan and scan check of the placed partition |
| `make equiv-strip` | Placed partition netlist proved equal to the RTL |
| `make final-strip views-strip` | Partition GDS, netlist, parasitics and views |
| `make final-top views-top` | Top GDS, netlist, parasitics and views |
| `make eco-strip eco-top` | Revision of both levels on the routed base, `build/genk_strip_eco`, `build/genk_tds_eco` |
| `make function-b synth-function-b` | Function-B copy of the project in `build/function_b`, with its case tables and both levels' netlists |
| `make meco-strip meco-top` (and `views-strip-meco views-top-meco`) | Metal-only revision of both levels on the routed revision, from `eco/genk_strip/function_b.eco` and `eco/genk_tds/function_b.eco` |
| `make meco-derive` | Both patches written again by `scripts/meco_patch.py` from the routed revision and the function-B netlists |
| `make check-spares-strip check-spares-top` | Largest distance from a register to a full spare group, by area |
| `make check-clock-tree-strip check-clock-tree-top`, `count-cells-strip count-cells-top` | Clock tree comparison and cell count of the revision against the base; `test-revision-checks` shows both failing on faulty copies |
| `make equiv-revision-strip equiv-revision-top` | Each revised netlist proved equal to the base's final netlist |
| `make signoff` | All three revisions and the grade of every level rebuilt, all eight sign-offs, every own check, the register port's reset test and the hand-off, as a graph of steps run `SIGNOFF_JOBS` (4) at a time, with the 900 MHz line's sign-off runs one after another and the grade's beside them; `RELEASE=1` holds every level to the release bars, and `RECORD=1` writes their figures to `runs/signoff.csv` (the two do not combine) |
| `make grade` (or `grade-strip-STAGE`, `grade-top-STAGE`) | 1 GHz grade of both levels from the function-B copy, `build/genk_strip_1ghz`, `build/genk_tds_1ghz` |
| `make grade-path-classes` | Worst setup path of each path class of the grade at placement and after global routing |
| `make check-port-reset` | The register port's decisions at a reset's assertion: every combination of the elements that each reset pin reaches, at the capture and accept edges of a read and a write, and a core reset in the first periods after an acknowledge with the next transfer raised once `reg_ack` is low |
| `make check-port-random`, `check-port-random-fault` | Random host traffic against random resets of either pin and both, checked against a register model and for every transfer performed once and acknowledged. The second plants a fault in a copy of the register port and must see it fail. Both run in CI, outside `make signoff` |
| `make check-line-900mhz` | The six 900 MHz final DEFs and netlists compared with release 1.3's checksums, for commit `2f4fd1c` only (release 1.5's tops differ); outside `make signoff` and CI |
| `make handoff` | GDS, abstracts, Liberty, netlists, SPEF, SDC and timing reports of the three revisions and the grade in `build/handoff`, from the sign-off runs' databases and parasitics |
| `make check-reset-x`, `check-scan-strip`, `check-scan-top` | Four-state reset check and scan shift simulations |
| `make check-reset-x-fault` | The four-state reset check of the RTL with the reset of the partition quotas removed in a copy; it must fail on a read of `PART_QUOTA`. Runs in CI beside `check-reset-x` on the RTL, outside `make signoff` |
| `make flat-timing check-clocks` | Flat timing across the hierarchy and the clock budgets |
| `make bumps-top`, `check-bumps-top` | Supply bump list of the top, written or compared with the layout |
| `make classify-strip classify-top` (and `-eco`) | Every cell added after synthesis by class, with the hold slack of each hold class before repair, in `build/classify` |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3 and the sign-off command `signoff`, whose verdict alone signs the
design off. The synthesis, layout, simulation and equivalence tools and the
steps they run are listed in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Structure, clocking, floorplan and budgets |
| `doc/interface.rst` | Ports, registers and cycle relations |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/handoff.rst` | Hand-off views of the three revisions and the grade, how they are made, breakpoint count and timing |
| `runs/` | Table of runs and a record of each run that decided something |
