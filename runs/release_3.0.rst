===========
Release 3.0
===========

Release 3.0 adds a square layout of the release 2.0 design beside its 2:1 layout, both signed off in both speed grades.
The RTL, the testbench and the constraints are release 2.0's, unchanged.
The square's layout comes from commit f637fd9, whose settings the later commits of the release leave as they are; they change documents, run records and the record of figures.

Layouts
=======

The 2:1 layout, rebuilt from the release sources, gave release 2.0's final DEF and GDS byte for byte (``make release-layout`` against runs/release_2.0_checksums.txt), so release 2.0 needs no rebuild from its tag.
The square layout's final DEF and GDS checksums are in runs/release_3.0_checksums.txt.
The floorplan of the square, its pins and its feed lattice are in `floorplan of the square <square_floorplan.rst>`_, and its timing, hold cells and spare trial in `closure of the square <square_closure.rst>`_.

Sign-off
========

``make signoff`` ran in a fresh clone of commit f637fd9 with an empty build folder, and took 178.6 minutes.
It built both layouts, checked the 2:1 layout against release 2.0's checksums, ran the four configurations whole with ``--record`` and then with ``--release``, with signoff/pending empty, then the own checks, the equivalence runs and the hand-off of each layout, and the equivalence run against release 1.2, and exited 0.
The release runs::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults     (--release)
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults     (--release)
   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults     (--release)
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: lock, frozen, antenna, levels, faults     (--release)

The lock check had nothing to compare in a clone outside the project's own folder, and so read N/A; the same commit's lock check passes in the project's folder (CI).
The record runs wrote the square configurations' first rows and renewed the 2:1 rows of runs/signoff.csv, which was taken from that clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1, 1 GHz
     - 2:1, 900 MHz
     - Square, 1 GHz
     - Square, 900 MHz
   * - setup at SS, func and mbist
     - +55.0 ps
     - +166.0 ps
     - +54.6 ps
     - +165.6 ps
   * - setup at SS, shift
     - +5,708.7 ps
     - +5,708.7 ps
     - +5,646.2 ps
     - +5,646.2 ps
   * - hold at FF; at SS
     - +12.5 ps; +26.2 ps
     - +12.5 ps; +26.2 ps
     - +12.4 ps; +16.9 ps
     - +12.4 ps; +16.9 ps
   * - port-register skew; register clock-pin slew at TT
     - 10.1 ps; 28.2 ps
     - 10.1 ps; 28.2 ps
     - 8.6 ps; 26.3 ps
     - 8.6 ps; 26.3 ps
   * - power at TT, workload; leakage (estimates)
     - 200.4 mW; 2.48 mW
     - 180.5 mW; 2.48 mW
     - 199.9 mW; 2.49 mW
     - 180.1 mW; 2.49 mW
   * - drop in func, VDD; VSS (estimates)
     - 2.43%; 2.78%
     - 2.19%; 2.50%
     - 2.58%; 2.56%
     - 2.32%; 2.30%
   * - cells after synthesis; placed; cell area
     - 35,364; 44,668; 7,098.5 um2
     - the same layout
     - 35,364; 44,444; 7,043.0 um2
     - the same layout
   * - die area; wire length
     - 21,219 um2; 338,719 um
     - the same layout
     - 21,187 um2; 328,496 um
     - the same layout
   * - lines and branches covered
     - 99.62%, 99.10%
     - 99.62%, 99.10%
     - 99.62%, 99.10%
     - 99.62%, 99.10%

Own checks
==========

``make -k checks`` on each final database passed in the same run.
On the 2:1 layout: scan shift through all 16 chains (9,877 flops, longest 654), the four-state reset of the synthesized and final netlists, utilization 57.5% at the floorplan with spares and taps, SLVT 0.7%, the clock tree at SS, TT and FF, drop in BIST 2.59% and in shift 1.15% at 1 GHz, the macro outputs and the spare check, as in release 2.0.
On the square: scan shift through all 16 chains (9,853 flops, longest 652), the reset check, utilization 57.3% at the floorplan, SLVT 2.1%, the clock tree (macro clock-pin slew 38.8 ps at TT), drop in BIST 2.87% on VDD and 2.48% on VSS and in shift 1.18% at 1 GHz, the macro outputs (1,216 read-data pins on flop data pins alone) and the spare check (1,187 spares, every row point within 28.7 um of each type, 28 flops and 230 gates unused within 30 um of the register block).
The placed and final netlists of both layouts were proven equal to the RTL, and the synthesized netlist to the release 1.2 RTL with all 9,717 registers paired.
The hand-off of each layout wrote and checked its views, 32 checks each.
