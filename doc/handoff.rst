========================
Genk-TDS hand-off views
========================

Genk-TDS is handed over as one hardened top level, ``genk_tds``, which
holds eight copies of the hardened partition ``genk_strip``. Both levels
are delivered in two revisions: the base design, and the revision whose
port budgets and emitter pins are given in the *Genk-TDS specification*,
sections 6 and 7. ``make handoff`` collects the views of every level of
both revisions into ``build/handoff/REVISION/LEVEL/``, writes the resolved
constraints of each mode and times each level in every mode. None of these
files is committed.

1. Views
========

1.1 Files
---------

Each level's folder holds the files below, where ``LEVEL`` is
``genk_strip`` or ``genk_tds``. The source is a file of the level's own
build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - View
     - Source
   * - ``LEVEL.gds``
     - Routed layout with the standard cells as instances. The top's GDS
       holds the partition merged.
     - ``final.gds``
   * - ``LEVEL.lef``
     - Abstract
     - ``views/LEVEL.lef``
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing views, each written in a session with only its own corner
       loaded, from the constraints without their driving cells
     - ``views/LEVEL_CORNER.lib``
   * - ``LEVEL.v``
     - Netlist without physical cells
     - ``final.v``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - Parasitics, one extraction (section 1.3)
     - ``final.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, resolved against the layout (section 1.4)
     - Timing session
   * - ``timing/MODE_CORNER/``
     - Worst setup and hold paths, summary, parasitic annotation and log of
       one session (section 3)
     - Timing session
   * - ``timing/summary.rpt``
     - Summaries of the level's four sessions
     - Timing sessions

The timing sessions read run-time copies of the kit's sequential Liberty,
which are kept in ``build/handoff/liberty/``.

1.2 Revisions
-------------

One set of rules serves both revisions. They differ only in the folders
they read, the top's constraints and the targets that build the views, as
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - Revision
   * - Folder in ``build/handoff``
     - ``base``
     - ``eco``
   * - Partition build folder
     - ``build/genk_strip``
     - ``build/genk_strip_eco``
   * - Top build folder
     - ``build/genk_tds``
     - ``build/genk_tds_eco``
   * - Abstract and timing views
     - ``make views-strip views-top``
     - ``make views-strip-eco views-top-eco``
   * - Top constraints
     - ``constraints/genk_tds.sdc``
     - ``constraints/genk_tds_eco.sdc``, which sources the base's
   * - Partition timing views read at the top
     - ``build/genk_tds/abstract``
     - ``build/genk_tds_eco/abstract``

The target depends on the files themselves, so it builds any view that is
missing or older than its database through the targets above.
``make handoff HANDOFF_REVISIONS=base`` restricts it to the base. The
partition's constraints are the same in both revisions, because its base
budgets already hold a reserve that covers the revision's. Its revision
is the base layout passed on unchanged: the revision's stage writes the DEF
anew from the base database, and the GDS, netlist, parasitics and views are
the base's.

1.3 Parasitics
--------------

The kit has one set of extraction rules with a single process corner, and
the flow's final step extracts the routed layout once. The slow, fast and
typical SPEF files of a level are therefore copies of one file. Sign-off
extracts the layout again with its own via resistances, so its slack can
differ by a few picoseconds from the figures of section 3.2. The
partition's setup slack in ``func`` at the slow corner, for example, is
7.4 ps larger at sign-off.

1.4 Constraints
---------------

The committed constraints take the mode from the environment variable
``SIGNOFF_MODE`` and count every port budget from the mean clock arrival
of the built tree, through a procedure that the sign-off command provides.
Neither of the two travels with the views. The hand-off constraints of each
mode are therefore written by ``write_sdc`` from that mode's timing session
at the slow corner, after the routed netlist and its parasitics are read. Every
budget then names the register nearest the mean arrival as its
``-reference_pin``. The fast sessions of the base chose the same reference
registers in both modes. Read back in place of the committed constraints,
the written files of the base gave the same slack at the slow corner in
both modes at both levels. Times are in ps and capacitances in fF, the
units of the kit's Liberty.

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

Each level is timed by ``sta``, in one session for each mode and corner.
The checks of each corner are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Kit Liberty
     - Checks
   * - slow
     - SS
     - Setup and hold
   * - fast
     - FF
     - Hold

A session reads the level's hand-off netlist and the SPEF of its corner,
and the committed constraints of its mode with the clock tree taken as
built. The partition's memories are read by the kit's Liberty, which has
only a typical view, so the constraints derate them by 10%. At the top the
partitions are black boxes, read by the timing views that the top was built
against. The kit's clock gates pass the falling clock edge only under a
condition on their enables, which leaves the registers behind a gate held
open untimed in ``shift``. The sessions therefore read copies of the
sequential Liberty without that condition.

