==========================
Clock tree of the square
==========================

The square layout of release 4.0 came out with a ``clk_core`` tree about 25 ps deeper than release 3.1's and with 421 more hold cells, while the 2:1 layout's tree moved by 2 ps and its hold cells fell by 80.
This record traces both to their causes on the layouts of either release (release 3.1 rebuilt from its tag) and names a fix for each, with gains from trials of the clock-tree stage.
Tree figures are the flow's own at SS in the placement estimate, as the stage's reports give them, and hold figures are at FF, unless marked otherwise.
Figures rest on the abstract SRAM models and are estimates.

scripts/square_tree_probe.tcl walks each clock tree of a database by level, from the port through buffers and clock gates, and gives the buffers, wire and arrivals of every level, the branch of every clock gate, the path to the latest register and the taps of the macro gates, and it takes the taps off in memory to time the tree without them.
scripts/square_tree_hold.tcl times each chain of hold cells at its tightest endpoint, and scripts/square_tree_compare.py sets two such tables side by side, by kind, unit and region.
The two Tcl scripts run in the layout tool with the flow's variables, like the checks of scripts/checks.mk, on the database that ``PROBE_DB`` names, with the SPEF of ``PROBE_SPEF`` or else the placement estimate, and write ``PROBE_REPORT``.
They produced the tables and quoted lines of this record.

Tree depth
==========

The stage reports, after the macro gates were joined and hold was repaired, release 3.1 first (reports/6_clock_tree_repaired.rpt)::

    clk_core  slow    9778    300.3    304.9    312.2   11.9   1169          7.3  226.9-241.3
    clk_core  slow    9778    324.2    330.3    338.5   14.2   1167          8.2  257.4-264.7

The tree was already that deep when the builder finished, before any macro gate was joined (logs/6_clock_tree.log)::

    [INFO CTS-0901]  Latency 300.1 - 310.0 ps, skew 9.9 ps, largest slew at a register 37.7 ps, wire 14317 um
    [INFO CTS-0901]  Latency 325.6 - 335.8 ps, skew 10.2 ps, largest slew at a register 37.6 ps, wire 14519 um

The registers, the root and the sink spread did not change.
Both releases have the same 9,778 registers in the same box (centroid 68.4, 70.2 um), fed from the port at 72.7, 0.0 um on the south edge.
What changed is the place of the pending queue's capture gate, ``u_pending_queue.u_capture_gate.u_icg``, which clocks 585 registers spread over the whole pending row (x 8.6 to 135.5 um, y 80.7 to 120.4 um).
Nothing in the flow places that gate, and global placement put it at 97.0, 88.3 um in release 3.1 and at 57.5, 57.0 um in release 4.0, 48 um south of its registers' centroid, beside its scan-enable buffer and 89 um from the driver of its enable.
The builder hangs the gate on the root net in both releases, and the branch below it is the longest of the tree or nearly so, which sets the latency that every other register is balanced to.
scripts/square_tree_probe.tcl on the clock-tree database of each release, release 3.1 first::

    u_pending_queue.u_capture_gate.u_icg                     at  97.0,  88.3 um, level 1, input   90.0 ps,  585 registers, mean  304.1, latest  305.6 (+215.6), spread 166.6 um
    u_pending_queue.u_capture_gate.u_icg                     at  57.5,  57.0 um, level 1, input  101.1 ps,  585 registers, mean  325.4, latest  327.3 (+226.2), spread 191.3 um

The branch below the gate grew by 10.6 ps and the gate is clocked 11.1 ps later.
Of the later gate input, 6.0 ps lie before the root buffer, which stands at 54.1, 74.0 um (release 3.1: 62.2, 63.7 um), 18 um further from the port, and 5.1 ps in the root net, which spans 174 um of HPWL against 150 um.
The rest of the tree was padded to the new latency with one more level of buffers.
The 5,088 ungated registers now sit 7 buffers deep instead of 6, and the clock buffers went from 666 to 704.
The extra level sits in the middle of the tree, where the buffers of levels 3 to 5 drive 2.4 to 7.4 loads each on average, while the leaf level holds 370 buffers against 388.

