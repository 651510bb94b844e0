========================
Genk-TDS hand-off views
========================

Genk-TDS is handed over as one hardened top level, ``genk_tds``, which
holds eight copies of the hardened partition ``genk_strip``. Both levels
are delivered in three revisions: the base design, the revision whose
port budgets and emitter pins are given in the *Genk-TDS specification*,
sections 6 and 7, and the metal-only revision of function B on it
(section 10 of the specification, and section 1.6 below). The 1 GHz
speed grade is delivered beside them (section 4). ``make handoff``
collects the views of every level of each revision into
``build/handoff/REVISION/LEVEL/``, writes the resolved
constraints of each mode and times each level in every mode and corner.
It runs after sign-off and takes the netlist and parasitics of each level
from that level's sign-off run, so that its slack is the signed-off slack.
None of these files is committed.

1. Views
========

1.1 Files
---------

Each level's folder holds the files below, where ``LEVEL`` is
``genk_strip`` or ``genk_tds`` and ``RUN`` is the level's sign-off output
folder (section 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - View
     - Source
   * - ``LEVEL.gds``
     - Routed layout with the standard cells as instances. The top's GDS
       holds the partition merged.
     - ``final.gds`` of the build folder
   * - ``LEVEL.lef``
     - Abstract
     - ``views/LEVEL.lef`` of the build folder
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing views, each written in a session with only its own corner
       loaded, from the constraints without their driving cells
     - ``views/LEVEL_CORNER.lib`` of the build folder
   * - ``LEVEL.v``
     - Netlist without physical cells, written by sign-off from the
       routed DEF
     - ``RUN/layout/final.v``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - Parasitics that sign-off extracted at SS, FF and TT (section 1.4)
     - ``RUN/parasitics/SS.spef``, ``FF.spef``, ``TT.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, resolved against the layout (section 1.5)
     - Timing session
   * - ``sources.rpt``
     - Sign-off runs and files that the level's views were checked
       against (section 1.3)
     - Source check
   * - ``timing/MODE_CORNER/``
     - Worst setup and hold paths, summary, parasitic annotation and log of
       one session (section 3)
     - Timing session
   * - ``timing/summary.rpt``
     - Summaries of the level's six sessions
     - Timing sessions

``build/handoff/signoff_slack.rpt`` compares every session's worst slack
with the figures of its sign-off run (section 3.2). The timing sessions
read run-time copies of the kit's sequential Liberty, which are kept in
``build/handoff/liberty/``.

1.2 Revisions
-------------

One set of rules serves every revision. They differ only in the folders
they read and in the top's constraints, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - Base
     - Revision
     - Metal-only revision
   * - Folder in ``build/handoff``
     - ``base``
     - ``eco``
     - ``meco``
   * - Partition build folder
     - ``build/genk_strip``
     - ``build/genk_strip_eco``
     - ``build/genk_strip_meco``
   * - Top build folder
     - ``build/genk_tds``
     - ``build/genk_tds_eco``
     - ``build/genk_tds_meco``
   * - Partition sign-off run
     - ``build/signoff/genk_strip``
     - ``build/signoff/genk_strip_eco``
     - ``build/signoff/genk_strip_meco``
   * - Top sign-off run
     - ``build/signoff/genk_tds``
     - ``build/signoff/genk_tds_eco``
     - ``build/signoff/genk_tds_meco``
   * - Top constraints
     - ``constraints/genk_tds.sdc``
     - ``constraints/genk_tds_eco.sdc``, which sources the base's
     - as the revision

``make handoff HANDOFF_REVISIONS=base`` restricts the target to the base.
The partition's constraints are the same in both revisions, because its
base budgets already hold a reserve that covers the revision's. Its
revision is the base layout passed on unchanged: the revision's stage
writes the DEF anew from the base database, and the GDS, netlist,
parasitics and views are the base's.

1.3 Order and sources
---------------------

The hand-off is made by ``make -j4 handoff`` once all four sign-off runs
of ``make signoff`` have ended. It needs, for each level and revision, the
run's ``report.json``, ``layout/final.odb``, ``layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef`` and ``TT.spef``, and the build folder's
``final.def``, ``final.gds`` and ``views/``. A missing sign-off output
stops the target, since no rule makes one.

The target never rebuilds a layout, because the files of the build folders
are no prerequisites of it. Instead, a source check compares their content
with the SHA-256 sums that each sign-off run records for its inputs. The
level's ``final.def`` and ``final.gds`` must be inputs of its own run, and
the partition's abstract and timing views are held to the top's run, which
read them. The target fails where a file differs, so a layout made again
after its sign-off is not handed off with figures that belong to the
earlier one. Note that the flow's GDS carries the time at which it was
streamed, so a GDS streamed again from an unchanged DEF also fails the
check until sign-off is run again. The top's own views are read by no
sign-off run, and the check only sees that they exist.

1.4 Parasitics
--------------

The kit has one set of extraction rules with a single process corner, and
sign-off extracts each level with it once a corner, with its own via
resistances (17.2 ohm a cut on V1 to V3, down to 6.3 ohm on V8 and V9).
The SS, FF and TT files of a run therefore hold the same values.

The flow's final extraction is not used. It comes from the router's own
extractor, which gave the partition 22.02 pF of net capacitance against
20.67 pF at sign-off (6.5% more), the top 62.63 pF against 58.96 pF, and
no via resistance (release 1.1 layouts, run 014). Timed with the flow's
SPEF on sign-off's database, in the same session, the partition's setup
slack in ``func`` at SS was
49.2 ps, against 56.6 ps with sign-off's SPEF, and the top's 22.1 ps
against 27.2 ps. An extraction of the partition by sign-off's rules
without its via resistances gave 59.4 ps. The vias therefore cost that
path 2.8 ps, and the difference between the two extractors the remaining
10.2 ps. These sessions ran in ``openroad`` with ``scripts/handoff_timing.tcl``
outside any make target, and the capacitances are the sums of the
``*D_NET`` totals of the SPEF files.

1.5 Constraints
---------------

The committed constraints take the mode from the environment variable
``SIGNOFF_MODE`` and count every port budget from the mean clock arrival
of the built tree, through a procedure that the sign-off command provides.
Neither of the two travels with the views. The hand-off constraints of each
mode are therefore written by ``write_sdc`` from that mode's timing session
at the slow corner, after the layout and its parasitics are read. Every
budget then names the register nearest the mean arrival as its
``-reference_pin``. Times are in ps and capacitances in fF, the units of
the kit's Liberty.

1.6 Metal-only revision
-----------------------

The metal-only revision makes function B on the routed budget revision
with spare cells, and changes only the wiring on M1 to M4 and the vias
between them (V1 to V3). Every cell, its place and orientation, taps and
fill stay as they are, so the base layers and the masks of M5 to M9 and
V4 to V9 are the budget revision's. The partition's pins are unchanged, and
the top reads the partition's metal-only views and GDS. The spares that the
patches use and the nets rerouted are listed in the table below, from the
build of the release run (``eco/genk_strip/function_b.eco``,
``eco/genk_tds/function_b.eco``).

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Level
     - Spares used, by group
     - Nets rerouted
     - Masks changed
   * - ``genk_strip``
     - 16 gates of groups 5, 6, 7 and 9: eight NAND2, three NOR2, four OR2
       and one AND2, four for each event lane
     - 44
     - M1 to M4, V1 to V3
   * - ``genk_tds``
     - the TIEHI cell of group 18 and the AND2 of group 21
     - 5
     - M1 to M4, V1 to V3

The partition's nets are the 16 new nets between the spares and the
qualified registers' logic, the 16 lookup count outputs that gain a spare
input, the 4 nets whose pin moves to a spare's output (lane 0's checked
flag among them, which keeps its M5 wiring), and the 8 tie nets that lose
the used inputs. A kept net's wiring is split where its branch joins it, so
that extraction sees one net, with no shape changed. The top's are the new
net into ``read_data[9]``'s output inverter, the ID select and the
read-data term that feed the AND2, and the two tie nets of the used
spares.