``setup.rpt`` and ``hold.rpt`` give the ten worst paths of every path group
with the clock paths expanded, and ``summary.rpt`` gives the worst slack
(WNS), the total negative slack (TNS) and the number of failing endpoints.
A session fails, and the target with it, when a file cannot be read, a
macro has no timing view, a loaded net has no parasitics or a check finds
no path.

Without a layout database, the sign-off procedure behind the budgets cannot
tell a hard macro from a register. In a top session it counts the eight
partitions' clock pins as sinks of the tree, which sign-off leaves out.
This moves the mean arrival 0.3 ps earlier than the registers alone would
place it, and the top's port budgets count from the register nearest that
mean.

3.2 Base results
----------------

The base was timed by ``make -j4 handoff HANDOFF_REVISIONS=base``, which
runs ``sta -no_init -no_splash -exit scripts/handoff_timing.tcl`` once a
session. Every check of both levels is met. The partition's summary
(``build/handoff/base/genk_strip/timing/summary.rpt``) reads::

   level       mode   corner  check     wns_ps     tns_ps  failing
   genk_strip  func   slow    setup       49.2        0.0        0
   genk_strip  func   slow    hold        21.3        0.0        0
   genk_strip  func   fast    hold         7.8        0.0        0
   genk_strip  shift  slow    setup      882.5        0.0        0
   genk_strip  shift  slow    hold        21.3        0.0        0
   genk_strip  shift  fast    hold         7.8        0.0        0

The top's summary (``build/handoff/base/genk_tds/timing/summary.rpt``),
from the same command, reads::

   level       mode   corner  check     wns_ps     tns_ps  failing
   genk_tds    func   slow    setup       22.1        0.0        0
   genk_tds    func   slow    hold        29.5        0.0        0
   genk_tds    func   fast    hold        11.3        0.0        0
   genk_tds    shift  slow    setup      844.6        0.0        0
   genk_tds    shift  slow    hold        25.2        0.0        0
   genk_tds    shift  fast    hold        11.3        0.0        0

The top's worst setup path in ``func`` runs from the zone scheduler's
partition pick to a partition load register
(``build/handoff/base/genk_tds/timing/func_slow/setup.rpt``, same command).
Its capture clock passes the scheduler's clock gate::

                31.8    1.8 1374.9 ^ u_zone_sched.part_load[215]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                      -33.0 1341.9   clock uncertainty
                       14.9 1356.8   clock reconvergence pessimism
                      -15.9 1340.9   library setup time
                            1340.9   data required time
                            -1318.7   data arrival time
                              22.1   slack (MET)

3.3 Revision results
--------------------

The revision was timed by ``make -j2 handoff``, which times both revisions
with the same script. Its summaries equal the base's at both levels, since
the worst paths of every session lie away from the ports whose budgets or
pins changed. The slow session of ``func`` also reports the worst setup
path of each budgeted port group (``timing/func_slow/ports.rpt``). The
table below gives the top's figures of both revisions from those reports.

.. list-table::
   :header-rows: 1

   * - Port group
     - Base budget
     - Base slack
     - Revision budget
     - Revision slack
   * - ``pix_*`` inputs
     - 444 ps
     - +369.4 ps
     - 556 ps
     - +257.4 ps
   * - ``cnv_*`` outputs
     - 500 ps
     - +407.8 ps
     - 611 ps
     - +296.7 ps
   * - ``emit_*`` outputs
     - 556 ps, west edge
     - +344.8 ps
     - 556 ps, east edge
     - +227.6 ps

The revision's bus path to ``emit_cmd[26]`` ends with its two repeaters.
From the port buffer to the pin it takes 120 ps, as planned in the
specification, section 7.3
(``build/handoff/eco/genk_tds/timing/func_slow/ports.rpt``)::

        1    9.1   44.2   38.0  482.6 ^ rebuffer13390/Y (BUFx3_ASAP7_75t_L)
        1   18.4   46.6   42.0  524.6 ^ eco_emit_cmd_26_repeater_0/Y (BUFx6f_ASAP7_75t_L)
        1   19.4   49.4   52.6  577.2 ^ eco_emit_cmd_26_repeater_1/Y (BUFx6f_ASAP7_75t_L)
                   88.3   25.8  603.0 ^ emit_cmd[26] (out)

These figures come from the flow's extraction and the hand-off's timing
sessions. Sign-off's own figures are in the record of the revision's run
(``runs/011-revision.rst``).
