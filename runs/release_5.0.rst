===========
Release 5.0
===========

Release 5.0 lays both outlines out again from the netlist of release 4.1, with a power grid that reaches every cell within 2.7 um of a via stack and a clock tree whose macro taps keep a buffer, a gate-input slew limit and the hold of the macro inputs.
The RTL, constraints, limits, dies, pins, pin order, feed lattices and spare grid are unchanged.
Release 4.1 still builds from its tag.
Drop and power figures rest on the abstract SRAM models and are estimates.

Sign-off
========

``make signoff`` ran in a fresh clone of commit c948e92 with an empty build folder and an empty home folder, took 139 minutes, and exited 0.
It checked the documents, rebuilt both layouts, found both equal to runs/release_5.0_checksums.txt, and ran the eight configurations whole with ``--release`` against the committed record of figures, three side by side::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_1g_half: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_1g_idle: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g_half: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g_idle: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   build/flow/final.def: OK
   build/flow/final.gds: OK
   build/flow_square/final.def: OK
   build/flow_square/final.gds: OK

The clone stood outside the workspace, where the locked limits are not found, so its lock check reads not applicable; ``signoff run --only lock`` of each configuration in the working checkout, whose limits equal the clone's, passed in all eight, and the record runs at commit a2e0a9f passed it as well.
Beside the sign-off runs the own checks of both layouts passed (``own checks: PASS``): the cycle identity with release 3.1 in 28 runs and the gate-edge check with its failing case, the checks of each final database with the drop in BIST and shift in both grades, the drop estimate, the equivalence runs, the check of the macro clock gates and the hand-off views of both layouts in both grades.
Once the sign-off runs were done, the own drop check read no lower than sign-off on both layouts in both grades, every cell stood within 2.7 um of a stack, and the drop check's failing case failed::

   VDD: own 2.35% at u_payload_store.u_lane6.u_macro, sign-off 2.21%, own minus sign-off +0.15 points
   VSS: own 2.67% at u_pending_queue.u_lane4.u_macro, sign-off 2.46%, own minus sign-off +0.21 points
   VDD: own 2.12% at u_payload_store.u_lane6.u_macro, sign-off 1.99%, own minus sign-off +0.13 points
   VSS: own 2.40% at u_pending_queue.u_lane4.u_macro, sign-off 2.21%, own minus sign-off +0.19 points
   VDD: own 2.57% at u_pending_queue.u_lane8.u_macro, sign-off 2.42%, own minus sign-off +0.15 points
   VSS: own 2.55% at u_payload_store.u_lane0.u_macro, sign-off 2.51%, own minus sign-off +0.04 points
   VDD: own 2.32% at u_pending_queue.u_lane8.u_macro, sign-off 2.18%, own minus sign-off +0.14 points
   VSS: own 2.30% at u_payload_store.u_lane0.u_macro, sign-off 2.27%, own minus sign-off +0.04 points
   rail stacks: PASS, every cell on the follow-pin rails lies within 2.70 um of a via stack to M5 along its rail
   rail stacks: PASS, every cell on the follow-pin rails lies within 2.70 um of a via stack to M5 along its rail
   ir_calibration rejects its bad input: ir calibration: FAIL, the own drop check reads lower than sign-off for the same power

Later commits change documents, generated tables and the report order of the own clock-tree check, and make signoff calls none of the generated tables.

Grid
====

The rail stacks, the grid change and the drop of both analyses before and after are in their own record (`rail stacks <rail_stacks.rst>`_).
In short, one rail of each row beside a macro row had stacks 27 um apart in release 4.1, under the own check's worst 2:1 VSS point, and the macro gates at the ends of the channel rails drew the other worst points.
The core grid now gives way to a macro over 0.54 um above and below it, and its M5 straps stand 2.7 um apart.

.. list-table:: Drop at 1 GHz and 900 MHz in ``func``, own check against sign-off with sign-off's power, VDD/VSS
   :header-rows: 1

   * - Layout, grade
     - Release 4.1, own
     - Release 4.1, sign-off
     - Release 5.0, own
     - Release 5.0, sign-off
   * - 2:1, 1 GHz
     - 2.73/3.05%
     - 2.36/2.62%
     - 2.35/2.67%
     - 2.21/2.46%
   * - 2:1, 900 MHz
     - not run
     - 2.13/2.36%
     - 2.12/2.40%
     - 1.99/2.21%
   * - square, 1 GHz
     - 2.59/2.80%
     - 2.43/2.54%
     - 2.57/2.55%
     - 2.42/2.51%
   * - square, 900 MHz
     - not run
     - 2.19/2.28%
     - 2.32/2.30%
     - 2.18/2.27%

