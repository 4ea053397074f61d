===========
Release 4.1
===========

Release 4.1 signs off the two idle configurations on the layouts of release 4.0, so that all eight configurations pass.
It changes no RTL, no constraint and no layout script, and both final DEFs and GDSs equal runs/release_4.0_checksums.txt.
Release 4.0 still builds from its tag.

Sign-off
========

``make signoff`` ran in a fresh clone of commit 5187e75 with an empty build folder and an empty home folder, took 122 minutes, and exited 0.
It checked the documents, rebuilt both layouts, found both equal to runs/release_4.0_checksums.txt, and ran the eight configurations whole with ``--release`` against the committed record of figures, three side by side::

   SIGNOFF PASS dunker_rm_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults

   build/flow/final.def: OK
   build/flow/final.gds: OK
   build/flow_square/final.def: OK
   build/flow_square/final.gds: OK

Beside the sign-off runs the own checks of both layouts passed (``own checks: PASS``): the cycle identity with release 3.1 in 28 runs and the gate-edge check with its failing case, the checks of each final database with the drop in BIST and shift in both grades, the drop estimate, the equivalence runs, the check of the macro clock gates and the hand-off views of both layouts in both grades.
Once the sign-off runs were done, the own drop check read no lower than sign-off on both layouts, and its failing case failed::

   VSS: own 3.05% at clkbuf_leaf_14__10983_, sign-off 2.62%, own minus sign-off +0.43 points
   VSS: own 2.80% at u_payload_store.u_lane1.u_read_gate.u_icg, sign-off 2.54%, own minus sign-off +0.26 points
   ir_calibration rejects its bad input: ir calibration: FAIL, the own drop check reads lower than sign-off for the same power

The idle runs with ``--release`` gave 16.167 and 16.310 mW and 0.87% and 0.57% of drop, as the record runs did.


Idle configurations
===================

Release 4.0's limits of ``dunker_rm_1g_idle`` and ``dunker_rm_square_1g_idle`` gave each register file 0.00 mW of added power.
Sign-off's power check takes only figures above zero, and charges a macro with no entry its Liberty power alone, which is what an unaccessed register file means here, so the check stopped, and the drop check with it.
The fault was in those limits and not in the sign-off command, although release 4.0 listed the six rows in signoff/pending as rows of the tool.
The limits now leave the register files out of ``macro_mw`` and keep 3.34 mW for the log RAM.
Nothing else in them changed.

Both configurations were run whole with ``--record`` on the release 4.0 layouts (commit 34be5b5); the power and drop lines are the 2:1 run's::

   PASS  power        4 of 4 items passed, 895 s
           note: activity is counted from 38.5 to 5038.5 ns of the run's 5058.5
   PASS  ir           2 of 2 items passed, 1024 s
   SIGNOFF PASS dunker_rm_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's idle power and its split, beside the stand-in of release 4.0 (``make idle-power``: the power check of the layout's 1 GHz configuration on the same window, less 3.34 mW for each of the 18 register files), in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1, sign-off
     - 2:1, stand-in
     - square, sign-off
     - square, stand-in
   * - total (goal at most 19)
     - 16.167
     - 16.167
     - 16.310
     - 16.310
   * - clock
     - 3.858
     - 3.858
     - 4.025
     - 4.025
   * - sequential
     - 6.473
     - 6.473
     - 6.445
     - 6.445
   * - combinational
     - 0.047
     - 0.047
     - 0.051
     - 0.051
   * - macro
     - 5.789
     - 65.909 less 60.120
     - 5.789
     - 65.909 less 60.120
   * - leakage (within the above)
     - 2.496
     - 2.496
     - 2.507
     - 2.507

The two readings differ by less than 0.001 mW on either layout.
Both simulate the ``idle`` test on the final netlist and count its activity over the same steady window, and sign-off's per-instance power reports of the two runs on the 2:1 layout are equal in all 296,636 rows (12.827 mW without the added macro power).
The macro figure is the log RAM's 3.34 mW with the 19 macros' Liberty power (2.45 mW, their leakage), where the stand-in's run charged 3.34 mW more for each register file and took it off again.

