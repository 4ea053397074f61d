===========================
Drop estimate at placement
===========================

The flow's drop estimate at placement (``make ir``) had read 0.5 to 3 points below sign-off at the square's corner macros and ranked the feed lattices of the square in the wrong order (floorplan of the square).
This record finds the causes, compares the estimate's model with sign-off's, and gives the estimate against sign-off's routed figure on the 2:1 layout and on the square's lattices A to D.
All figures are at 1 GHz in ``func`` and rest on the abstract SRAM models, so they are estimates.

Model against sign-off's
========================

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate before
     - Sign-off
     - Estimate now
   * - macro power
     - 3.34 mW each, the added power alone
     - Liberty power under the workload (5.3 to 5.5 mW a register file, mostly its clock pins) plus 3.34 mW
     - Liberty power at a flat activity of 0.5 plus 3.34 mW, read from the configuration
   * - cell power
     - flat activity 0.5, no clock tree
     - the workload's activity on the routed netlist
     - flat activity 0.5; each clock gate's switching power shared out to the flops it drives
   * - feed points
     - the flow's list of points, 1.6 um pads
     - the configuration's points, 2 um pads on M9
     - the configuration's points, 1.6 um pads
   * - layer and via resistances
     - the kit's per-square values
     - the kit's per-square values, M8 and M9 at M7's 0.40 ohm
     - the same
   * - macro supply pins
     - M4 pins joined to the M5 straps over each macro, in the database
     - the same database connections
     - the same

The macros drew 63.5 mW in the estimate and 165.8 mW in sign-off, so the drop beside each macro read low, and most at the square's corners, where one rail's nearest feed is farthest.
The layout tool's extraction holds via resistances in the wrong unit (tool notes), but the drop analysis does not: with the timing libraries read, its layers carry the kit's values (M1 1.268 ohm, V1 17.2 ohm a square), and setting the kit's table directly moved the square's drop by 0.003 points.
Turning the feed points into the net's only pins, with 2 um pads, as sign-off does, moved the square's figures by less than 0.08 points.

With the macros corrected, the 2:1 layout read 5.50% on VSS at one point, (119.7, 30.2) um, the end of a row at a payload macro.
There ``u_payload_store.u_capture_gate.u_icg`` drives 576 capture flops alone before the clock tree, and its 0.14 mW of switching power sat in the one cell.
The clock tree's last buffers will sit among the flops, so the estimate now shares each clock gate's switching power out to its loads (1.13 mW over 58 gates).

Results
=======

Estimates on the placed databases of the release 3.0 layouts; sign-off's ``--only power,ir`` runs on their routed layouts at 1 GHz with each lattice's feed points; and the own drop check given sign-off's power for every instance of the routed square (``make check-ir-calibration``, and by hand for A and B).

.. list-table::
   :header-rows: 1

   * - Layout, lattice
     - Estimate before, VDD; VSS
     - Macros corrected
     - Estimate now
     - Sign-off, routed
     - Now minus sign-off
     - Own check, sign-off's power
   * - 2:1
     - 2.01%; 4.78%
     - 2.46%; 5.50%
     - 2.44%; 2.74%
     - 2.43%; 2.78%
     - +0.01; -0.04
     - 2.62%; 2.80%
   * - square, A
     - 1.99%; 2.31%
     - 2.70%; 3.82%
     - 2.70%; 3.83%
     - 2.58%; 5.23%
     - +0.12; -1.40
     - 2.99%; 3.84%
   * - square, B
     - 1.98%; 1.97%
     - 2.92%; 2.58%
     - 2.92%; 2.58%
     - 3.81%; 2.56%
     - -0.89; +0.02
     - 2.92%; 2.65%
   * - square, C
     - 1.99%; 2.03%
     - 2.70%; 2.88%
     - 2.70%; 2.89%
     - 2.58%; 2.87%
     - +0.12; +0.02
     - not run
   * - square, D (taken)
     - 1.99%; 1.97%
     - 2.70%; 2.58%
     - 2.70%; 2.58%
     - 2.58%; 2.56%
     - +0.12; +0.02
     - 2.99%; 2.65%

The estimate now comes within 0.3 points of sign-off on both rails of the 2:1 layout and of lattices C and D, and ranks C and D as sign-off does.
It does not on VSS of A (-1.40) nor on VDD of B (-0.89).
In both, sign-off's worst point is beside a payload macro at a south corner of the die, far from that rail's feeds (A's VSS rows stand 25 um above the payload macros' centre line; B's VDD row 7.7 um above it, 30 um west of the east corner).
The own drop check, with sign-off's exact power for every instance on the same routed database, reads 3.84% and 2.92% there, as the estimate does, so the difference lies in the grid analysis itself and not in the power model.
Its cause was not found: the databases, resistances and feed points are the same, and sign-off's analysis runs in another program that cannot read the layout tool's database, so the two could not be run side by side.
Release 4.1 later ran both solvers side by side on the copy of the database that sign-off keeps in its run folder (run record, Own drop check against sign-off). With the same inputs they differ in the follow-pin rails and at the M8 to M9 crossings, and the gaps of lattices A and B were not run again.
The specification therefore keeps sign-off's drop on a routed trial as the gate of a floorplan; the estimate cannot clear a lattice on its own.

Not run
=======

- The own check with sign-off's power was not run on lattice C.
- The estimate was not tried with the workload's activity; the flat activity of 0.5 gives the cells 38.7 mW against sign-off's 34.1 mW.
