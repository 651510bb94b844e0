# Genk-TDS

Genk-TDS is the ambient-adaptive converter scheduler of a 16,384-pixel SPAD
flash lidar sensor, built in ASAP7 at 900 MHz. Between shots it keeps a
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

Release 1.2 hands over the same two revisions as release 1.1, with fewer
cells added after synthesis. The base revision has the requirement's
budgets and the emitter command bus on the west edge. The revision (ECO)
raises the pixel readout budget to 556 ps and the converter budget to
611 ps and moves the emitter command bus to the east edge. It is built on
the routed base databases with the clock tree frozen
(`doc/specification.rst`, section 7), and `make handoff` builds the views of
both (`doc/handoff.rst`). The RTL and both testbenches are those of release
1.1.

Each level is verified at its own ports by its own testbench
(`doc/specification.rst`, section 8). The table gives the verdict of each
level held to the release bars (`signoff run --release`), as the run
printed it, with the mutants and coverage of that level's testbench alone.

| Revision | Level | Release sign-off | Mutants (all, control) | Lines, branches |
|---|---|---|---|---|
| base | `genk_strip` | SIGNOFF PASS genk_strip: 30 passed; not applicable: frozen, antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| base | `genk_tds` | SIGNOFF PASS genk_tds: 31 passed; not applicable: frozen, antenna, rebuilt | 29 of 30, 19 of 20 | 699 of 699, 191 of 191 |
| revision | `genk_strip_eco` | SIGNOFF PASS genk_strip_eco: 31 passed; not applicable: antenna, rebuilt, levels | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| revision | `genk_tds_eco` | SIGNOFF PASS genk_tds_eco: 32 passed; not applicable: antenna, rebuilt | 29 of 30, 19 of 20 | 699 of 699, 191 of 191 |

All four come from one `make signoff RELEASE=1` in a clean clone of commit
`6dee0ed` with an empty build folder, which rebuilt both revisions from the
RTL in 40 steps and 129 minutes (`runs/017-release.rst`). The passed
counts include the `lock` check, which compares the locked limits beside
the checkout; where they are not present it is not applicable, and each
count is one lower with the same verdict. Every own check of that run
passes on both revisions, and the hand-off timing, made from the sign-off
runs' databases and parasitics, equals the signed-off slack at every
level, mode and corner.

Each own check that `make signoff` runs also has a deliberate fault in the
sign-off configuration of the level it judges, which sign-off plants in a
copy of the project and sees the check fail (`faults`): flat timing, the
clock budgets, scan shift, the four-state reset check, the floorplans, the
SLVT share, the bump list, the classification of added cells, the
hand-off comparison, and for the revision the clock tree comparison, the
cell count, the equivalence with the base and the written budgets.

The RTL is frozen at commit `c5135ef`, and a later RTL change needs a reason
from a sign-off report, a review or a failing test. The final breakpoint
count is `NUM_BREAKPOINTS` = 15 in both revisions. The partition's outline
is 25.920 x 324.000 um (8,398 um2), with a core of 25.380 x 322.920 um
(8,196 um2) sized at 54% utilization. The top's outline is 322.218 x 349.110
um (112,490 um2), with a core of 320.058 x 346.950 um (111,044 um2). Both
outlines are goals of the locked limits and are the same in both revisions.

### Release 1.1 against 1.2

The figures below compare the release 1.1 sign-off (run 014) with release
1.2 (run 017) for the targets of this release. Hold cells are counted by
`make classify-strip classify-top` (run 015); added cells are the routed
standard cells less the synthesized ones, as sign-off counts both; power is
outside the memories (clock, sequential and combinational), each level with
its own testbench's workload.

