===========
Release 4.0
===========

Release 4.0 puts a clock gate in front of each of the 37 macro clock pins, enabled by its port's enable after the BIST mux, and lays both outlines out again in the dies, pins and feed lattices of release 3.0 (specification, Macro clock gates).
Nothing else in the function changes.
Four configurations join the four of release 3.1: ``dunker_rm_1g_half``, ``dunker_rm_1g_idle``, ``dunker_rm_square_1g_half`` and ``dunker_rm_square_1g_idle`` run the power check at half load and with no traffic on the existing layouts.

Sign-off
========

``make signoff`` ran in a fresh clone of commit 6182b97 with an empty build folder and an empty home folder, and took 137 minutes; it exited non-zero (make 2), on the two idle configurations alone.
It checked the documents, rebuilt both layouts, found both equal to runs/release_4.0_checksums.txt, and ran the eight configurations whole with ``--release`` against the committed record of figures, three side by side::

   SIGNOFF PASS dunker_rm_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL dunker_rm_1g_idle (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL dunker_rm_square_1g_idle (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, antenna, levels, faults

   build/flow/final.def: OK
   build/flow/final.gds: OK
   build/flow_square/final.def: OK
   build/flow_square/final.gds: OK

The two idle configurations fail the release bar on their open power, drop and power-goal rows alone, and every other check of theirs passes. Those rows were wrongly put down to the sign-off tool. The fault was in the idle configurations' limits, which charged each register file 0.00 mW where the power check takes only figures above zero (Power).
Beside the sign-off runs, the own checks of both layouts passed: the cycle identity with release 3.1 in 28 runs and the gate-edge check with its failing case, the checks of each final database with the drop in BIST and shift in both grades, the drop estimate, the equivalence runs (including release 3.1 with the gates made wires, and release 1.2), the check of the macro clock gates, the idle power stand-in of this release and its failing cases, and the hand-off views of both layouts in both grades.
Once the sign-off runs were done, the own drop check read no lower than sign-off on both layouts, and its failing case failed.
The whole record runs of the eight configurations, on the same layouts, came before (record of figures).

Enable budget
=============

The slack at each macro enable pin was read from release 3.1's layouts, rebuilt from tag v3.1, with the hand-off SPEF at SS (``make gate-budget``), before the RTL was written.
A gate's enable is timed against the gate's clock input, which comes the gate's delay ahead of the macro pin, so its slack is the pin's slack plus the macro's 50 ps of setup less the gate's delay and setup.
Of the kit's gates that keep 60 ps of output slew into about 30 fF at SS, the SLVT ``ICGx8DC`` costs least, 31.8 ps of delay and 76.7 ps of setup, so a gate's enable has 58.5 ps less than its macro pin.
The tightest enable in release 3.1 was the pending queue's read enable on the 2:1 layout at 1 GHz, +97.1 ps, which left its gate an estimated +38.6 ps.
That margin needed neither an earlier enable nor less clock advance.
The final layouts give the gates' enables at least +89.7 ps (2:1) and +94.8 ps (square) in ``func`` at 1 GHz, and over 300 ps in ``mbist``; every port is in the run record of the enable budget (runs/gate_budget.rst, generated).

Clock tree
==========

The clock-tree stage used to take each macro's clock pins off the tree and hang the macro on a buffer of its own named after the macro.
With two gated nets on each register file that naming collides, and a gate left on the tree would be balanced as a register, about 80 ps late at its pin.
The stage now takes the gates' clock inputs off the tree, stands each gate beside its pin outside the halo, and after the tree joins each through a tap buffer beside an inner net's driver and, where that helps, a buffer beside the gate.
Each gate takes the inner net, tap and buffer (or none) whose arrival at its macro pin at SS lies nearest 70 ps ahead of the mean register arrival, with the slew at the gate's clock input and at the pin within 60 ps.
The stage stops if a macro clock pin is not driven by the fixed gate, and names buffers and nets by macro pin.

Its macro clock report (reports/6_macro_clocks.rpt) gives each pin within 3.3 ps of its target on the 2:1 layout and 2.4 ps on the square, each gate's delay 28.6 to 32.0 ps, and at most 31.0 ps of slew at the pins.
On the square, 11 gates take no buffer of their own, and their clock inputs read up to 56 ps of slew at SS in the placement estimate and 60.9 ps with the hand-off SPEF; sign-off's clock-pin slew limit, 60 ps at TT, is met with 28.3 ps at the worst clock pin of either layout.
A first trial with two candidate nets for each level and no choice of going without a buffer left four register files on the 2:1 layout about 20 ps late, and two gates took a net of another macro's tap; the candidates are now three a level, other macros' taps are excluded, and the buffer may be left out.

.. list-table:: Clock arrival at SS after the tree, placement estimate (ps)
   :header-rows: 1

   * - Layout
     - Registers, mean
     - Register skew
     - Macro pins
     - Release 3.1, mean; macro pins
   * - 2:1
     - 317.4
     - 19.8
     - 240.6 to 252.4
     - 315.5; 239.5 to 250.7
   * - square
     - 330.3
     - 14.2
     - 257.4 to 264.7
     - 304.9; 226.9 to 241.3

Timing
======

The worst paths of both layouts at placement, after the tree and routed, in both grades and every mode, with the paths into the gates' enables, are in the run record of worst paths by stage (runs/worst_paths.rst, generated), beside release 3.1's.
Sign-off's figures:

.. list-table:: Sign-off setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Configuration
     - Setup, func and mbist
     - Setup, shift
     - Hold at FF
     - Release 3.1, setup; hold
   * - ``dunker_rm_1g``
     - +59.6
     - +5,718.6
     - +10.3
     - +55.0; +12.5
   * - ``dunker_rm``
     - +170.6
     - +5,718.6
     - +10.3
     - +166.0; +12.5
   * - ``dunker_rm_square_1g``
     - +66.1
     - +5,658.3
     - +11.8
     - +54.6; +12.4
   * - ``dunker_rm_square``
     - +177.1
     - +5,658.3
     - +11.8
     - +165.6; +12.4

Hold cells
==========

The hold-cell census (``make hold-census``) of the final databases against release 3.1's, rebuilt from its tag:

.. list-table::
   :header-rows: 1

   * - Class
     - 2:1, 3.1
     - 2:1, 4.0
     - square, 3.1
     - square, 4.0
   * - flop to flop, one clock
     - 429
     - 491
     - 437
     - 584
   * - input ports
     - 1,451
     - 1,440
     - 1,261
     - 1,568
   * - macro input pins
     - 0
     - 0
     - 0
     - 9
   * - scan shift paths
     - 709
     - 578
     - 738
     - 696
   * - total, cells; area
     - 2,589; 200.3 um2
     - 2,509; 195.6 um2
     - 2,436; 193.6 um2
     - 2,857; 217.9 um2

The 2:1 layout needs 80 fewer, the square 421 more.
The square's tree came out 25 ps deeper than release 3.1's (mean 330.3 against 304.9 ps at SS), with its register skew and the port registers' spread changed, and the repair answered with more cells on input ports and between flops.
Nine macro inputs of the square need a hold cell of their own, where the macro clock stands nearer the registers than elsewhere.
The gates cost no hold cells of their own, since their clock comes ahead of every enable's launch.

Power
=====

Sign-off's power of each configuration against its goal (mW, TT, estimates on the abstract SRAM models):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 3.1
     - Release 4.0
   * - ``dunker_rm_1g``, whole ``workload`` run
     - at most 200.4
     - 200.4
     - 195.6
   * - ``dunker_rm``
     - at most 180.5
     - 180.5
     - 176.3
   * - ``dunker_rm_square_1g``
     - at most 199.9
     - 199.9
     - 195.7
   * - ``dunker_rm_square``
     - at most 180.1
     - 180.1
     - 176.3
   * - ``dunker_rm_1g_half``, ``load_half`` steady window
     - at most 112
     - 158.8 under the same model
     - 107.3 mW
   * - ``dunker_rm_square_1g_half``
     - at most 112
     - 158.5
     - 107.3 mW
   * - ``dunker_rm_1g_idle``, ``idle`` steady window
     - at most 19
     - 116.1
     - 16.2 mW, own stand-in (``make idle-power``)
   * - ``dunker_rm_square_1g_idle``
     - at most 19
     - 116.0
     - 16.3 mW, own stand-in

The power check of the two idle configurations, and their drop check, stop on the limits of this release, which give each register file 0.00 mW of added power ("power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero").
The check did what sign-off's documentation states: it takes only figures above zero, and a macro with no entry is charged its Liberty power alone, which is what an unaccessed register file means here.
The fault was in the limits, yet the rows went into signoff/pending as rows of the sign-off tool.
``make idle-power`` stood in: sign-off's power check of the layout's 1 GHz configuration on the ``idle`` test's steady window, less 3.34 mW for each of the 18 register files.
Release 4.1 signs both idle configurations off on these layouts with the register files left out of their limits, and retires the stand-in (runs/release_4.1.rst).

The power data sheet (runs/power_sheet.rst, ``make power-sheet``) gives both layouts in both grades at four workloads beside release 3.1's, with every macro's full added power; at 1 GHz on the 2:1 layout:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total, 3.1; 4.0
     - Macro clock pins, 3.1; 4.0
     - Cells, 3.1; 4.0
   * - full rate
     - 201.0; 198.6
     - 99.5; 96.8
     - 34.7; 35.0
   * - half
     - 188.9; 137.3
     - 99.5; 47.9
     - 22.9; 22.9
   * - quarter
     - 182.6; 107.9
     - 99.5; 25.0
     - 16.9; 16.8
   * - idle
     - 176.2; 76.3
     - 99.5; 0.0
     - 10.7; 10.4

The sheet computes each macro clock pin's power from its port's enable rate and checks that no macro draws more internal power than its enable rates give; every run passes that check, and on release 3.1's idle run it fails for all 19 macros (``make power-sheet-selftest``).
The gates save 2.7 mW at full rate (the event log's pin, whose enable stays low), and about 51.6 and 99.5 mW of clock-pin power at half load and idle.


Drop
====

The drop in ``func`` is sign-off's; the drop in BIST and shift is the own check's (``make check-ir-modes``, with ``IR_GRADE=900mhz`` for the slower grade), worst window, each rail, in %:

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - func, VDD; VSS
     - BIST, VDD; VSS
     - shift, VDD; VSS
     - Release 3.1, BIST; shift, worst rail
   * - 2:1, 1 GHz
     - 2.36; 2.62
     - 1.84; 1.78
     - 1.04; 1.16
     - 2.59; 1.15
   * - 2:1, 900 MHz
     - 2.13; 2.36
     - 1.66; 1.61
     - 0.96; 1.06
     - 2.34; 1.06
   * - square, 1 GHz
     - 2.43; 2.54
     - 1.77; 1.76
     - 1.18; 1.08
     - 2.87; 1.18
   * - square, 900 MHz
     - 2.19; 2.28
     - 1.60; 1.58
     - 1.08; 0.99
     - 2.59; 1.08

BIST fell by 0.7 to 1.1 points: the march clocks one group of nine macros at a time, and the gates now stop the other groups' clock pins.
Shift is unchanged, since every gate passes every edge with ``scan_en`` high.
The worst BIST points now lie at the read gates beside the register files, 2.5 um from the macro.

Given sign-off's ``func`` power for every instance, the own check reads no lower than sign-off on either rail (``make check-ir-calibration``): 2.73% and 3.05% against sign-off's 2.36% and 2.62% on the 2:1 layout, and 2.59% and 2.80% against 2.43% and 2.54% on the square, at 1 GHz.
Its reading of 3.05% on VSS of the 2:1 layout, at a clock leaf buffer beside a payload macro, is over 3%.
That figure is the own analysis's and lies 0.43 points above sign-off's for the same power, where release 3.1's lay 0.02 above; sign-off's drop stays 2.62% and the own BIST and shift figures stay under 1.9%, so nothing in the design was changed for it, and the cause of the gap in the grid analysis was not found.

The drop estimate at placement (``make ir``) reads 2.62% and 2.99% on the 2:1 layout and 2.71% and 2.59% on the square, 0.26 to 0.37 points above sign-off's routed figures.
It shared each clock gate's switching power out to the flops it drives, which stopped on a macro that two gates now drive; the macro clock gates, which already stand at their pins, now keep their own power.


Layouts
=======

Both layouts keep their dies, pins and feed lattices (the ``[[rebuilt]]`` checks of every configuration), the spare plan, 16 scan chains of at most 654 flops, and the hold margin of 10 ps at FF.
Their checksums, from a clone of its own with an empty build folder at commit 96b13da, are in runs/release_4.0_checksums.txt, and ``make release-layout`` holds both layouts to them.
The pictures are doc/layout.png and doc/layout_square.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1
     - square
   * - cells after synthesis; placed
     - 35,090; 44,507
     - 35,090; 44,366
   * - cell area
     - 7,117.7 um2
     - 7,090.2 um2
   * - utilization at the floorplan
     - 57.6%
     - 57.5%
   * - SLVT share
     - 1.3%
     - 2.7%

Not run or open
===============

- The power check of ``dunker_rm_1g_idle`` and ``dunker_rm_square_1g_idle`` stops on their limits, which give each register file 0.00 mW of added power where the check takes only figures above zero. Their power and its goal stayed open in signoff/pending, wrongly as rows of the sign-off tool, since the fault was in the limits (closed in release 4.1). ``make idle-power`` stands in, with sign-off's power check of the layout's 1 GHz configuration on the idle test's steady window less the register files' added power (16.2 mW on the 2:1 layout and 16.3 mW on the square, goal at most 19 mW).
- Sign-off's mutants check catches 29 of its 30 mutants (30 in release 3.1). The survivor, a macro gate's test enable stuck at 1, passes every edge and changes nothing at the ports. The own gate-edge check of ``make cycle-identity`` catches it (``make cycle-identity-gate-selftest``), but sign-off reads the locked testbench alone.
- That a macro ignores a clock edge while its port's enable is low is stated only by the simulation models, and the power that the gates save rests on it.
- The own drop check, given sign-off's ``func`` power, reads 3.05% on VSS of the 2:1 layout at a clock leaf buffer where sign-off reads 2.62%. It is meant to read no lower than sign-off, and does, but its own figure there is over 3%, and the cause of the 0.43 points in the grid analysis was not found. Its BIST and shift figures are 1.84% and 1.16% at most.
- The square needs 421 hold cells more than in release 3.1 (2,857), since its tree came out 25 ps deeper; the 2:1 layout needs 80 fewer.
- On the square, 11 gates take their clock from a tap without a buffer of their own, and read up to 60.9 ps of slew at their clock input at SS with the hand-off parasitics (28.3 ps at the worst clock pin at TT, where sign-off's limit of 60 ps applies).
- The drop estimate at placement reads 2.62% and 2.99% on the 2:1 layout against sign-off's routed 2.36% and 2.62%, and 2.71% and 2.59% on the square against 2.43% and 2.54%, within 0.4 points above sign-off; its lattice A and B gaps of release 3.1 were not run again.
- ``load_quarter`` and ``idle`` are not judged by sign-off on the RTL and netlists, since the bench allows twelve runs; the own cycle-identity check runs them on the RTL.
- The DRC deck samples about a fifth of each die's 10 um windows in a run (runs/drc_draws.rst).
- A read or write of ``WINDOW_PEAK`` in the cycle of a rise is tested by the control unit bench alone (verification, Window peak).
- The register-block spare check on the 2:1 layout is somewhat stricter than the trial of the release 1.2 change.
- The Liberty models of the two grades carry no clock period and are equal apart from their library names.
- The lattice centred on the square die with 6 feeds a rail was not run.
- Nothing rests on a real memory: the macros are the kit's abstract ones, with a typical view only, and the GDS holds them as empty cells.