.. list-table:: Own drop in BIST and shift, worst window, VDD/VSS
   :header-rows: 1

   * - Layout, mode
     - 1 GHz, release 4.1
     - 1 GHz, release 5.0
     - 900 MHz, release 4.1
     - 900 MHz, release 5.0
   * - 2:1, BIST
     - 1.84/1.78%
     - 1.60/1.77%
     - 1.66/1.61%
     - 1.44/1.59%
   * - 2:1, shift
     - 1.04/1.16%
     - 1.03/1.14%
     - 0.96/1.06%
     - 0.95/1.05%
   * - square, BIST
     - 1.77/1.76%
     - 1.76/1.63%
     - 1.60/1.58%
     - 1.59/1.46%
   * - square, shift
     - 1.18/1.08%
     - 1.17/1.07%
     - 1.08/0.99%
     - 1.08/0.98%

The drop estimate at placement (``make ir``) reads 2.43/2.73% on the 2:1 layout and 2.69/2.57% on the square, against 2.62/2.99% and 2.71/2.59% in release 4.1.
The BIST windows barely move because their worst points lie on the macros, which draw their supply through the unchanged macro grid.

Clock tree
==========

The clock-tree stage (flow/clock_tree.tcl) changed in four ways, all taken together:

- On the square each capture gate (pending queue, payload store, event log) is placed at the centroid of the registers it clocks before the tree is built (``CTS_CAPTURE_AT_REGISTERS``).
- Every macro gate keeps a buffer of its own beside it, and the tap choice adds a 45 ps limit at the gate's clock input (``CTS_MACRO_GATE_MAX_SLEW``) to the 60 ps at the macro pin, with BUFx12 and BUFx16f among the taps.
- A tap must leave the macro's inputs on its clock 15 ps of hold before repair (``CTS_MACRO_HOLD_SLACK``), timed at the fast corner from each launch register's own arrival.
- A delay-line gate that the builder hangs on another branch than its lane's stage-0 gate joins that gate's net only if the stage-0 registers move by 1 ps or less and its own registers stay within the tree's spread (``CTS_LANE_TOLERANCE``).

With the pending capture gate at its registers, the builder's tree on the square came out at 295.9 to 309.1 ps before the macro gates were joined, against 325.6 to 335.8 ps in release 4.0 and 300.1 to 310.0 ps in release 3.1, and it put the root buffer 66 um from the clock port (release 3.1: 74 um, release 4.0: 93 um) with no step of its own.
No delay-line gate met the lane condition on either layout: joining one moved stage 0 by 1.3 to 5.9 ps, since the lanes' gates stand on leaf nets among registers.
Of the 37 taps on each layout, the 2:1 layout put none and the square 8 on the root net, and every gate has a buffer.
The taps' hold at FF ran from 16.7 to 169.8 ps, at advances of only 3.1 to 20.0 ps over the earliest launch register.

.. list-table:: Square: ``clk_core`` at SS, in ps
   :header-rows: 1

   * - Figure
     - Target
     - Release 3.1
     - Release 4.1
     - Release 5.0
   * - insertion delay, mean, at the stage; sign-off
     - within 5 ps of 304.9 at the stage
     - 304.9; not read
     - 330.3; 330.0
     - 306.9; 306.1
   * - register skew at the stage; routed (flow); sign-off
     - 20 at the stage, 28.3 routed
     - 11.9; 15.7; not read
     - 14.2; 28.3; 27.6
     - 18.2; 22.5; 21.8
   * - port-register spread at the stage; sign-off
     - 10 at the stage, 15.8 at sign-off
     - 7.3; not read
     - 8.2; 15.8
     - 10.8; 10.7
   * - worst gate clock-input slew, estimate; routed
     - 50 routed
     - none; none
     - 56.0; 57.9
     - 34.3; 32.9
   * - worst macro clock-pin slew, estimate; routed
     - 60
     - 57.6; not read
     - 31.5; 29.1
     - 31.0; 28.6
   * - hold cells
     - 2,436
     - 2,436
     - 2,857
     - 2,592