Sign-off's drop at idle, VDD and VSS, is 0.87% and 0.79% on the 2:1 layout and 0.45% and 0.57% on the square, against 3% a rail.
Its worst nodes are at the tap buffers of the macro clock gates (``clkbuf_macro_tap_u_payload_store_u_lane4_u_macro_wclk`` on the 2:1 layout), which keep running while the gates stop the macros.

The idle rows left signoff/pending, which is now empty, and the stand-in left the project with its failing cases.
The power data sheet reads sign-off's power runs as before, and its table of the sign-off configurations now holds the idle runs' totals.

Pending list and surviving mutant
=================================

signoff/pending is empty as released.
Every check of every configuration passes with ``--release``, and the items that remain open are the project's own (Not run or open).

Sign-off's mutants check catches 29 of its 30 mutants in every configuration, as in release 4.0::

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   survivor 29 (all): rtl/macro_clock_gate.sv:10: u_rsp_ingress.g_stage[0].g_lane[0].u_clock_gate.test_enable stuck at 1 at pin SE of u_pending_queue.u_lane7.u_read_gate.u_icg

The survivor ties the test enable of the gate on ``rclk`` of pending lane 7 high, and the verification document (Macro clock gates) states why no test at the ports can see it and how the gate-edge check of ``make cycle-identity`` catches it.
It stays listed as open.

Own drop check against sign-off
===============================

Given sign-off's ``func`` power for every instance, the own drop check reads 3.05% on VSS of the 2:1 layout at 1 GHz, at the clock leaf buffer ``clkbuf_leaf_14__10983_``, where sign-off's worst is 2.62%.
Both analyses were run side by side on the copy of the routed database that sign-off keeps in its run folder (run record, Own drop check against sign-off).
Their inputs match: the power of all 44,526 instances, the metal and via resistances of the kit's RC script, and the feed points, whose 2 um pads in sign-off against the own 1.6 um move the own figure by 0.02 points at most.
With every input set as sign-off's, the own solver still reads 3.03% and sign-off's solver 2.62%, so the gap lies in the two solvers.

With M1's resistance cut to 1e-4 of its value, both read 7.6 mV at that buffer, so the 3.3 mV between them sits in the M1 and M2 follow-pin rails.
With 1 mW in that buffer alone, the own solver gives the rail pair 27.9 ohm/um, M1 (70.4) and M2 (46.2) in parallel, while sign-off's gives 20.1 ohm/um, below what the two rails give even with ideal vias between them.
Sign-off's current file shows why: its V1 cuts become links from each M1 node to M2 nodes up to 0.14 um away along the rail (187,450 of its 216,836 M1 to M2 links on VSS join nodes at different x), so current runs along the row through the cuts as well as through the metal::

   M1,93.6180,30.2400,M2,93.5460,30.2400,9.304e-06
   M1,93.6180,30.2400,M2,93.7620,30.2400,9.304e-06

The own check's rails are therefore the physical ones for the kit's values, and the check was not changed.
Its rule holds: it reads no lower than sign-off on either rail of either layout, and its failing case still fails.
At the other worst points the rails take 0 to 1.5 mV of the gap and the M9 stripes about 1 mV, where the two solvers join M8 and M9 across each crossing in patterns of their own, and which of those is nearer the metal was not worked out.
Two changes that take metal resistance from the kit's extraction rules instead of its RC script were tried and not made, since each would put the own check below sign-off (2.46% on VSS of the 2:1 layout with every metal from the rules).

.. list-table::
   :header-rows: 1

   * - Figure (VDD; VSS), target
     - 2:1, before
     - 2:1, after
     - square, before
     - square, after
   * - ``func`` at sign-off's power, 1 GHz, ``make check-ir-calibration``
     - 2.73%; 3.05%
     - unchanged
     - 2.59%; 2.80%
     - unchanged
   * - sign-off, ``func``, 1 GHz
     - 2.36%; 2.62%
     - unchanged
     - 2.43%; 2.54%
     - unchanged
   * - BIST, 1 GHz; 900 MHz, ``make check-ir-modes``
     - 1.84%; 1.78%. 1.66%; 1.61%
     - unchanged
     - 1.77%; 1.76%. 1.60%; 1.58%
     - unchanged
   * - shift, 1 GHz; 900 MHz, ``make check-ir-modes``
     - 1.04%; 1.16%. 0.96%; 1.06%
     - unchanged
     - 1.18%; 1.08%. 1.08%; 0.99%
     - unchanged
   * - estimate at placement, ``make ir``
     - 2.62%; 2.99%
     - unchanged
     - 2.71%; 2.59%
     - unchanged