| Figure | Level | Release 1.1 | Release 1.2 | Target | Met |
|---|---|---|---|---|---|
| Routed less synthesized cells | `genk_strip` | 3,556 | 2,517 (-29%) | at least 20% fewer | yes |
| Routed less synthesized cells | `genk_tds` | 14,561 | 12,031 (-17%) | at least 30% fewer | no |
| Hold cells (delay cells) | `genk_strip` | 1,442 (1,079) | 823 (556) | at most half | no |
| Hold cells (delay cells) | `genk_tds` | 3,307 (3,268) | 1,351 (963) | at most half | yes |
| Standard-cell area | `genk_strip` | 1,962.1 um2 | 1,911.3 um2 (-2.6%) | at least 5% lower | no |
| Standard-cell area | `genk_tds` | 4,200.0 um2 | 4,106.0 um2 (-2.2%) | at least 15% lower | no |
| Power outside the memories | `genk_strip` | 3.311 mW | 3.339 mW (+0.8%) | at least 10% lower | no |
| Power outside the memories | `genk_tds` | 1.397 mW | 1.500 mW (+7.4%) | at least 10% lower | no |
| Setup at SS, hold at FF | `genk_strip` | +56.6 / +8.5 ps | +60.7 / +9.6 ps | at least +51.6 / +5 ps | yes |
| Setup at SS, hold at FF | `genk_tds` | +27.2 / +10.7 ps | +63.9 / +10.1 ps | at least +22.2 / +5 ps | yes |
| Setup at SS, hold at FF | flat | +27.2 / +8.5 ps | +60.7 / +9.6 ps | at least +22.2 / +5 ps | yes |

The targets missed are listed below with their causes. Each had three
attempts or more, recorded in `runs/015-added-cells.rst`, section 4.

- Standard-cell area, at both levels. The registers (841 um2 in the
  partition, 1,713 um2 at the top) and the synthesized logic are most of
  it, and the cells added after synthesis are now 239 um2 and 1,085 um2.
  Recovering power and area on global routes, a lower price of speed and
  slack given to area took at most another 2% at the top and none in the
  partition, each at a cost in setup or hold slack.
- Power outside the memories, at both levels. The registers' own clock
  power and the clock tree are most of it (2.5 of 3.3 mW in the partition),
  and the frozen RTL fixes the registers. In the partition the delay cells
  saved lowered the combinational power by 0.05 mW, while setup repair
  behind the tree upsized more flip-flops. At the top the SLVT clock tree,
  which removed most of the pixel inputs' hold delay, draws more than the
  LVT tree did (0.71 against 0.63 mW).
- Cells added at the top. Sign-off requires a buffer at every switching
  port, and a build without the 1,609 output port buffers failed it on the
  1,536 converter outputs (`runs/015-added-cells.rst`, section 3.5).
- Hold cells in the partition, about 100 over half of release 1.1. Its
  pixel inputs have a minimum delay of 0 and its memories a hold time of
  50 ps, which take 717 of the 823 cells at 180 inputs and 188 memory pins.

Open items and known weaknesses (the first two also stand in
`signoff/pending`):

- Global routing of the partition ends without overflow in the flow's
  draw, but its tightest area, in the mapper beside the estimate memories,
  is at 106% of what detailed routing can fill, and three attempts at a
  margin below 95% missed it (`runs/008-global-route.rst`,
  `runs/012-global-route-margin.rst`, `runs/016-global-route-third.rst`).
  The top ends with one track over on one edge of its west region, at
  103%. The detailed router finishes both levels without a marker.
- The revision's own port budgets in its sign-off configuration do not
  bind, which the sign-off command does not allow for: the locked limits'
  entries for the same ports bind first, so the `sdc` check passes the
  base's constraints too, as it still did when tried again. Its pending row
  starts with `tool:`, and the project's check of the revision's written
  constraints stands in (`scripts/check_port_budgets.py`,
  `runs/011-revision.rst`, section 4).
- Three partition mutants survive the partition's testbench (10, 19 and
  control 94). None changes a partition output in a specified mode, and
  the design review gives each reason. The testbench checks report
  deadlines as bounds, and neither the order of waiting short reports nor
  `load_sum` in test mode, which the interface leaves open
  (`runs/013-partition-testbench.rst`, section 5).

## Targets and results

