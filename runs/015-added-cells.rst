=====================================
015 Cells added after synthesis
=====================================

Release 1.1 signed off both levels, but a large part of each layout was
added after synthesis. This run counted those cells by class, found why the
flow added each large class, changed the flow where a cause could be
removed without spending timing margin, and judged the result against the
targets of release 1.2. The RTL is unchanged.

1. Method
=========

``make classify-strip`` and ``make classify-top`` (``scripts/classify.mk``)
read a level's final database, its synthesized netlist and its extracted
parasitics. A cell is added where the synthesized netlist has no instance
of its name. Each added cell takes the first class that fits, by its
Liberty function, its connections and timing: tie cell, clock tree, scan
lockup latch, hold, port buffer, fanout tree (a net of more than 32 loads),
repeater (a net of 100 um or more) and setup repair. Hold takes every delay
cell and each buffer of a single-load chain into an endpoint whose hold
slack, less the chain's delay, falls under the flow's hold margin. The hold
cells are split by the class of their worst endpoint. For each hold class a
session with that class removed gives the hold slack before repair, on
placement estimates, at the fast corner.

2. Release 1.1
==============

The counts below come from the final databases of the release 1.1 build
(``make signoff RELEASE=1`` of commit 01f9687, run 014). Slack is worst and
mean over the class's endpoints, in ps.

.. list-table:: Partition ``genk_strip``
   :header-rows: 1

   * - Class
     - Cells
     - Delay cells
     - Area (um2)
     - Hold before repair
     - Hold routed
   * - hold, input port
     - 429
     - 267
     - 36.06
     - -33.4 / -20.7
     - 20.7 / 27.4
   * - hold, memory pin
     - 336
     - 262
     - 24.80
     - -26.1 / 5.2
     - 22.0 / 39.6
   * - hold, scan input, same clock leaf
     - 2
     - 1
     - 0.13
     - 7.6 / 8.9
     - 18.2 / 20.0
   * - hold, scan input, other clock leaf
     - 590
     - 482
     - 37.17
     - -5.7 / 7.5
     - 13.6 / 22.3
   * - hold, register to register
     - 85
     - 67
     - 5.26
     - 4.5 / 11.6
     - 13.4 / 21.1
   * - clock tree
     - 223
     -
     - 41.10
     -
     -
   * - port buffers, input and output
     - 440
     -
     - 33.91
     -
     -
   * - repeaters
     - 314
     -
     - 34.95
     -
     -
   * - fanout trees
     - 594
     -
     - 54.10
     -
     -
   * - setup repair
     - 497
     -
     - 33.41
     -
     -
   * - tie cells and lockup latches
     - 264
     -
     - 12.94
     -
     -
   * - all added cells
     - 3,774
     - 1,079
     - 313.85
     -
     -

.. list-table:: Top ``genk_tds``
   :header-rows: 1

   * - Class
     - Cells
     - Delay cells
     - Area (um2)
     - Hold before repair
     - Hold routed
   * - hold, input port
     - 92
     - 61
     - 7.42
     - -30.1 / -13.3
     - 14.7 / 21.2
   * - hold, partition pin (all ``pix_*``)
     - 1,071
     - 1,071
     - 73.42
     - -5.5 / 2.4
     - 14.7 / 18.9
   * - hold, scan input, same clock leaf
     - 42
     - 42
     - 2.45
     - 8.4 / 14.1
     - 19.6 / 25.5
   * - hold, scan input, other clock leaf
     - 2,043
     - 2,035
     - 129.25
     - -9.7 / 6.9
     - 14.2 / 22.1
   * - hold, register to register
     - 12
     - 12
     - 0.70
     - 9.6 / 14.0
     - 19.4 / 25.5
   * - hold, crossing ``clk`` and ``reg_clk``
     - 47
     - 47
     - 4.64
     - -19.1 / -14.4
     - 16.0 / 19.8
   * - clock tree
     - 432
     -
     - 86.42
     -
     -
   * - port buffers, input and output
     - 2,502
     -
     - 182.85
     -
     -
   * - repeaters, control bus
     - 1,277
     -
     - 101.29
     -
     -
   * - repeaters, status and load reports
     - 2,266
     -
     - 167.97
     -
     -
   * - repeaters, scan and other
     - 831
     -
     - 72.47
     -
     -
   * - fanout trees
     - 831
     -
     - 111.44
     -
     -
   * - setup repair
     - 3,694
     -
     - 335.24
     -
     -
   * - tie cells and lockup latch
     - 29
     -
     - 1.47
     -
     -
   * - all added cells
     - 15,169
     - 3,268
     - 1,274.74
     -
     -

