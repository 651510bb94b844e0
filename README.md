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

Release 1.1 hands over two revisions of the design, both signed off at the
release bars. The base revision has the requirement's budgets and the
emitter command bus on the west edge. The revision (ECO) raises the pixel
readout budget to 556 ps and the converter budget to 611 ps and moves the
emitter command bus to the east edge. It is built on the routed base
databases with the clock tree frozen (`doc/specification.rst`, section 7),
and `make handoff` builds the views of both (`doc/handoff.rst`).

Each level is verified at its own ports by its own testbench
(`doc/specification.rst`, section 8). The table gives the verdict of each
level held to the release bars (`signoff run --release`), as the run
printed it, with the mutants and coverage of that level's testbench alone.

| Revision | Level | Release sign-off | Mutants (all, control) | Lines, branches |
|---|---|---|---|---|
| base | `genk_strip` | SIGNOFF PASS genk_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| base | `genk_tds` | SIGNOFF PASS genk_tds: 30 passed; not applicable: frozen, antenna, rebuilt, faults | 29 of 30, 19 of 20 | 699 of 699, 191 of 191 |
| revision | `genk_strip_eco` | SIGNOFF PASS genk_strip_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults | 28 of 30, 19 of 20 | 345 of 345, 91 of 91 |
| revision | `genk_tds_eco` | SIGNOFF PASS genk_tds_eco: 31 passed; not applicable: antenna, rebuilt, faults | 29 of 30, 19 of 20 | 699 of 699, 191 of 191 |

All four come from one `make signoff RELEASE=1` in a clean clone of commit
`01f9687` with an empty build folder, which rebuilt both revisions from the
RTL (`runs/014-release.rst`). The passed counts include the `lock` check,
which compares the locked limits beside the checkout; where they are not
present it is not applicable, and each count is one lower with the same
verdict. Every own check of that run passes on both revisions: flat
timing, the clock budgets, scan shift, the four-state reset check, the
floorplans, the SLVT share and the bump list, and for the revision the
clock tree comparison, the cell count against 3%, the equivalence with the
base's final netlists and its written port budgets. The hand-off timing,
made from the sign-off runs' databases and parasitics, equals the
signed-off slack at every level, mode and corner.

The RTL is frozen at commit `c5135ef`, and a later RTL change needs a reason
from a sign-off report, a review or a failing test. The final breakpoint
count is `NUM_BREAKPOINTS` = 15 in both revisions. The partition's outline
is 25.920 x 324.000 um (8,398 um2), with a core of 25.380 x 322.920 um
(8,196 um2) sized at 54% utilization. The top's outline is 322.218 x 349.110
um (112,490 um2), with a core of 320.058 x 346.950 um (111,044 um2). Both
outlines are goals of the locked limits and are the same in both revisions.

Open items and known weaknesses (the first two also stand in
`signoff/pending`):

- Global routing ends with one track of overflow on one edge at each level
  (the partition's mapper beside the estimate memories, and the top's
  status band). Two attempts at a margin below 95% of the tracks missed it,
  with the tightest area at 105 to 109% in the partition and 100 to 104% at
  the top (`runs/008-global-route.rst`, `runs/012-global-route-margin.rst`).
  The detailed router finishes both levels without a marker.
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
- The top's setup slack is +27.2 ps at sign-off, since the zone
  scheduler's adder and the `scan_en` repeaters sit in a tight west region.

## Targets and results

