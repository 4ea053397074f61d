=================================
Own drop check against sign-off
=================================

Given sign-off's ``func`` power for every instance, the own drop check (``make check-ir-calibration``) reads 0.16 to 0.43 points above sign-off's drop on the release 4.0 layouts at 1 GHz.
The largest gap is on VSS of the 2:1 layout, 3.05% against 2.62%, with the own worst point at the clock leaf buffer ``clkbuf_leaf_14__10983_``, (95.36, 30.24) um, where sign-off reads 2.55%.
This record compares the two analyses input by input and then solver against solver.
The inputs match, and the gap comes from the solvers.
Sign-off's solver reads the follow-pin rails below the resistance of their metal, which makes all of the largest gap, and the two solvers differ at the M9 stripes, which makes most of the rest.
No script of the own check was changed.

Inputs
======

Sign-off keeps its own database of the routed layout in its run folder, and OpenROAD, which runs sign-off's drop analysis, reads it.
The two solvers were therefore run side by side on the same layout, by hand, with each input set either way.
Figures are the worst VSS drop of the 2:1 layout at 1 GHz in the layout tool's solver, which the own check uses.

.. list-table::
   :header-rows: 1

   * - Input
     - Own check
     - Sign-off
     - Own check with sign-off's input
   * - power of each instance
     - sign-off's instance power plus ``macro_mw`` of each macro
     - the same for all 44,526 instances to within 1e-20 W, 195.63 mW in all
     - no change
   * - feed points
     - 1.6 um pads at the configuration's points
     - 2 um pads on M9, made the net's only pins, the top and bottom rows 0.23 um further in
     - 3.05% to 3.03%
   * - metal resistance
     - the kit's RC script times each layer's width (M1 1.268, M2 0.832, M7 0.401 ohm a square), M8 and M9 at 0.40
     - the same values, M8 and M9 at 0.401
     - no change beyond the feed points
   * - via resistance
     - the kit's RC script, 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8
     - the same
     - no change

With sign-off's feed pads, resistances and powers all set, the layout tool's solver still reads 3.03% (21.22 mV at the buffer), and OpenROAD reads 2.62% (18.35 mV), which is sign-off's figure to the microvolt.
The whole gap therefore lies in the two solvers.

Rails
=====

Each layer's resistance was cut to 1e-4 of its value in turn, with all other inputs the same in both solvers.
With M1 cut, the drop at the buffer is 7.60 mV in the layout tool's solver and 7.59 mV in OpenROAD, so the 3.3 mV between them sits in the M1 and M2 follow-pin rails.

To measure the rails, 1 mW was put into the buffer alone, and the drop was read at the idle cells along its row between the via stacks at 82.4 and 109.4 um.
The layout tool's solver gives the rail pair 27.9 ohm/um, which is exactly M1 (70.4 ohm/um) in parallel with M2 (46.2 ohm/um) at the kit's values.
OpenROAD gives 20.1 ohm/um, less than the two rails give in parallel even with ideal vias between them.
Its current output shows why. The V1 cuts become links from each M1 node to M2 nodes that stand up to 0.14 um away along the rail, so current travels along the row through the vias as well as the metal::

   M1,93.6180,30.2400,M2,93.5460,30.2400,9.304e-06
   M1,93.6180,30.2400,M2,93.7620,30.2400,9.304e-06

A long ladder of the two rails, computed alone with links in that pattern (three cuts a link every 0.216 um), gives 18.3 ohm/um, and the same ladder with vertical links gives 27.9 ohm/um.
With V1 cut to 1e-4 of its value, the transfer resistance of an ordinary cell (``_53431_``, 1 mW) falls from 22.8 to 3.6 ohm in OpenROAD and from 28.4 to 27.7 ohm in the layout tool's solver.
The cuts of a via array beside two continuous rails can remove no more than their own small vertical resistance, so the own check's rails are the physical ones for the kit's values.

At the other three worst points the rails take 0 to 1.5 mV of the gap, the M9 stripes 0.9 to 1.1 mV, and up to 0.8 mV stays in the other layers.
Both solvers also join M8 and M9 nodes at points apart across each 2 um crossing, in patterns of their own, and which is nearer the metal was not worked out.

