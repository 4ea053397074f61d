========================
Whole sign-off, closure
========================

Two whole sign-off runs with ``--record`` followed the signed-off design of commit 1d808d2.
The first, on commit 86888b6, took the design with the macros clocked ahead of the registers and the scan chains grouped by clock gate (`hold cells <hold_cells.rst>`_).
The second, on commit 86b39eb, took the final design, whose event log captures its read data through a clock gate (specification, RTL freeze).
Both gave SIGNOFF PASS in the three modes at SS, TT and FF, in 14.5 and 13.1 minutes, and the second one's figures stand in runs/signoff.csv.
The outline is the one fixed at RTL freeze, which the locked limits now hold as a goal.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  crossings    10 of 10 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  bench        15 of 15 items passed, 122 s
   PASS  slack        54 of 54 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 149 s
   PASS  rtl          7 of 7 items passed, 284 s
   PASS  gatesim      22 of 22 items passed, 294 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 342 s
   PASS  drc          3 of 3 items passed, 347 s
   PASS  ir           2 of 2 items passed, 431 s
   PASS  clocks       24 of 24 items passed, 777 s
   PASS  sdc          30 of 30 items passed, 778 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check holds the die to the fixed outline::

   goals die_area_um2 | 21219 (at most 21220)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1d808d2
     - 86888b6
     - 86b39eb
   * - setup slack at SS, func and mbist
     - +51.9 ps
     - +104.0 ps
     - +54.4 ps
   * - setup slack at SS, shift
     -
     - +5,691.9 ps
     - +5,678.6 ps
   * - hold slack at FF, every mode
     - +8.4 ps
     - +6.2 ps
     - +9.3 ps
   * - hold slack at SS, every mode
     -
     - +23.4 ps
     - +26.4 ps
   * - clock skew, latency at SS
     - 24.8 ps, 289.6 ps
     - 24.4 ps, 298.4 ps
     - 19.7 ps, 289.6 ps
   * - port-register skew at SS
     - 13.0 ps
     - 11.9 ps
     - 7.8 ps
   * - clock-pin slew at TT
     - 26.4 ps
     - 36.9 ps
     - 27.4 ps
   * - static drop, VDD and VSS, func
     - 2.14%, 2.53%
     - 2.03%, 2.52%
     - 2.58%, 2.59%
   * - power at TT, of which macros
     - 179.7 mW, 149.8 mW
     - 179.1 mW, 149.8 mW
     - 179.5 mW, 149.8 mW
   * - cells after synthesis, placed cells
     - 35,284, 46,641
     - 35,284, 43,901
     - 35,222, 43,974
   * - standard-cell area
     - 7,097.5 um2
     - 6,873.6 um2
     - 6,916.1 um2
   * - wire length, router and DRC violations
     - 338,019 um, 0, 0
     - 338,591 um, 0, 0
     - 339,912 um, 0, 0
   * - wire capacitance
     - 56.3 pF
     - 55.9 pF
     - 56.5 pF

Clock skew and slew in this table are sign-off's, over register clock pins; the macros, which stand about 70 ps ahead of the registers on purpose, are outside its skew check.
The setup slack moves with placement on one path, from ``res_ready`` through the result FIFO's pop decision, which the `worst paths <worst_paths.rst>`_ record shows with what would be tried next.
The drop in func rose to 2.58% on VDD, at a leaf clock buffer near the north edge (73.9, 100.7 um), and VSS reads 2.59% at the clock buffer of pending lane 4's macro.

The project's own checks passed on the final database (``make checks``): scan shift through all 16 chains (9,710 flops, longest 643), control outputs known after reset in the synthesized and final netlists, utilization 56.5% at the floorplan, SLVT 0.2% of 43,974 cells, macro clock-pin slew 41.9 ps at TT against 60 ps, every macro read-data pin on flop data pins alone, and static drop 2.33% in BIST and 1.06% in shift (`static drop in BIST and shift <ir_modes.rst>`_).

Drop, power and the paths into and out of the macros rest on the abstract SRAM models, so those figures are estimates.
The DRC deck ran on 47 of the die's 231 windows in each run; further draws are in `DRC draws <drc_draws.rst>`_.