.. list-table:: Tree buffers of ``clk_core`` by level, with the HPWL of the nets they drive (um)
   :header-rows: 1

   * - Level
     - Release 3.1
     - Release 4.0
   * - 1 (root)
     - 1 BUFx16f, 150
     - 1 BUFx24, 174
   * - 2
     - 6, 244
     - 9, 208
   * - 3
     - 18, 582
     - 18, 242
   * - 4
     - 72, 1,952
     - 32, 983
   * - 5
     - 181, 2,707
     - 102, 2,090
   * - 6
     - 388, 3,926
     - 172, 2,364
   * - 7
     -
     - 370, 3,775

The latest register of release 4.0, stage 0 of lane 3 of the response delay line at 338.5 ps, is reached through the root net (74.6 ps from the root buffer's input to the next buffer's), three more buffers to the lane's gate at 211.7 ps, and three buffers below the gate over 64 um of HPWL, the first leg 46.6 um long.
In release 3.1 the latest register, of lane 7, was reached at 312.2 ps through one buffer fewer above its gate.
``clk_reg``, which has no macro gate, came out 8.7 ps deeper (85.4 to 94.1 ps) with 179 um of tree wire against 131 um, and was not traced further.

Macro gate taps
===============

The taps are not the cause of the deeper tree.
Taken off their nets in memory, the 37 taps of release 4.0 leave a register mean of 322.9 ps, so they add 7.4 ps, where release 3.1's 19 taps added 8.8 ps (296.1 ps without them).
They do add skew in release 4.0: the latest register goes from 327.3 to 338.5 ps with them.
Release 4.0 taps deeper nets: 8 taps on the root net, 18 on level-2 nets and 11 on level-3 nets, against 12, 7 and none in release 3.1.
The 11 gates without a buffer of their own all take level-3 nets, and three of those taps (payload lanes 0 and 1) hang on ``clknet_4_1__f_clk_core``, a BUFx8 net on the way to the latest register.

Hold cells
==========

The census (``make hold-census``) gives 2,436 hold cells in release 3.1 and 2,857 in release 4.0.
The chain tables of scripts/square_tree_hold.tcl match its classes to within one cell.

.. list-table:: Hold cells by kind and place, final layouts
   :header-rows: 1

   * - Kind
     - Unit
     - Region of the core
     - Release 3.1
     - Release 4.0
   * - input ports
     - ``u_rsp_ingress`` (``rsp_data`` into stage 0)
     - middle west
     - 634
     - 834
   * - input ports
     - ``u_exp_ingress`` (``exp_data``)
     - north east and centre
     - 608
     - 717
   * - flop to flop
     - ``u_rsp_ingress`` (delay line, stage to stage)
     - south west
     - 384
     - 516
   * - flop to flop
     - ``u_csr`` and ``u_reg_front``
     - south east and centre
     - 16
     - 39
   * - macro input pins
     - ``u_pending_queue`` lane 5 write data
     - north centre
     - 0
     - 9
   * - scan shift paths
     - all
     -
     - 738
     - 696

Nearly all of the difference arose at the clock-tree stage, which inserted 2,367 cells against 1,847, while global routing and the routed repair added 163 and 327 against 211 and 378.
The stage found 1,974 ends under the margin against 1,758, with its worst at -46.5 ps against -42.1 ps, both at stage 0 of the delay line.

