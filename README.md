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

The design is **not signed off**. Both levels have full-size RTL and pass
the testbench. The partition has been taken to GDS and passes its whole
sign-off (SIGNOFF PASS, `runs/006-strip-signoff.rst`). The top has been routed to GDS at
900 MHz and its timing, DRC and LVS pass, but its whole sign-off run fails
on IR drop (7.4% against 1.5%), on configuration entries still missing
(crossings, an unread input, the partitions' scan inputs in the
equivalence checks) and on the record, and the revision (ECO) is not
started. Every open item is listed in
`signoff/pending` and in the table below.

## Targets and results

The table gives each target of the requirements against the latest
measurement and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz (1.111 ns) | setup +37.7 ps at SS, hold +10.9 ps at FF, routed | `runs/003-strip-to-gds.rst` |
| Core clock, top | 900 MHz (1.111 ns) | setup +107.5 ps at SS, hold +8.5 ps at FF, routed; flat func setup +32.0 ps, hold +9.4 ps | `runs/005-top-to-gds.rst` |
| Events per cycle per partition | at least 4 | 4.0 | testbench `workload` |
| Conversion interval | at most 20 cycles | 20.0 | testbench `workload` |
| Event to assignment | at most 6 cycles | 5 cycles | testbench, every run |
| Last beat to first fire (quota) | at most 40 cycles | 22 cycles | testbench, every run |
| SLVT share | at most 32% of cells | partition 4.3%, top 5.0% | `runs/003`, `runs/004` |
| Partition utilization | 54% | 55.3% after routing | `runs/003-strip-to-gds.rst` |
| Channel width | at most 12 um | 10.368 um | `runs/004-top-place.rst` |
| Static IR drop, partition | 0.5% (share of 2%) | VDD 0.252%, VSS 0.275% | `runs/003-strip-to-gds.rst` |
| Static IR drop, top | 1.5% (share of 2%) | 7.38% VDD, 7.65% VSS from bumps (fails) | `runs/005-top-to-gds.rst` |
| Top clock | insertion at most 350 ps, port registers within 25 ps | 330.4 ps, 20.8 ps (flat) | `runs/005-top-to-gds.rst` |
| Partition clock | insertion at most 350 ps, port registers within 25 ps | 199 ps, 12.7 ps | `runs/003-strip-to-gds.rst` |
| Cells, partition | about 22,000 | 10,185 synthesized | `runs/000-synthesis.rst` |
| Cells, top logic | about 16,000 | 16,598 synthesized | `runs/000-synthesis.rst` |

The figures come from the commit that holds this README. The memories have
only a typical timing and power model, so every figure that passes through
them is an estimate.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It compares the locked limits, runs the reference model's tests and the
testbench at both levels, takes the partition through placement with its own
floorplan and scan check, proves the placed netlist equal to the RTL, and
runs the early sign-off of both levels. Other targets:

| Target | Result |
|---|---|
| `make synth-strip` | Partition netlist at the slow corner |
| `make place-strip` | Placed partition, `build/genk_strip/placed.def` |
| `make check-strip-floorplan` | Own floorplan and scan check of the placed partition |
| `make equiv-strip` | Placed partition netlist proved equal to the RTL |
| `make final-strip views-strip` | Partition GDS, netlist, parasitics and views |
| `make final-top views-top` | Top GDS, netlist, parasitics and views |
| `make signoff` | Every level rebuilt, both sign-offs and every own check |
| `make check-reset-x`, `check-scan-strip`, `check-scan-top` | Four-state reset check and scan shift simulations |
| `make flat-timing check-clocks` | Flat timing across the hierarchy and the clock budgets |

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
| `runs/` | Table of runs and a record of each run that decided something |