2. Breakpoint count
===================

The final breakpoint count is ``NUM_BREAKPOINTS`` = 15 in both revisions.
It is a constant of the package ``genk_pkg``, never overridden at
instantiation, and the revision is made on the routed base database without
a change of the RTL. The requirements planned 15
breakpoints and accepted 7 to 15 after trial synthesis. The first synthesis
gave 10,185 cells for a partition, and each breakpoint costs about 180
cells, so no accepted value brings a partition near the planned 22,000
cells (*Genk-TDS specification*, section 5.1). Because area does not limit
the count, the largest accepted value was kept. The threshold is then 4 bits
wide (0 to 15) and uses the whole range of the 4-bit coincidence count
against which it is compared.

3. Timing
=========

3.1 Sessions
------------

Each level is timed by ``openroad`` with ``scripts/handoff_timing.tcl``,
in one session for each mode and corner. Setup and hold are checked at
every corner, as sign-off reports them. The Liberty of each corner is
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Corner
     - Kit Liberty
     - Parasitics
   * - slow
     - SS
     - ``LEVEL_slow.spef``
   * - fast
     - FF
     - ``LEVEL_fast.spef``
   * - typical
     - TT
     - ``LEVEL_typical.spef``

A session reads the layout database of the level's sign-off run, the SPEF
of its corner, and the committed constraints of its mode with the clock
tree taken as built, and propagates every clock that reaches the layout.
The partition's memories are read by the kit's Liberty, which has only a
typical view, so the constraints derate them by 10%. At the top the
partitions are black boxes, read by the timing views that the top's
sign-off read. The kit's clock gates pass the falling clock edge only
under a condition on their enables, which leaves the registers behind a
gate held open untimed in ``shift``. The sessions therefore read copies of
the sequential Liberty without that condition, as sign-off does.

