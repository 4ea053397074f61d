=============================
Static drop in BIST and shift
=============================

Sign-off computes the static drop of the functional mode only, and the project's own check ``make check-ir-modes`` computes it in BIST and in shift, with the activity of the gate-level BIST run (one window for each macro group) and of the scan shift run.
In its func run sign-off gives each macro the power of its Liberty view under the workload's activity, and adds the 3 mW of ``macro_mw`` to every instance.
The own check gave a macro under test 3 mW alone, an idle macro its leakage, and every macro 0.33 mW in shift.
It left out the macros' clock-pin power, which the Liberty views charge at 4.84 mW for each register file and 2.42 mW for the event log's RAM at 900 MHz, and its figures could not be compared with sign-off's.

Model
=====

The check now gives every macro, in every window, its Liberty power under the window's activity plus the ``macro_mw`` of its master, read from sign-off's configuration.
A master without ``macro_mw``, or a ``macro_mw`` line that cannot be read, fails the check, and ``make checks-selftest`` holds a case for it beside the case with one bump per rail.
The macro clocks run in every BIST window, so the macros draw 149.2 mW in each window against 149.8 mW in sign-off's func run, while the cells draw 10.6 to 11.0 mW against 30 mW.
In shift the clock runs at 10 ns and the Liberty part falls to about 0.65 mW a macro, but the 3 mW is still added, as sign-off adds it whatever the activity, so the shift figure is pessimistic.
Each row of the report now also gives the worst point of the rail, with the cell or macro pin there and the nearest macro.

The figures below came from the check's activity runs on the final netlist, on the routed designs of commits 1d808d2, 86888b6 and 86b39eb (``make checks``); the lines are those of 86b39eb::

   window fakeregfile_128x64 (9 macros of u_pending_queue under test), 63.9 to 1486.2 ns
   mode     window               rail cells mW macros mW  drop mV  drop %  worst point
   mbist    fakeregfile_128x64   VSS     10.61    149.21    16.30    2.33  (100.64, 85.44) um, on macro u_pending_queue.u_lane4.u_macro
   ir drop mbist: PASS worst 2.33% of 0.70 V (VSS, fakeregfile_128x64), limit 3% per rail
   shift    shift                VSS      4.10     69.44     7.41    1.06  (100.64, 85.44) um, on macro u_pending_queue.u_lane4.u_macro
   ir drop shift: PASS worst 1.06% of 0.70 V (VSS, shift), limit 3% per rail

Results
=======

The old model's figures come from the check as committed before this change, on the design of commit 1d808d2.
The func figures are those of sign-off's own ir runs on each design.
Every figure is the worst over the mode's windows, against the specification's limit of 3% per rail (dunker-rm specification, Clock and power).

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - Old model, 1d808d2
     - New model, 1d808d2
     - New model, 86888b6
     - New model, 86b39eb
   * - func (sign-off)
     - VDD
     - 2.14% (15.0 mV)
     - 2.14% (15.0 mV)
     - 2.03% (14.2 mV)
     - 2.58% (18.1 mV)
   * - func (sign-off)
     - VSS
     - 2.53% (17.7 mV)
     - 2.53% (17.7 mV)
     - 2.52% (17.7 mV)
     - 2.59% (18.1 mV)
   * - BIST
     - VDD
     - 1.52% (10.6 mV)
     - 2.32% (16.2 mV)
     - 2.11% (14.8 mV)
     - 2.26% (15.8 mV)
   * - BIST
     - VSS
     - 1.31% (9.2 mV)
     - 2.34% (16.4 mV)
     - 2.35% (16.5 mV)
     - 2.33% (16.3 mV)
   * - shift
     - VDD
     - 0.18% (1.3 mV)
     - 0.96% (6.7 mV)
     - 0.95% (6.7 mV)
     - 0.96% (6.7 mV)
   * - shift
     - VSS
     - 0.19% (1.3 mV)
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)

Given sign-off's func power for each instance of the 1d808d2 design, the own check's grid and feeds gave 2.37% on VDD and 2.55% on VSS against sign-off's 2.14% and 2.53%.
For the same power the own figures read no lower than sign-off's.

BIST groups
===========

BIST accesses the nine macros of a group in parallel (dunker-rm specification, BIST), and each group's window is reported on its own.
On the final design of commit 86b39eb the pending-queue group gives the worst BIST drop, 16.30 mV on VSS, at (100.64, 85.44) um on ``u_pending_queue.u_lane4.u_macro``, in the middle of the north row.
On VDD the payload group is worst, 15.83 mV at (119.39, 3.51) um on the south edge, at the clock buffer of payload lane 5, 1.6 um from ``u_payload_store.u_lane5.u_macro``.
Sign-off's func run finds its worst VSS point beside the same pending macro, at the clock buffer of pending lane 4.

.. list-table::
   :header-rows: 1

   * - Window, group under test
     - Cells
     - Macros
     - VDD drop
     - VSS drop
   * - pending queue, 9 x ``fakeregfile_128x64``
     - 10.61 mW
     - 149.21 mW
     - 15.79 mV
     - 16.30 mV
   * - payload store, 9 x ``fakeregfile_64x64``
     - 10.66 mW
     - 149.21 mW
     - 15.83 mV
     - 16.27 mV
   * - event log, 1 x ``fakeram_256x64``
     - 10.25 mW
     - 149.04 mW
     - 15.77 mV
     - 16.25 mV

The three windows lie within 0.1 mV of each other.
Under this model the group under test hardly moves the drop, because the clock-pin power of every macro and the flat 3 mW are the same in every window, and a macro's accesses add only about 0.02 mW in its Liberty view.
The specification expects macro power in BIST close to that of the functional mode under this model (149.2 against 149.8 mW), and BIST stays below func only through its quieter cells.

Estimates and what was not run
==============================

Every macro figure rests on the abstract SRAM models (fakeram and fakeregfile, typical view only) and on the flat 3 mW of ``macro_mw``, so all the drops here are estimates.
Cell power uses placement estimates of the wire load, not the extracted parasitics that sign-off uses.
The activity comes from gate-level runs without timing, which count no glitches.
The own check does not run the functional mode, whose figures are sign-off's.
Current density and dynamic drop were not checked.