Every figure was measured again before the comparison and reproduced release 4.0's, and ``make signoff`` measured them once more in the clean clone (Sign-off).
The own reading of 3.05% lies over the specification's 3% a rail, where sign-off reads 2.62%, and stays open.

Clock tree of the square
========================

The square's ``clk_core`` tree came out 25 ps deeper than in release 3.1, and with 421 more hold cells, for a reason outside the macro gates (run record, Clock tree of the square).
Global placement left the pending queue's capture gate, which clocks 585 registers across the pending row, 48 um south of its registers, where release 3.1 had it among them, and nothing in the flow places that gate.
It hangs on the root net and has the longest branch of the tree in both releases, so the builder balanced every other register to it, with one more level of buffers above the 5,088 ungated registers (7 against 6).
The macro gates' taps add 7.4 ps to the register mean, against 8.8 ps in release 3.1, and are not the cause.

Nearly all of the added hold cells came at the clock-tree stage (2,367 against 1,847).
The input ports took 307 more, since their checks carry the 5% derate on the whole insertion delay, 18 ps deeper at FF, and chains needing two delay cells went from 90 to 391.
Flop to flop took 147 more, mostly in the response delay line's lanes 4 and 8, whose stage-2 gate hangs on another branch than the rest of its lane and keeps only 11 to 12 ps of pessimism removal.
Nine write-data pins of pending lane 5 need a cell, because the 70 ps advance of the macro clock is set at SS alone and its gate, without a buffer, keeps only 6.9 ps at FF.

The 11 gates without a buffer of their own lost nothing in the tap choice: it counts any slew under 60 ps in the placement estimate as none, and their deep taps landed within 1.3 ps of the target, where a buffer costs about 40 ps.
Routed, the worst of them reads 60.9 ps at SS, 10% above the estimate.

The fixes named for the next layout change, with their gains from trials of the clock-tree stage on the release 4.0 placed database (not routed and not signed off):

.. list-table::
   :header-rows: 1

   * - Fix
     - Expected gain
     - To check
   * - move each capture gate to its registers' centroid before the tree, as the delay-line lanes' gates already are
     - the tree 15.8 ps shallower at SS, about 300 of the 421 hold cells, +15.6 ps of setup at the stage
     - the register skew rose from 14.4 to 22.1 ps in the trial, so a routed run and sign-off
   * - a slew limit of 45 ps at the gate's clock input, apart from the macro pin's 60 ps, with BUFx12 and BUFx16f as taps
     - the worst gate input 45.0 ps in the estimate, about 50 ps routed, with skew and hold cells no worse
     - routed slew, and the gate's delay and enable setup at that slew
   * - keep each delay-line lane's gates on one branch of the builder
     - up to about 240 flop-to-flop cells at the stage
     - not reached in the trials, since joining the gates after the tree delays their registers
   * - check each macro pin's advance at FF in the tap choice
     - the nine macro-input cells
     - the setup of the gates' enables

The first two together gave 2,006 cells at the stage but 25.5 ps of skew, so the tap choice should also weigh what a tap does to the registers below its net.
No layout changed in this release.

Not run or open
===============

- Sign-off's mutants check catches 29 of 30, with the gate mutant above caught by the own gate-edge check alone.
- The own drop check reads 3.05% on VSS of the 2:1 layout at 1 GHz, over the specification's 3%, where sign-off reads 2.62%. Which solver is nearer the metal at the M8 to M9 crossings was not worked out, and the calibration was not run at 900 MHz, for which no sign-off ``func`` run was compared.
- The square's deeper tree, its 421 added hold cells and the 11 gates without a buffer wait for the next layout change, and the named fixes were tried at the clock-tree stage alone.
- The other open items of release 4.0 stand (README, Release 4.1).
