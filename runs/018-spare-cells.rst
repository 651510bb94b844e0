=========================
018 Spare cells
=========================

Spare groups were added to the base flow of both levels (specification,
section 9), and the base and the revision were rebuilt on them. The RTL is
unchanged. ``flow/common/spare_cells.tcl`` creates the groups in each
level's scan stitch hook, after the first global placement: 13 groups of 15
cells in the partition and 29 at the top.

1. First build
==============

The first build placed every group by register reach alone. Setup after
routing fell in both levels, on paths that stand in one place and that no
group touches:

.. code-block:: text

   genk_strip  u_estimate.update_mean[88] -> update_mean[95]   slack  +40.4 ps (release 1.2: +56.1 ps)
   genk_tds    u_zone_sched.zone_pick[48] -> zone_load[80]     slack  +42.6 ps (release 1.2: +58.8 ps, zone_pick[168])

The clock skew of these paths is as in release 1.2 (launch 227.0 ps and
capture 226.8 ps with reconvergence in the partition). Their logic is 16 ps
slower, with other sizes and thresholds. Repair behind the tree and after
global routing had stopped at zero slack, so the routed figure rested on the
placement draw, which the groups changed. The fix is a setup margin of
40 ps for repair (``SETUP_SLACK_MARGIN``) at both levels.

At the top the reach on the final layout was 28.6 um against 25 um
(``u_zone_sched.g_report[2].g_zone[2].sum[18]`` at x = 1.9 um, y = 103.4 um).
The registers of the west region moved by up to 15 um between the first
placement, where the groups were placed, and the second. The west region
now gets a staggered lattice of two columns at a pitch of 36 um, and the
remaining groups go by reach. The partition, whose registers stay in
place, keeps reach alone.

2. Result
=========

The table gives the flow's figures after routing and sign-off's
(``signoff run ... --only slack,electrical,placement``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First build
     - Final build
   * - Partition setup, flow (ps)
     - +55.4
     - +40.4
     - +78.4
   * - Partition setup / hold, sign-off (ps)
     - +60.7 / +9.6
     - 
     - +83.8 / +8.6
   * - Top setup, flow (ps)
     - +58.8
     - +42.6
     - +82.1
   * - Top setup / hold, sign-off (ps)
     - +63.9 / +10.1
     - 
     - +97.9 / +10.8
   * - Flat setup / hold (ps)
     - +60.7 / +9.6
     - 
     - +83.8 / +8.6
   * - Standard cells, partition / top
     - 12,694 / 28,591
     - 13,010 / 
     - 13,098 / 28,141
   * - Register reach, partition / top (um)
     - 
     - 22.1 / 28.6
     - 22.1 / 21.8
   * - Clock insertion, top (ps)
     - 318.0
     - 
     - 333.1

Every own check that concerns the base passed on the final build:
floorplan and chains at both levels, scan shift through every chain, the
four-state reset simulation, flat timing, clock budgets, the SLVT share,
the supply bumps, the classification of added cells, the spare reach, and
the equivalence of the placed partition with the RTL, which needed no
change for the spare flip-flops.

The partition's insertion delay rose from 177.1 ps to 199.2 ps, and the
top's largest insertion is 16.9 ps under its limit of 350 ps, against
32.0 ps in release 1.2. Global routing of the partition now ends with one
edge one track over (none in release 1.2) and its tightest area at 107%
beside the estimate memories, inside the area kept free of groups.
Detailed routing is clean at both levels.

Repair sized 17 of the 29 spare flip-flops at the top and one of the 13 in
the partition (SDFHx2 to SDFHx4, three of them in SLVT), since the
flip-flops carry no ``dont_touch``. Their names, nets and chains stay.

3. Revision
===========

``make eco-strip eco-top`` rebuilt the revision on the new base. The top's
stage adds its 64 repeaters as before, and the partition passes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``genk_strip_eco``
     - ``genk_tds_eco``
   * - Setup / hold, sign-off (ps)
     - +83.8 / +8.6
     - +97.2 / +10.8
   * - Changed cells against 3% of the base
     - 0 of 392
     - 64 of 844
   * - Clock tree against the base
     - identical, 254 cells, 2,275 sinks
     - identical, 538 cells, 4,579 sinks

Flat timing of the revision gives +83.8 ps of setup and +8.6 ps of hold,
and its clock budgets, scan shift, reset simulation, port budgets, SLVT
share, classification, spare reach, floorplan and equivalence with the
base passed.

4. Classification
=================

The spare groups form classes of their own in the classification of added
cells:

.. list-table::
   :header-rows: 1

   * - Class
     - ``genk_strip``
     - ``genk_tds``
   * - Spare gates
     - 156
     - 348
   * - Spare flip-flops
     - 13
     - 29
   * - Spare tie cells
     - 26
     - 58
   * - All added cells
     - 3,054
     - 11,888

The first classification of the top failed with three spare flip-flops in
no class, since repair had moved them to SLVT (``SDFHx4_ASAP7_75t_SL``) and
the class took only the LVT masters. The class now takes either threshold.
``make check-spares-strip SPARE_REACH_LIMIT=20`` fails on the partition at
22.1 um, and a copy of its DEF with one cell renamed fails on the
incomplete group.

5. Not run
==========

Sign-off ran only ``slack``, ``electrical`` and ``placement``. DRC, LVS,
antenna, drop, power, equivalence and the testbenches were not run on the
new layouts, nor the hand-off.
