===========
Release 6.0
===========

Release 6.0 adds the window refill (runs/window_refill.rst) and lays both outlines out again from its netlist, in the dies, with the pins, pin order, feed lattices, grid and spare plan of release 5.0.
Drop and power figures rest on the abstract SRAM models and are estimates.

Clock tree
==========

The first layouts of the new netlist, with release 5.0's flow, came out with a worse tree on the 2:1 layout and a better one on the square.
The 2:1 tree had 362 leaf buffers against 512 in release 5.0, 31 of them driving 64 registers, the most that the builder puts on a leaf, and the largest slew at a register clock pin was 47.3 ps against the builder's aim of 37.5 ps.
Its registers spread over 39.1 ps at SS at the clock-tree stage, and the stage inserted 3,204 hold cells.
The builder had filled its leaves up to its own limit, so the stage now limits a leaf to 32 registers (``CTS_SINK_CLUSTER_SIZE``).
Release 5.0's tree had leaves of 15 to 33 registers, with one up to 49.
A limit on the slew at the registers was tried beside it, with a cap of 45 ps.

Trials on the placed databases of the new netlist, at the clock-tree stage (flow's placement estimate, reports/6_clock_tree_repaired.rpt, SS):

.. list-table::
   :header-rows: 1

   * - Layout, setting
     - Insertion, mean
     - Register skew
     - Port-register spread
     - Hold cells at the stage
   * - 2:1, release 5.0's flow
     - 327.5 ps
     - 39.1 ps
     - 20.2 ps
     - 3,204
   * - 2:1, register clock pins' slew at most 45 ps
     - 304.1 ps
     - 24.7 ps
     - 15.8 ps
     - 2,848
   * - 2:1, 32 registers a leaf (taken)
     - 311.8 ps
     - 16.8 ps
     - 9.5 ps
     - 2,444
   * - square, release 5.0's flow
     - 307.8 ps
     - 21.2 ps
     - 9.9 ps
     - 2,324
   * - square, 32 registers a leaf (taken)
     - 309.4 ps
     - 14.6 ps
     - 7.5 ps
     - 2,028

The limit of 32 registers is taken on both layouts, since it lowers skew, port spread and hold cells on both.
It costs the square 1.6 ps of insertion delay, which stays within 5 ps of release 3.1's 304.9 ps.

Layouts
=======

Both outlines were laid out from commit 8ffa155 with ``make final`` and ``make OUTLINE=square final`` (runs/release_6.0_checksums.txt).
The router left no violation on either, and the own checks of each final database passed (``make checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1
     - Square
   * - flow's worst setup at SS (1 GHz); hold at FF, routed
     - +52.2; +12.3 ps
     - +73.7; +12.5 ps
   * - register clock tree at the stage: insertion, skew, port spread
     - 311.8, 16.8, 9.5 ps
     - 309.4, 14.6, 7.5 ps
   * - routed (flow): insertion, skew, port spread
     - 308.9, 19.8, 11.1 ps
     - 307.0, 13.7, 6.2 ps
   * - hold cells at the stage; after routing; census of the final database
     - 2,444; 350; 2,926
     - 2,028; 304; 2,456
   * - census by kind: input ports, flop to flop, macro inputs, scan
     - 1,511, 743, 8, 664
     - 1,333, 516, 0, 607
   * - scan: flops, longest chain
     - 9,895, 655
     - 9,871, 654
   * - utilization at the floorplan; SLVT share
     - 57.7%; 0.7%
     - 57.5%; 3.4%
   * - own drop at 1 GHz in BIST; shift, worst rail
     - 1.77%; 1.14%
     - 1.76%; 1.18%

Release 5.0's census was 1,398, 518, 0 and 583 on the 2:1 layout (2,499) and 1,384, 589, 0 and 619 on the square (2,592).
The 2:1 layout's hold cells rose although its tree is tighter than release 5.0's; the cause was not found.

Record runs
===========

The whole sign-off of each configuration ran with ``--record`` on these layouts at commit ead4ba8, four side by side, and wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g_half: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g_half: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures at 1 GHz; 900 MHz
   :header-rows: 1

   * - Figure
     - 2:1
     - Square
   * - setup at SS
     - +61.3; +172.3 ps
     - +113.0; +224.0 ps
   * - hold at FF
     - +12.5 ps
     - +12.3 ps
   * - clock latency, mean at SS; register skew
     - 305.9; 21.2 ps
     - 305.5; 19.0 ps
   * - port-register spread at SS, TT, FF (limit 30 ps)
     - 11.4, 9.1, 7.8 ps
     - 6.0, 7.0, 7.9 ps
   * - static drop in ``func``, VDD/VSS
     - 2.21/2.46%; 1.99/2.22%
     - 2.42/2.51%; 2.18/2.27%
   * - power, whole workload run
     - 195.7; 176.4 mW
     - 195.4; 176.1 mW
   * - mutants, all; control
     - 29 of 30; 17 of 20
     - 29 of 30; 17 of 20
   * - power at half load; idle (1 GHz)
     - 107.4; 16.4 mW
     - 107.3; 16.4 mW

Every survivor lies in the window refill (runs/window_refill.rst).
The line and branch coverage is 99.63% and 98.71%, and the branch not reached in the refill is its wait count's hold at 511, which the locked testbench never reaches.
The square's setup slack rose by 39 ps over release 5.0's, more than the record's 2% of the period, so every configuration was recorded again.

The drop check against sign-off passed on both layouts in both grades (VDD/VSS, own against sign-off): 2:1 at 1 GHz 2.36/2.67% against 2.21/2.46%, at 900 MHz 2.13/2.40% against 1.99/2.22%; square at 1 GHz 2.58/2.55% against 2.42/2.51%, at 900 MHz 2.32/2.30% against 2.18/2.27%.
The square's VSS keeps only 0.04 points of margin, as in release 5.0.
The rail-stack check passed on both layouts (longest piece 2.70 um, one 2.75 um rail end), and the calibration selftest failed on its bad input.
The power data sheet was not run again.

Release runs
============

``make signoff SIGNOFF_JOBS=4`` ran in a fresh clone of commit 384093e with an empty build folder and an empty HOME, in 117 minutes, and exited 0.
It rebuilt both layouts, found them equal to runs/release_6.0_checksums.txt, and ran the eight configurations with ``--release`` against runs/signoff.csv, four side by side.

.. code-block:: text

   dunker_rm: SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_1g: SIGNOFF PASS dunker_rm_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g: SIGNOFF PASS dunker_rm_square_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square: SIGNOFF PASS dunker_rm_square: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_1g_half: SIGNOFF PASS dunker_rm_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g_half: SIGNOFF PASS dunker_rm_square_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_1g_idle: SIGNOFF PASS dunker_rm_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g_idle: SIGNOFF PASS dunker_rm_square_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults

Beside them the own checks passed: cycle identity with release 3.1 in all 28 runs and the gate-edge selftest, the checks of both final databases with the drop in BIST and shift in both grades, the drop estimate, the equivalence of the placed and final netlists with the RTL and, with the refill applied, with release 3.1's RTL, the macro clock gates, the checks against release 3.1 and release 1.2 with the refill applied, and the hand-off views of both layouts.
After them the drop check against sign-off passed in both grades on both layouts, the rail-stack check on both, and the calibration selftest failed on its bad input.
CI (``.ci/run``) passed in a fresh clone of ead4ba8 with an empty HOME in 27.3 minutes, beside four sign-off runs.
Later commits change only documents and runs/signoff.csv.