Input ports.
A port's budget counts from a reference register near the mean arrival, and the check takes that register's early arrival against the capture register's late arrival with no pessimism removed, so the whole insertion delay carries the 5% derate on both sides.
At the clock-tree stage the reference register read 171.0 ps early and the capture registers 197.5 ps late on average (release 3.1: 153.1 and 178.4 ps), so the delay asked of the path rose from 38.1 to 39.2 ps.
Without derate the capture registers stand 8.1 ps after the reference, against 8.7 ps in release 3.1, so the rise comes from the derate on an 18 ps deeper tree at FF, 18.4 against 16.6 ps.
One delay cell served chains that needed up to about 39 ps, and most chains that needed more got two.
Chains that needed more than 38 ps rose from 65 to 276, so chains with two cells went from 90 to 391 while the chains stayed at about 1,167.

Flop to flop.
The 2,304 stage-to-stage paths of the delay line have a median hold slack of 18 ps before repair, close to the 11 ps that the stage aims at, and 309 of them fell under it against 159.
Most of them lie in lanes 4 and 8 (95 and 83 paths), where the gate of stage 2 hangs on another level-2 branch than the other four gates of its lane.
Those paths share only the root buffer and keep 11 to 12 ps of pessimism removal, where the other lanes keep 14 to 19 ps.
Which lanes split, and where, changes from one build to the next, and in release 3.1 lane 5 lost 76 paths that way.
The deeper tree adds about 1 ps of derate to each path whose branches part at the root.

Macro input pins.
Nine write-data pins of pending lane 5 need a cell.
After routing, their launch registers, ``u_exp_ingress.push_data`` behind lane 5's input gate, are clocked 162.1 ps early at FF, and the macro clock reaches ``wclk`` 155.2 ps late, 6.9 ps before them, where release 3.1 had 128.0 against 148.8 ps.
The advance is set at SS only, and at FF the macro pins stood 33 to 40 ps ahead of the register mean at the clock-tree stage, against 34 to 45 ps in release 3.1.
This gate has no buffer of its own and is fed over 62 um from its tap.

Scan shift paths lost 42 cells, which were not traced.

Gates without a buffer
======================