.. list-table:: 2:1 layout: ``clk_core`` at SS, in ps
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.1
     - Release 5.0
   * - insertion delay, mean, at the stage; sign-off
     - 315.5; not read
     - 317.4; 312.4
     - 318.6; 313.8
   * - register skew at the stage; routed (flow); sign-off
     - 10.9; 16.6; not read
     - 19.8; 18.2; 17.3
     - 25.2; 21.1; 23.1
   * - port-register spread at the stage; sign-off
     - 6.6; not read
     - 12.0; 7.8
     - 10.0; 11.7
   * - worst gate clock-input slew, estimate; routed
     - none; none
     - 33.5; 31.9
     - 33.5; 32.0
   * - hold cells
     - 2,589
     - 2,509
     - 2,499

Stage figures are the flow's own in the placement estimate (reports/6_clock_tree_repaired.rpt), routed ones the flow's after hold repair (reports/7_3_clock_tree.rpt), and sign-off's those of the record runs of ``dunker_rm_square_1g`` and ``dunker_rm_1g`` (clock latency, clock skew and port skew).
Routed slews come from the own clock-tree check, which extracts the final database with the kit's rules, and read 57.9 ps on release 4.1's square where the hand-off parasitics gave 60.9 ps.

.. list-table:: Hold cells by kind (``make hold-census``)
   :header-rows: 1

   * - Kind
     - 2:1, 3.1
     - 2:1, 4.1
     - 2:1, 5.0
     - Square, 3.1
     - Square, 4.1
     - Square, 5.0
   * - input ports
     - 1,451
     - 1,440
     - 1,398
     - 1,261
     - 1,568
     - 1,384
   * - flop to flop
     - 429
     - 491
     - 518
     - 437
     - 584
     - 589
   * - macro input pins
     - 0
     - 0
     - 0
     - 0
     - 9
     - 0
   * - scan shift paths
     - 709
     - 578
     - 583
     - 738
     - 696
     - 619
   * - total
     - 2,589
     - 2,509
     - 2,499
     - 2,436
     - 2,857
     - 2,592

On the square the deeper tree and its input-port cells are taken back, and the macro inputs need no cell.
The targets missed there are the hold cells (2,592 against 2,436) and the port-register spread at the stage (10.8 against 10 ps).
The cells over release 3.1's lie between flops of the delay line, whose lanes the builder splits over several leaf nets, and the lane condition joined none.

On the 2:1 layout the hold cells fell by 10, but the register skew, the port-register spread and the insertion delay are worse than in release 4.1.
The gate-input limit and the hold condition move taps to larger buffers on shallower nets, which load the tree's inner nets.
Release 4.1's 2:1 layout had already given every gate a buffer, so it gains nothing from that and pays for the larger taps.

Attempts
========

Each attempt ran the clock-tree stage on the placed database of the release flow; those marked were routed as well.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layout
     - Stage: mean, skew, port spread at SS
     - Hold cells at the stage
     - Taken
   * - release 4.1
     - 2:1; square
     - 317.4, 19.8, 12.0; 330.3, 14.2, 8.2
     - 2,072; 2,360
     -
   * - a tap for every gate to keep 25 ps of advance at FF over the earliest launch register
     - 2:1
     - stopped: 25 of the first 37 taps went to the root net
     - not reached
     - no, hold at the pin taken instead
   * - release 5.0 changes with the capture gates moved, routed
     - 2:1
     - 316.0, 23.5, 12.2
     - 2,828 (final 2,493 with the 5.4 um straps)
     - no, 810 more cells at the stage than without the move
   * - the same, lane bound 4 ps
     - 2:1
     - 315.8, 28.4, 13.2
     - 2,706
     - no
   * - release 5.0, routed
     - 2:1
     - 318.6, 25.2, 10.0
     - 2,016 (final 2,499)
     - yes
   * - tap choice weighted by the delay it adds below its net
     - 2:1
     - 319.8, 17.7, 10.1
     - 2,406
     - no, 390 more cells
   * - release 5.0, routed
     - square
     - 306.9, 18.2, 10.8
     - 2,211 (final 2,592)
     - yes
   * - the same, lane bound 4 ps, 12 gates joined
     - square
     - 305.9, 29.5, 15.1
     - 2,073
     - no, skew and port spread
   * - tap choice weighted by the delay it adds below its net
     - square
     - 306.2, 26.8, 12.9
     - 2,296
     - no