Hold takes 1,442 cells in the partition and 3,307 at the top. The issue's
"routed less synthesized" figures are 3,556 and 14,561, since 218 and 608
synthesized cells were removed by repair.

3. Causes and changes
=====================

3.1 Scan paths between clock leaves
-----------------------------------

Placement stitches each chain in a serpentine before the clock tree
exists, and the tree builder clusters registers by its own measure. Of the
top's 4,535 scan paths, 3,575 joined registers on different leaves, and of
the partition's 2,242, 1,194. A scan path within a leaf had at least 8.4 ps
of hold before repair at the top and 7.6 ps in the partition, so none of
them needed delay; a path between leaves had down to -9.7 ps, and routing
took up to 10 ps more, which was why the top's tree kept 15 ps of margin.
``flow/common/scan_reorder.tcl`` now runs behind each level's tree, ahead
of repair: each run of registers on one clock is reordered so that a leaf's
registers follow one another, in the order in which the serpentine first
met the leaves, and a check after the reconnection stops the flow if a run
lost or gained a register. Leaf changes along the chains fell from 1,132 to
291 in the partition and from 3,052 to 810 at the top (the reports
``scan_reorder.rpt`` of each build).

3.2 The partitions' registers late at the fast corner
-----------------------------------------------------

The top's tree was LVT while the spine, the taps and the partitions' trees
were SLVT. Balanced at SS, the partitions' registers were then 28 ps behind
the top's mean at FF, and every pixel input, which enters the top with a
minimum delay of 0 from the mean, got hold delay at the top (1,071 delay
cells, about one a bit). With the top's tree and the delay buffers ahead of
it in SLVT the offset is 15 to 20 ps at FF, which is the part that the
spine's wire, scaling less than its buffers, leaves.

3.3 Margins counted twice
-------------------------

The partition padded every control input for a minimum delay of 0,
although the top's registers and repeaters reach the partition pins no
earlier than 37 ps after the top's mean at FF (202 ps at the pins in the
release 1.1 top, against 165 ps of mean latency). The partition now takes
20 ps as the minimum of ``ctl_*``, and the top's timing with the
partition's views holds it there. The partition's global route repaired
hold with the margin of the tree's repair, 12 ps, and added 499 buffers to
ends that met it narrowly; it now mends ends under 5 ps, behind a tree
margin of 10 ps. The top keeps 12 ps behind the tree and 8 ps in scan
shift (15 and 10 before), since few scan paths now cross leaves. On global
routes the top mended only failing ends (-0.5 ps); a scan path between two
of the zone scheduler's gated trees then ended at +4.6 ps after extraction,
so it now mends ends under 5 ps, which took 147 to 621 buffers in the
builds of this run and left +9.1 to +10.8 ps in the flow's final report.

3.4 Buffers of timing-driven placement
--------------------------------------

Timing-driven global placement buffered and sized as it placed, and kept
its buffers: 7,131 of the top's cells after placement carried the names of
the placer's repairs. Placed by wire length and routability alone, the top
got 5,548 buffers from the repair of slew and load and 983 from setup
repair instead, and ended global routing with 25,747 cells against 27,702,
and with +71 ps of setup against +14 ps (variants vE and vA in section 4).
The partition ended with 12,694 cells against 13,099 and +55 ps against
+48 ps in the flow's final report.

3.5 Output port buffers
-----------------------

The top's 1,609 output port buffers double the partitions' own output
buffers on the converter outputs, and a build without them (placement
buffering inputs only) saved about 1,600 cells. Sign-off's ``electrical``
check requires a buffer or pad at every port that switches, and it failed
that build on the 1,536 ``cnv_assign`` ports, so the top keeps its output
buffers.

4. Attempts
===========

Each attempt was built in a folder of its own at 3 or 4 threads and judged
at global route (top) or at the flow's final report (partition), against
the change before it. The top's attempts used the release 1.1 partition's
views, and all of them placed buffers on the input ports only (section
3.5), so each holds about 1,600 fewer cells than the same build with output
buffers. Setup is at SS and hold at FF, in the flow's own figures, which read
a few ps below sign-off.