The table gives each target of the requirements against the latest
measurement and the run that made it. Where the revision differs from the
base, both figures are given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz (1.111 ns) | setup +60.7 ps at SS, hold +9.6 ps at FF, routed, both revisions | `runs/017-release.rst` |
| Core clock, top | 900 MHz (1.111 ns) | base: setup +63.9 ps at SS, hold +10.1 ps at FF; flat func setup +60.7 ps, hold +9.6 ps. revision: setup +63.9 ps at SS, hold +10.1 ps at FF | `runs/017-release.rst` |
| Pixel readout input budget | base 444 ps, revision 556 ps | both met at sign-off; the partition's constraints hold 620 ps | `runs/011-revision.rst` |
| Converter output budget | base 500 ps, revision 611 ps | both met at sign-off; the partition's constraints hold 676 ps | `runs/011-revision.rst` |
| Emitter command bus | 556 ps, west edge in the base, east edge in the revision | revision: +182.2 ps on the bus after extraction in the ECO stage, two `BUFx6f` repeaters a bit | `runs/017-release.rst` |
| Events per cycle per partition | at least 4 | 4.0 | `runs/017-release.rst` (top testbench `workload`) |
| Conversion interval | at most 20 cycles | 20.0 | `runs/017-release.rst` (top testbench `workload`) |
| Event to assignment | at most 6 cycles | 5 cycles | `runs/017-release.rst` (top testbench, every run) |
| Last beat to first fire (quota) | at most 40 cycles | 22 cycles | `runs/017-release.rst` (top testbench, every run) |
| SLVT share | at most 32% of cells | partition 5.8%, top 5.1%, both revisions | `runs/017-release.rst` |
| Partition utilization | 54% | 55.0% after routing | `runs/015-added-cells.rst` |
| Channel width | at most 12 um | 10.368 um | `runs/004-top-place.rst` |
| Static IR drop, partition | 0.5% (share of 2%) | VDD 0.252%, VSS 0.249% | `runs/017-release.rst` |
| Static IR drop, top | 1.5% (share of 2%) | base 0.927% VDD, 0.793% VSS from bumps; revision 0.927% VDD, 0.793% VSS | `runs/017-release.rst` |
| Top clock | insertion at most 350 ps, port registers within 25 ps | 318.0 ps, port registers spread over 18.7 ps, at most 10.7 ps from the mean (flat) | `runs/017-release.rst` |
| Partition clock | insertion at most 350 ps, port registers within 25 ps | 194.7 ps mean, 212.6 ps at most, 6.8 ps | `runs/015-added-cells.rst` |
| Cells, partition | 20,400 planned (corrected from about 22,000, since each breakpoint costs about 180 cells and no accepted `NUM_BREAKPOINTS` reaches 22,000) | 10,177 synthesized, 12,694 routed | `runs/017-release.rst` |
| Cells, top logic | about 16,000 | 16,560 synthesized, 28,591 routed in the base, 28,655 in the revision | `runs/017-release.rst` |
| Revision: cells added or moved | at most 3% a level | partition 0 of 380, top 64 of 857 (64 repeaters added, none moved, resized or removed) | `runs/017-release.rst` |
| Revision: clock tree frozen | identical cells, places and sinks | identical: 519 tree cells and 4,550 sinks at the top, 262 and 2,262 in the partition, traced from the clock ports | `runs/017-release.rst` |
| Revision: equivalence | to the frozen RTL | sign-off `rtl` and `equiv` pass, and each revised netlist is proved equal to the base's final netlist | `runs/017-release.rst` |
| Global-route overflow | none | partition none (tightest area 106%), top one track on one edge (103%), after three attempts at a margin | `runs/012-global-route-margin.rst`, `runs/016-global-route-third.rst` |
| Release bars, each level's own testbench | 90% of lines and branches, 26 of 30 mutants, 14 of 20 in control logic | partition 100%, 100%, 28 of 30, 19 of 20; top 100%, 100%, 29 of 30, 19 of 20 | `runs/017-release.rst` |

The sign-off figures come from `make signoff RELEASE=1` in a clean clone
of commit `6dee0ed` (`runs/017-release.rst`). The layouts are those of run
015, rebuilt unchanged. The memories have only a typical
timing and power model, so every figure that passes through them is an
estimate.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It compares the locked limits, runs the reference model's tests, runs the
testbench at both levels with coverage and mutants, takes the partition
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
| `make check-clock-tree-strip check-clock-tree-top`, `count-cells-strip count-cells-top` | Clock tree comparison and cell count of the revision against the base; `test-revision-checks` shows both failing on faulty copies |
| `make equiv-revision-strip equiv-revision-top` | Each revised netlist proved equal to the base's final netlist |
| `make signoff` | Both revisions of every level rebuilt, all four sign-offs, every own check and the hand-off; `RELEASE=1` holds every level to the release bars, and `RECORD=1` writes their figures to `runs/signoff.csv` (the two do not combine) |
| `make handoff` | GDS, abstracts, Liberty, netlists, SPEF, SDC and timing reports of both revisions in `build/handoff`, from the sign-off runs' databases and parasitics |
| `make check-reset-x`, `check-scan-strip`, `check-scan-top` | Four-state reset check and scan shift simulations |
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
| `doc/handoff.rst` | Hand-off views of both revisions, how they are made, breakpoint count and timing |
| `runs/` | Table of runs and a record of each run that decided something |