The session reads the database and not the netlist, because the procedure
behind the port budgets leaves the clock pins of blocks out of the mean
arrival only when it can tell blocks from registers, which takes the
database. Read from the netlist, the partition's twelve memory clock pins
moved the mean, the budgets took another reference register, and the
port paths read up to 2.0 ps more slack than at sign-off (``shift`` setup
at SS 882.0 ps against 880.0 ps).

``setup.rpt`` and ``hold.rpt`` give the ten worst paths of every path group
with the clock paths expanded, and ``summary.rpt`` gives the worst slack
(WNS), the total negative slack (TNS) and the number of failing endpoints.
A session fails, and the target with it, when a file cannot be read, a
macro has no timing view, a loaded net has no parasitics or a check finds
no path. The comparison fails when a figure is missing on either side or
differs by more than 2 ps from sign-off.

3.2 Results against sign-off
----------------------------

Both revisions were timed by the hand-off step of ``make signoff
RELEASE=1`` in a clean clone of commit ``6dee0ed`` (run 017 in ``runs/``).
The table below gives the worst slack in ps of each session
(``build/handoff/REVISION/LEVEL/timing/summary.rpt``) beside the figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of the
sign-off run of the same level (``build/signoff/RUN/report.json``). Every
figure agrees to 0.05 ps, the rounding of the summaries
(``build/handoff/signoff_slack.rpt``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - base
     - genk_strip
     - func
     - SS
     - 60.7
     - 60.7
     - 22.2
     - 22.2
   * - base
     - genk_strip
     - func
     - FF
     - 245.5
     - 245.5
     - 9.6
     - 9.6
   * - base
     - genk_strip
     - func
     - TT
     - 230.7
     - 230.7
     - 14.2
     - 14.2
   * - base
     - genk_strip
     - shift
     - SS
     - 868.8
     - 868.8
     - 22.2
     - 22.2
   * - base
     - genk_strip
     - shift
     - FF
     - 912.2
     - 912.2
     - 9.6
     - 9.6
   * - base
     - genk_strip
     - shift
     - TT
     - 897.4
     - 897.4
     - 14.2
     - 14.2
   * - base
     - genk_tds
     - func
     - SS
     - 63.9
     - 63.9
     - 30.2
     - 30.2
   * - base
     - genk_tds
     - func
     - FF
     - 209.4
     - 209.4
     - 10.1
     - 10.1
   * - base
     - genk_tds
     - func
     - TT
     - 193.1
     - 193.1
     - 18.0
     - 18.0
   * - base
     - genk_tds
     - shift
     - SS
     - 831.7
     - 831.7
     - 30.2
     - 30.2
   * - base
     - genk_tds
     - shift
     - FF
     - 876.1
     - 876.1
     - 10.1
     - 10.1
   * - base
     - genk_tds
     - shift
     - TT
     - 859.8
     - 859.8
     - 18.0
     - 18.0
   * - eco
     - genk_strip
     - func
     - SS
     - 60.7
     - 60.7
     - 22.2
     - 22.2
   * - eco
     - genk_strip
     - func
     - FF
     - 245.5
     - 245.5
     - 9.6
     - 9.6
   * - eco
     - genk_strip
     - func
     - TT
     - 230.7
     - 230.7
     - 14.2
     - 14.2
   * - eco
     - genk_strip
     - shift
     - SS
     - 868.8
     - 868.8
     - 22.2
     - 22.2
   * - eco
     - genk_strip
     - shift
     - FF
     - 912.2
     - 912.2
     - 9.6
     - 9.6
   * - eco
     - genk_strip
     - shift
     - TT
     - 897.4
     - 897.4
     - 14.2
     - 14.2
   * - eco
     - genk_tds
     - func
     - SS
     - 63.9
     - 63.9
     - 30.2
     - 30.2
   * - eco
     - genk_tds
     - func
     - FF
     - 209.8
     - 209.8
     - 10.1
     - 10.1
   * - eco
     - genk_tds
     - func
     - TT
     - 194.3
     - 194.3
     - 18.0
     - 18.0
   * - eco
     - genk_tds
     - shift
     - SS
     - 832.2
     - 832.2
     - 30.2
     - 30.2
   * - eco
     - genk_tds
     - shift
     - FF
     - 876.5
     - 876.5
     - 10.1
     - 10.1
   * - eco
     - genk_tds
     - shift
     - TT
     - 861.0
     - 861.0
     - 18.0
     - 18.0

That run passed the source check at every level, so every view of both
revisions was handed off.

3.3 Port paths
--------------

The slow session of ``func`` also reports the worst setup path of each
budgeted port group (``timing/func_slow/ports.rpt``). The table below gives
the top's figures of both revisions from the run of section 3.2.

.. list-table::
   :header-rows: 1

   * - Port group
     - Base budget
     - Base slack
     - Revision budget
     - Revision slack
   * - ``pix_*`` inputs
     - 444 ps
     - +360.8 ps
     - 556 ps
     - +248.2 ps
   * - ``cnv_*`` outputs
     - 500 ps
     - +393.4 ps
     - 611 ps
     - +282.8 ps
   * - ``emit_*`` outputs
     - 556 ps, west edge
     - +333.2 ps
     - 556 ps, east edge
     - +203.3 ps

The revision's bus path to ``emit_cmd[26]`` ends with its two repeaters.
From the last cell of the base to the pin it takes 128 ps with sign-off's
parasitics, against the 120 ps planned for two ``BUFx6f`` segments on M6 in
the specification, section 7.3
(``build/handoff/eco/genk_tds/timing/func_slow/ports.rpt``)::

        1   11.4   53.0   35.4  505.2 ^ rebuffer10961/Y (BUFx3_ASAP7_75t_L)
        1   20.5   48.7   46.5  551.7 ^ eco_emit_cmd_26_repeater_0/Y (BUFx6f_ASAP7_75t_L)
        1   18.6   46.3   56.4  608.1 ^ eco_emit_cmd_26_repeater_1/Y (BUFx6f_ASAP7_75t_L)
                   86.8   25.4  633.4 ^ emit_cmd[26] (out)

4. 1 GHz speed grade
====================

The 1 GHz speed grade is handed over as the configurations
``genk_strip_1ghz`` and ``genk_tds_1ghz``. It is laid out anew from
synthesis of the function-B copy, with ``clk`` at 1.000 GHz in ``func``
(*Genk-TDS specification*, section 7.6). Its interface is the next
stepping's: 556 ps on the ``pix_*`` inputs, 611 ps on the ``cnv_*``
outputs and 556 ps on the ``emit_*`` outputs, with the 32 ``emit_cmd`` pins
at the north end of the east edge. The partition keeps its constraints of
620 ps on ``pix_*`` and 676 ps on ``cnv_*``. The register port and scan
shift are as in the other revisions.

The final breakpoint count of the grade is ``NUM_BREAKPOINTS`` = 15, as in
every revision, since the function-B copy keeps the package constant.
``ID`` reads 0x4754_020F, as in the metal-only revision.

The hand-off folder gets the grade's views (GDS, LEF, Liberty, netlist,
SPEF, SDC and timing reports) as a fourth revision, ``1ghz``, beside
``base``, ``eco`` and ``meco`` (section 1.2). They are made by the rules of
section 1 from sources named with ``_1ghz``: the build folders
``build/genk_strip_1ghz`` and ``build/genk_tds_1ghz``, the sign-off runs
``build/signoff/genk_strip_1ghz`` and ``build/signoff/genk_tds_1ghz``, and
the constraints ``constraints/genk_strip_1ghz.sdc`` and
``constraints/genk_tds_1ghz.sdc``.