.. list-table:: Top, at global route
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Area (um2)
     - Delay cells
     - Setup / hold (ps)
   * - t1
     - chains by leaf, margins 12 and 8 ps, input port buffers only,
       status band of 16.2 um
     - 28,719
     - 4,000.2
     - 1,679
     - +35.0 / +7.2
   * - vA
     - t1 with the tree in SLVT
     - 27,702
     - 3,923.2
     - 515
     - +14.3 / +10.1
   * - vB
     - vA with slack beyond a 20 ps setup margin given to area
       (``set_opt_config -spend_slack``)
     - 28,825
     - 4,033.4
     - 702
     - +52.2 / +6.5
   * - vF
     - vA with power recovery on global routes, 10 ps kept
     - 27,540
     - 3,909.2
     - 471
     - +15.9 / +9.9
   * - vE
     - vA placed without timing-driven repairs
     - 25,747
     - 3,872.5
     - 954
     - +71.1 / +8.8
   * - vM
     - vE with power recovery on global routes, 25 ps kept
     - 25,508
     - 3,812.0
     - 877
     - +27.8 / +6.5
   * - vN
     - vE with a lower price of speed (``set_opt_config
       -area_per_period 0.4``)
     - 25,662
     - 3,827.0
     - 834
     - +38.7 / +8.7
   * - vR
     - vM and vN together
     - 25,402
     - 3,801.7
     - 757
     - +28.0 / +5.2
   * - vP
     - vE without the setup repair after placement
     - 26,324
     - 3,886.6
     - 1,408
     - +27.0 / +8.7
   * - vQ
     - vE with the report nets of partitions 3 to 7 held to M6 and M7
     - 25,880
     - 3,891.6
     - 590
     - +50.8 / +7.5, 2 edges over
   * - vG
     - vE with all 856 control and report nets held to M6 and M7
     - 
     - 
     - 
     - 960 edges over

.. list-table:: Partition, flow's final report
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Area (um2)
     - Delay cells
     - Setup / hold (ps)
   * - p1
     - chains by leaf, margins 10 and 5 ps, ``ctl_*`` minimum 20 ps
     - 13,099
     - 1,923.9
     - 591
     - +48.0 / +6.1
   * - pA
     - p1 with slack beyond a 30 ps setup margin given to area
     - 13,335
     - 1,942.2
     - 654
     - +73.9 / +8.5
   * - pC
     - p1 with margins 5 ps behind the tree and 7 ps on global routes
     - 13,080
     - 1,919.5
     - 569
     - +42.3 / +8.3
   * - pE
     - margins 5 and 0 ps, then hold repair on the routed and extracted
       layout to 6 ps
     - 13,050
     - 1,916.9
     - 569
     - +34.5 / +7.8
   * - pF
     - pE with the routed repair also giving slack beyond 45 ps to area
     - 13,200
     - 1,923.7
     - 850
     - +47.5 / +8.5
   * - p2
     - p1 placed without timing-driven repairs
     - 12,694
     - 1,911.3
     - 556
     - +55.4 / +10.1
   * - pM
     - p2 with margins 6 and 3 ps
     - 12,848
     - 1,926.0
     - 497
     - +53.8 / +4.4
   * - pK
     - p2 with a clock slew limit of 60 ps (45 before)
     - 13,027
     - 1,926.2
     - 526
     - +35.4 / +9.6
   * - pL
     - pK with ``BUFx2``, ``BUFx4`` and ``BUFx6f`` in the tree
     - 12,719
     - 1,903.7
     - 533
     - +52.6 / +8.7

Power recovery on global routes changed nothing in the partition, with
20, 10 or 40 ps of setup kept: every move it tried was taken back. pM
shows that a lower margin behind the tree only moves the padding to global
route, which then found 506 ends to mend. The clock attempts (pK, pL) cut
the tree's power by 7 and 15% in a report with a default activity, but pK
lost 20 ps of setup and pL spread the port registers to 21 ps off the
mean, against 25 ps for the whole die, so neither was kept.

The changes kept are p2 in the partition and vE at the top, which add no
setting that gives up setup slack. vR reached 3,801.7 um2 at the top but
left +28 ps of setup and +5.2 ps of hold on global routes.

5. Result
=========