The table gives each target of the requirements against the latest
measurement and the run that made it. Where the revision differs from the
base, both figures are given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz (1.111 ns) | setup +56.6 ps at SS, hold +8.5 ps at FF, routed, both revisions | `runs/010-rebuilt-signoff.rst`, `runs/011-revision.rst` |
| Core clock, top | 900 MHz (1.111 ns) | base: setup +27.2 ps at SS, hold +10.7 ps at FF; flat func setup +27.2 ps, hold +8.5 ps. revision: setup +27.2 ps at SS, hold +10.7 ps at FF | `runs/010-rebuilt-signoff.rst`, `runs/011-revision.rst` |
| Pixel readout input budget | base 444 ps, revision 556 ps | both met at sign-off; the partition's constraints hold 620 ps | `runs/011-revision.rst` |
| Converter output budget | base 500 ps, revision 611 ps | both met at sign-off; the partition's constraints hold 676 ps | `runs/011-revision.rst` |
| Emitter command bus | 556 ps, west edge in the base, east edge in the revision | revision: +204.2 ps on the bus after extraction in the ECO stage, two `BUFx6f` repeaters a bit | `runs/011-revision.rst` |
| Events per cycle per partition | at least 4 | 4.0 | `runs/014-release.rst` (top testbench `workload`) |
| Conversion interval | at most 20 cycles | 20.0 | `runs/014-release.rst` (top testbench `workload`) |
| Event to assignment | at most 6 cycles | 5 cycles | `runs/014-release.rst` (top testbench, every run) |
| Last beat to first fire (quota) | at most 40 cycles | 22 cycles | `runs/014-release.rst` (top testbench, every run) |
| SLVT share | at most 32% of cells | partition 6.4%, top 1.5%, both revisions | `runs/010-rebuilt-signoff.rst`, `runs/011-revision.rst` |
| Partition utilization | 54% | 55.6% after routing | `runs/008-global-route.rst` |
| Channel width | at most 12 um | 10.368 um | `runs/004-top-place.rst` |
| Static IR drop, partition | 0.5% (share of 2%) | VDD 0.252%, VSS 0.249% | `runs/010-rebuilt-signoff.rst` |
| Static IR drop, top | 1.5% (share of 2%) | base 0.909% VDD, 0.774% VSS from bumps; revision 0.909% VDD, 0.774% VSS | `runs/010-rebuilt-signoff.rst`, `runs/011-revision.rst` |
| Top clock | insertion at most 350 ps, port registers within 25 ps | 308.2 ps, 20.4 ps (flat) | `runs/010-rebuilt-signoff.rst` |
| Partition clock | insertion at most 350 ps, port registers within 25 ps | 184.9 ps mean, 201.8 ps at most, 15.1 ps | `runs/008-global-route.rst` |
| Cells, partition | 20,400 planned (corrected from about 22,000, since each breakpoint costs about 180 cells and no accepted `NUM_BREAKPOINTS` reaches 22,000) | 10,177 synthesized, 13,733 routed | `runs/010-rebuilt-signoff.rst`, `runs/008-global-route.rst` |
| Cells, top logic | about 16,000 | 17,210 synthesized, 31,771 routed in the base, 31,835 in the revision | `runs/010-rebuilt-signoff.rst`, `runs/011-revision.rst` |
| Revision: cells added or moved | at most 3% a level | partition 0 of 411, top 64 of 953 (64 repeaters added, none moved, resized or removed) | `runs/011-revision.rst` |
| Revision: clock tree frozen | identical cells, places and sinks | identical: 508 tree cells and 4,550 sinks at the top, 271 and 2,262 in the partition, traced from the clock ports | `runs/014-release.rst` |
| Revision: equivalence | to the frozen RTL | sign-off `rtl` and `equiv` pass, and each revised netlist is proved equal to the base's final netlist | `runs/011-revision.rst` |
| Global-route overflow | none | one track on one edge at each level, after two attempts at a margin | `runs/008-global-route.rst`, `runs/012-global-route-margin.rst` |
| Release bars, each level's own testbench | 90% of lines and branches, 26 of 30 mutants, 14 of 20 in control logic | partition 100%, 100%, 28 of 30, 19 of 20; top 100%, 100%, 29 of 30, 19 of 20 | `runs/014-release.rst` |

The sign-off figures come from `make signoff RELEASE=1` in a clean clone
of commit `01f9687` (`runs/014-release.rst`). The layouts are those of
runs 010 and 011, rebuilt unchanged. The memories have only a typical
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