Held
====

Sign-off's figures come from the record runs at commit a2e0a9f; the clean run of ``make signoff`` read the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 2:1, 4.1
     - 2:1, 5.0
     - Square, 4.1
     - Square, 5.0
   * - setup at SS, 1 GHz; 900 MHz
     - 4.1's less 5 ps at 1 GHz
     - +59.6; +170.6 ps
     - +59.0; +170.0 ps
     - +66.1; +177.1 ps
     - +73.7; +184.7 ps
   * - hold at FF, every mode
     - +10 ps
     - +10.3 ps
     - +12.1 ps
     - +11.8 ps
     - +11.5 ps
   * - tightest macro gate enable, 1 GHz, ``func``; ``mbist``
     - met
     - +89.7; +312.9 ps
     - +102.1; +290.2 ps
     - +94.8; +420.2 ps
     - +87.1; +436.4 ps
   * - power, ``dunker_rm_1g``; ``dunker_rm`` (or the square's)
     - no higher than 4.1
     - 195.63; 176.32 mW
     - 195.79; 176.46 mW
     - 195.67; 176.35 mW
     - 195.49; 176.19 mW
   * - power, ``..._1g_half``; ``..._1g_idle``
     - no higher than 4.1
     - 107.28; 16.17 mW
     - 107.40; 16.25 mW
     - 107.35; 16.31 mW
     - 107.28; 16.36 mW
   * - scan chains, longest
     - 16, at most 720 flops
     - 16, 654
     - 16, 654
     - 16, 652
     - 16, 652
   * - SLVT share; utilization at the floorplan
     - at most 25%; 56 +- 2%
     - 1.3%; 57.6%
     - 3.2%; 57.6%
     - 2.7%; 57.5%
     - 2.3%; 57.5%
   * - cells; area
     -
     - 44,507; 7,117.7 um2
     - 44,469; 7,103.2 um2
     - 44,366; 7,090.2 um2
     - 44,041; 7,071.4 um2

Power rose on the 2:1 layout in all four of its configurations, by 0.16 mW at 1 GHz, 0.14 mW at 900 MHz, 0.12 mW at half load and 0.08 mW at idle, and on the square at idle by 0.05 mW.
Of the 0.16 mW, the clock tree takes 0.07 mW, the larger tap buffers that the gate-input slew limit calls for, and the flops and logic 0.08 mW; the SLVT share rose from 1.3% to 3.2%, which was not traced.
The square's shallower tree saves 0.22 mW of clock power at full rate; its idle run reads 0.05 mW more, which was not traced either.
The setup margin on the 2:1 layout is 0.6 ps below release 4.1's and within the 5 ps allowed.
The flow's own routed timing of the 2:1 layout reads +21.3 ps, on the path from ``scan_en`` to the payload capture gate's test enable through a hold cell; sign-off's modes hold ``scan_en`` constant (low in ``func`` and ``mbist``, high in ``shift``), so none of them times that path.

Cycle identity with release 3.1 held at every port edge in all 28 runs, and the gate-edge check failed on its case as it must (``make cycle-identity cycle-identity-gate-selftest``).
The placed and final netlists of both layouts are equal to the RTL, and the final ones with the gates made wires to release 3.1's RTL (``make equiv-layout equiv-final equiv-final-release``).
The 37 macro clock gates stand in the synthesized, placed and final netlists of both layouts (``make check-macro-gates``), the spare check passes with its reach table, and the pins and outline views and the feed points equal the committed ones in every configuration (sign-off's rebuilt check).

Not run or checked
==================

- The own drop check's margin over sign-off on VSS of the square is 0.04 points at 1 GHz and at 900 MHz, at macros, where both solvers read through the macro grid, whose models in the two solvers were not compared.
- The lane condition joined no delay-line gate, so the lanes' flop-to-flop hold cells stay, and building each lane's gates on one branch inside the tree builder was not tried.
- Which tap choice would keep the 2:1 layout's skew and port spread at release 4.1's while meeting the gate-input slew limit and the hold condition was not found.
- The hand-off parasitics were not read for the gate-input slews, which come from the own clock-tree check's extraction of the same databases (57.9 ps against 60.9 ps on release 4.1's square).