The kept changes were built with the committed scripts in one build
folder, and the sign-off figures below come from a whole run of
``genk_strip`` and from runs of the figures' checks (``size``,
``placement``, ``bench``, ``slack``, ``power`` and the rest that
``runs/signoff.csv`` records) for the top, which renewed that file. Flat
timing read both levels' sign-off netlists and parasitics. Hold cells and
added cells are the classification's.

.. list-table:: Partition ``genk_strip``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
     - Target
   * - Routed less synthesized cells
     - 3,556
     - 2,517 (-29%)
     - at least 20% fewer
   * - Hold cells (delay cells)
     - 1,442 (1,079)
     - 823 (556)
     - at most half
   * - Standard-cell area
     - 1,962.1 um2
     - 1,911.3 um2 (-2.6%)
     - at least 5% lower
   * - Clock, sequential, combinational power
     - 1.095, 1.333, 0.883 mW
     - 1.142, 1.368, 0.829 mW
     -
   * - Power outside the memories
     - 3.311 mW
     - 3.339 mW (+0.8%)
     - at least 10% lower
   * - Setup at SS, hold at FF
     - +56.6 / +8.5 ps
     - +60.7 / +9.6 ps
     - at least +51.6 / +5 ps

.. list-table:: Top ``genk_tds``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
     - Target
   * - Routed less synthesized cells
     - 14,561 (31,771 less 17,210)
     - 12,031 (28,591 less 16,560; -17%)
     - at least 30% fewer
   * - Hold cells (delay cells)
     - 3,307 (3,268)
     - 1,351 (963)
     - at most half
   * - Standard-cell area
     - 4,200.0 um2
     - 4,106.0 um2 (-2.2%)
     - at least 15% lower
   * - Clock, sequential, combinational power
     - 0.625, 0.606, 0.166 mW
     - 0.715, 0.623, 0.162 mW
     -
   * - Power outside the memories
     - 1.397 mW
     - 1.500 mW (+7.4%)
     - at least 10% lower
   * - Setup at SS, hold at FF
     - +27.2 / +10.7 ps
     - +63.9 / +10.1 ps
     - at least +22.2 / +5 ps
   * - Flat setup at SS, hold at FF
     - +27.2 / +8.5 ps
     - +60.7 / +9.6 ps
     - at least +22.2 / +5 ps

The top's synthesis gave 16,560 cells instead of 17,210, since it times
against the partition's new views. Against the routed cells alone the top
has 10% fewer than in release 1.1.

The hold cells fell to 57% of release 1.1 in the partition and 41% at the
top. In the partition, what remains is mostly structural: 500 cells at 180
input-port ends (the pixel inputs with a minimum of 0, and control inputs
whose capture registers sit late on the tree), 217 at 188 memory pins with
their 50 ps of hold time, and 93 at scan paths between leaves. At the top,
730 cells pad the pixel inputs at the partition pins for the 15 to 20 ps by
which the partitions' registers trail at FF, and 431 the scan paths that
still cross leaves.

The area targets were missed at both levels. The registers (841 um2 in the
partition, 1,713 um2 at the top) and the synthesized logic are most of the
area, and the cells added after synthesis are now 239 um2 and 1,085 um2.
The settings that gave area for slack (section 4) took at most another 2%
at the top and none in the partition.

Power outside the memories rose slightly in the partition and by 7% at the
top. In the partition the registers' internal power and the clock tree are
2.5 of the 3.3 mW; fewer delay cells lowered the combinational power by
0.05 mW, while setup repair behind the tree now upsizes more flip-flops
(307 ``SDFHx2``, 112 ``SDFHx3`` and 80 ``SDFHx4``, against 176, 56 and 8),
which raised the sequential and clock power. At the top the SLVT tree, which
removed most of the pixel inputs' hold delay, draws more than the LVT tree
did: a report with a default activity gave the clock group 1.88 mW against
1.69 mW, with 16% more internal power and eight times the leakage.

The top's output port buffers were kept (section 3.5), which is why its
added cells fell by 17% rather than the 30% asked for. A build without
them, before the last hold change, had 25,931 routed cells, 9,363 more than
synthesized (-36%), but failed sign-off's ``electrical`` check.

Not run in this build: the whole sign-off of the top and of the revision,
whose figures were renewed by runs of the figures' checks alone, and the
revision's hand-off. Run 017 rebuilds everything in a clean clone.