.. list-table::
   :header-rows: 1

   * - Layout, rail, point
     - Layout tool, mV
     - OpenROAD, mV
     - M1 cut, layout tool; OpenROAD
     - M1 and M9 cut, layout tool; OpenROAD
   * - 2:1, VSS, ``clkbuf_leaf_14__10983_``
     - 21.22
     - 17.88
     - 7.60; 7.59
     - 2.53; 2.48
   * - 2:1, VDD, ``u_payload_store.u_lane5.u_read_gate.u_icg``
     - 19.05
     - 16.54
     - 12.63; 11.58
     - 3.52; 3.34
   * - square, VSS, ``u_payload_store.u_lane1.u_read_gate.u_icg``
     - 19.47
     - 17.48
     - 13.42; 12.14
     - 4.33; 4.19
   * - square, VDD, ``u_pending_queue.u_lane8.u_macro``
     - 17.93
     - 16.18
     - 16.79; 14.93
     - 8.15; 7.31

Changes not made
================

The own check's rails are the physical ones for the kit's values and its rule holds as it stands, so the check, the drop in BIST and shift and the estimate at placement keep their model.
Two changes that take other values from the kit were tried in the own check and would each put it below sign-off.
The kit's extraction rules give each metal's own resistance (M1 0.563, M2 0.535, M8 0.338, M9 0.356 ohm a square), where the RC script is a fit for estimating signal wires (its M1 capacitance is a placeholder).

.. list-table::
   :header-rows: 1

   * - Own check, ``func`` at sign-off's power
     - 2:1, VDD; VSS
     - square, VDD; VSS
   * - as it stands
     - 2.73%; 3.05%
     - 2.59%; 2.80%
   * - M8 and M9 from the extraction rules
     - 2.60%; 2.94%
     - 2.39%; 2.63%, VDD below sign-off
   * - every metal from the extraction rules
     - 2.19%; 2.46%, both below sign-off
     - 2.37%; 2.34%, both below sign-off
   * - sign-off
     - 2.36%; 2.62%
     - 2.43%; 2.54%

Results
=======

No script changed, so these figures stand before and after, all at the typical corner of the release 4.0 layouts.
BIST and shift are the worst over their windows, against the specification's limit of 3% per rail.
The report lines of the 2:1 layout::

   VSS: own 3.05% at clkbuf_leaf_14__10983_, sign-off 2.62%, own minus sign-off +0.43 points
   ir drop mbist: PASS worst 1.84% of 0.70 V (VDD, fakeregfile_64x64), limit 3% per rail
   ir drop shift: PASS worst 1.16% of 0.70 V (VSS, shift), limit 3% per rail

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 2:1, VDD; VSS
     - square, VDD; VSS
   * - ``func``, own at sign-off's power, 1 GHz
     - ``make check-ir-calibration``
     - 2.73%; 3.05%
     - 2.59%; 2.80%
   * - ``func``, sign-off, 1 GHz
     - ``make signoff``, the 1 GHz report
     - 2.36%; 2.62%
     - 2.43%; 2.54%
   * - BIST, 1 GHz
     - ``make check-ir-modes``
     - 1.84%; 1.78%
     - 1.77%; 1.76%
   * - BIST, 900 MHz
     - ``make IR_GRADE=900mhz check-ir-modes``
     - 1.66%; 1.61%
     - 1.60%; 1.58%
   * - shift, 1 GHz
     - ``make check-ir-modes``
     - 1.04%; 1.16%
     - 1.18%; 1.08%
   * - shift, 900 MHz
     - ``make IR_GRADE=900mhz check-ir-modes``
     - 0.96%; 1.06%
     - 1.08%; 0.99%
   * - estimate at placement
     - ``make ir``
     - 2.62%; 2.99%
     - 2.71%; 2.59%

The failing cases still fail on their bad inputs on both layouts: ``make check-ir-calibration-selftest`` (the own check reads lower than sign-off) and the two drop cases of ``make checks-selftest``, run alone (one feed point a rail, 32.25% on the 2:1 layout and 26.05% on the square, and a limits file without ``macro_mw`` for the event log's RAM).

Not checked
===========

- Which solver is nearer the metal at the M8 to M9 crossings, cut by cut.
- The drop check against sign-off at 900 MHz, for which no sign-off ``func`` run was taken.
- The square's lattice A of the run record Drop estimate at placement, where the own check read 1.4 points below sign-off on VSS, was not run again.
- The current output lists magnitudes only, so currents were compared along the rails but not balanced at each node.