Each gate takes the tree net, tap and buffer, or no buffer, whose arrival at its macro pin at SS lies nearest the register mean less 70 ps.
The stage ranks trials first by slew over ``CTS_MACRO_MAX_SLEW`` (60 ps at SS in the placement estimate, the larger of the slews at the gate's clock input and at the macro pin) and then by the distance from the target.
Any slew under 60 ps counts as none, so among candidates within the limit the choice goes by arrival alone.
A buffer beside the gate costs about 40 ps, about one level of the tree, and the first pass tries each net with the smallest buffer or none and keeps only the three nearest the target.
For the 11 gates the deep nets near them, tapped without a buffer, landed within 1.3 ps of the target, so the shallower nets that a buffer needs lost to them.
Their gate inputs read 38.4 to 56.0 ps in the estimate (reports/6_macro_clocks.rpt)::

    u_payload_store.u_lane4.u_macro/rclk         clknet_leaf_2_clk_core BUFx6f         none                230.1    261.3     31.2     -0.9     55.2     29.8

With the hand-off parasitics the same input reads 60.9 ps at SS and 47.2 ps at TT, on a BUFx6f tap with 63.4 um of routed wire, while the gates with a buffer of their own read 20.4 to 32.4 ps at SS.
The routed reading is up to 10% above the estimate, so an estimate just within 60 ps does not keep the routed layout within it.
The gate's delay and enable setup in the specification's cell table assume 40 ps of input slew.
A trial with a separate 45 ps limit at the gate input (B below) showed what a buffer would have given.
Nine of the gates took one, from level-2 nets, 0.2 to 1.3 ps from the target at 21.7 to 22.4 ps of gate slew, such as payload lane 4's ``rclk`` on ``clknet_3_4__f_clk_core`` with a BUFx6f tap and a BUFx6f buffer, 0.3 ps from the target at 22.2 ps.

Fixes
=====

Trials of the clock-tree stage, on a copy of the stage outside the project run from the release 4.0 placed database, gave the figures below.
They stop at the stage, so hold cells are those that the stage inserted (release 4.0: 2,367 of its final 2,857).

.. list-table::
   :header-rows: 1

   * - Trial
     - Register mean at SS (FF)
     - Register skew, port spread at SS
     - Worst gate slew at SS
     - Hold cells at the stage
     - Setup at SS
   * - release 4.0 as built
     - 330.3 (184.4)
     - 14.4, 8.3
     - 56.0
     - 2,367
     - +42.7
   * - A: capture gates at their registers' centroid
     - 314.5 (172.2)
     - 22.1, 13.9
     - 50.4
     - 2,002
     - +58.3
   * - B: gate slew limit of 45 ps
     - 330.5 (184.4)
     - 19.2, 12.2
     - 41.6
     - 2,530
     - +46.6
   * - C: as B, with BUFx12 and BUFx16f taps
     - 330.1 (184.1)
     - 13.5, 7.0
     - 45.0
     - 2,355
     - +45.7
   * - A and C
     - 316.5 (173.3)
     - 25.5, 14.3
     - 44.6
     - 2,006
     - +41.0
   * - A and C, taps on nets of levels 1 and 2 only
     - 323.4 (176.8)
     - 17.5, 8.5
     - 34.8
     - 2,557
     - +40.5
   * - D: each lane's gates joined on one leaf after the tree
     - 330.8 (184.6)
     - 34.0, 24.9
     - 56.0
     - 2,380
     - +54.5

A. Place the capture gates before the tree.
flow/clock_tree.tcl already moves the gates of each delay-line lane together before the tree is built; it should move each capture gate (``u_pending_queue``, ``u_payload_store`` and ``u_event_log``) to the centroid of its registers the same way.
In the trial the tree came out 15.8 ps shallower at SS and 12.1 ps at FF, with 639 clock buffers, and the stage inserted 365 fewer hold cells, 181 of them on input ports, 167 between flops and 7 at macro inputs.
Scaled to the final layout by the release's own ratio (421 added at the end for 520 at the stage), that is about 300 of the 421 cells.
The register skew rose from 14.4 to 22.1 ps and the port spread from 8.3 to 13.9 ps, because 18 gates went without a buffer on the new tree and their taps loaded level-3 nets, which took the latest register from 314.9 to 328.4 ps.
With C as well the stage inserted 2,006 hold cells at 25.5 ps of skew, so the skew of A does not come from the missing buffers alone.
Taps kept to the root and level-2 nets balanced the tree again (17.5 ps of skew, 8.5 ps of port spread) but delayed every register by 16.1 ps, against 7.4 ps as built, and cost 551 hold cells more than A and C.
A must therefore be checked through routing for its skew before it is taken, and the tap choice should weigh what a tap does to the registers below its net.

C. Give the gate input a slew limit of its own.
``CTS_MACRO_MAX_SLEW`` should keep 60 ps for the macro pin and a new limit of 45 ps should bind the gate's clock input, since the routed reading runs up to 10% above the estimate, and ``CTS_MACRO_TAP_BUFFERS`` should take BUFx12 and BUFx16f.
The trial left 10 gates without a buffer of their own, on BUFx8 and BUFx12 taps at 36.6 to 45.0 ps in the estimate, about 50 ps when routed, and the tree's skew, port spread and hold cells no worse.
The limit alone (B) gave 9 of the 11 gates a buffer at about 22 ps, but from level-2 nets, one of them shared by 8 taps, which raised the register skew to 19.2 ps and added 163 hold cells, 157 of them on input ports.

Delay line.
Joining each lane's five gates on the leaf of most of them after the tree (D) cut the stage's flop-to-flop cells from 345 to 107, but the moved gates' registers arrived up to 17 ps later than any register before and the input ports took 247 cells more.
Joining them on stage 0's leaf together with A left 86 flop-to-flop cells and 2,024 on input ports.
The lane must therefore be kept together by the builder, for example by building the branches below the lane gates first and then hanging each lane on a buffer of its own; a buffer placed in front of a lane before the tree made the builder leave the branches below the gates unbuilt (49 ps of slew at a register).
If the lanes share one branch without moving their registers, the gain is about 240 flop-to-flop cells at the stage.

Macro inputs.
The nine cells at pending lane 5 went away in trial A.
A tap choice that also checks the advance at FF would keep them away in any tree.

.. list-table:: Named fixes for the next layout change
   :header-rows: 1

   * - Fix
     - Change
     - Expected gain
     - To be checked
   * - A
     - each capture gate moved to its registers' centroid before the tree (flow/clock_tree.tcl)
     - tree 15.8 ps shallower at SS, 12.1 ps at FF; about 300 of the 421 hold cells; +15.6 ps of setup at the stage
     - register skew of 22.1 ps in the estimate against the 20 ps bound, port spread, routed hold and sign-off
   * - C
     - a gate-input slew limit of 45 ps beside ``CTS_MACRO_MAX_SLEW``; BUFx12 and BUFx16f in ``CTS_MACRO_TAP_BUFFERS``
     - worst gate-input slew 45.0 ps in the estimate, about 50 ps routed, against 60.9 ps; no hold cells
     - routed slew on the hand-off parasitics, the gates' delay and enable setup at that slew
   * - lanes
     - the branches below the lane gates built first, then each lane on a buffer of its own
     - up to about 240 flop-to-flop cells at the stage
     - not tried; the port registers of stage 0 must keep their arrival
   * - FF advance
     - the tap choice also checks each macro pin's advance at FF
     - the 9 macro-input cells
     - setup of the gates' enables, at least +94.8 ps in ``func`` at 1 GHz now

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - insertion delay at SS, mean (routed)
     - 304.9 (300.8)
     - 330.3 (328.4)
   * - insertion delay at FF, mean
     - 166.2
     - 184.4
   * - register skew at SS (routed)
     - 11.9 (15.7)
     - 14.2 (28.3)
   * - port-register spread at SS (routed)
     - 7.3 (8.2)
     - 8.2 (14.6)
   * - buffer levels above ungated registers
     - 6
     - 7
   * - ``clk_core`` tree buffers: BUFx4, 6f, 8, 12, 16f, 24
     - 666: 23, 43, 372, 79, 131, 18
     - 704: 3, 74, 358, 38, 214, 17
   * - tree wire (builder)
     - 14,317 um
     - 14,519 um
   * - pending capture gate, distance from its registers' centroid
     - 45.7 um
     - 60.1 um
   * - macro taps on nets of level 1, 2, 3
     - 12, 7, 0
     - 8, 18, 11
   * - hold cells, input ports
     - 1,261
     - 1,568
   * - hold cells, flop to flop
     - 437
     - 584
   * - hold cells, macro input pins
     - 0
     - 9
   * - hold cells, scan shift paths
     - 738
     - 696
   * - hold cells, total
     - 2,436
     - 2,857
   * - worst slew at a macro clock pin, SS (hand-off)
     - 57.6 (estimate)
     - 31.5 (29.2)
   * - worst slew at a gate clock input, SS (hand-off)
     -
     - 56.0 (60.9)

Not run or checked
==================

No layout was changed and no fix went into the flow.
The trials ran a copy of the clock-tree stage with the trial changes on the release 4.0 placed database and stopped after the stage, so none was routed or signed off, and their hold cells are the stage's own, with the final figures scaled from them.
The skew and port spread of A after routing, and the setup of the gates' enables on a changed tree, are unchecked.
The lane fix was not tried in the builder, the FF advance check was not tried, and the gate's delay and enable setup at 60.9 ps of input slew were not timed.
Why global placement moved the pending capture gate was not traced beyond its enable and scan-enable nets.
The 42 fewer scan-path cells and the ``clk_reg`` tree were not traced further, and the 2:1 layout was looked at only for its tree report and its capture gates, which stand where they stood in release 3.1.
The three scripts of this record have no make target, and were run by hand on each release's databases.
