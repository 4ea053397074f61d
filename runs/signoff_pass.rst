=====================
Whole sign-off, pass
=====================

The third whole run of the sign-off command, made with ``--record`` on the design of commit 1d808d2 (the RTL of commit 15e5f71, frozen), rebuilt from synthesis to GDS, gave SIGNOFF PASS in the three modes at SS, TT and FF.
Its figures are in runs/signoff.csv.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  crossings    10 of 10 items passed, 126 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  corners      14 of 14 items passed, 182 s
   PASS  slack        54 of 54 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  macros       15 of 15 items passed, 250 s
   PASS  drc          3 of 3 items passed, 437 s
   PASS  gatesim      22 of 22 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 488 s
   PASS  power        4 of 4 items passed, 517 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  exceptions   3 of 3 items passed, 958 s
   PASS  constrained  26 of 26 items passed, 958 s
   PASS  clocks       24 of 24 items passed, 959 s
   PASS  sdc          30 of 30 items passed, 960 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and mbist at SS
     - +51.9 ps
   * - hold slack, func at FF
     - +8.4 ps
   * - clock skew, clock latency at SS
     - 24.8 ps, 289.6 ps
   * - port-register skew
     - 13.0 ps
   * - clock-pin slew at TT
     - 26.4 ps
   * - static drop, VDD and VSS, func
     - 2.14% and 2.53% (17.7 mV worst)
   * - power at TT, of which macros
     - 179.7 mW, 149.8 mW
   * - cells after synthesis, placed cells
     - 35,284, 46,641
   * - standard-cell area, utilization with taps and macros
     - 7,097.5 um2, 61.0%
   * - die, core
     - 21,219 um2, 20,558 um2
   * - wire length, router violations, DRC violations
     - 338,019 um, 0, 0
   * - coverage, lines and branches
     - 99.6%, 99.1%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20

The drop and power rest on the abstract SRAM models (3 mW for each macro), and paths into and out of the macros on their typical-only views, so those figures are estimates.

The project's own checks on the same design (``make checks``) all passed: scan shift intact through 16 chains (9,710 flops, longest 643), the three control outputs known after reset in the synthesized and final netlists, utilization 56.5% at the floorplan, SLVT 0.3% of 46,641 cells, ``clk_core`` insertion 285 to 320 ps at SS with 34.3 ps of skew over flops and macro clock pins together (24.2 ps over flops alone), and static drop 1.52% in BIST and 0.19% in shift.
