=========================
Clock tree and routing
=========================

Seven runs took the placed design through the clock tree, hold repair, routing and GDS, on the netlist of commit 4e2e568 and later.
Figures are the flow's own at each stage's parasitics unless marked as sign-off; setup at SS, hold at the worse of SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - Hold
     - Overflow
     - DRC
     - Standard cells
   * - R1
     - macros on the nearest leaf, BUFx2 for hold
     - clock tree
     - +40
     - -24 (TNS -1,588)
     -
     -
     - 12,819 um2 with macros, 8,820 hold buffers
   * - R2
     - delay cells freed for hold repair alone; macro buffer at the leaf
     - clock tree
     - +65
     - +9
     -
     -
     - 5,627 hold buffers
   * - R3
     - macro buffer at the macro pins, parent by nearest driver
     - clock tree
     - +33
     - +9
     -
     -
     - 5,145 hold buffers
   * - R4
     - macro buffer parent and size chosen by measured arrival
     - detailed route, failed
     - +107 at global route
     - +10
     - 0
     - 554
     - 6,333 hold buffers
   * - R5
     - V3/V4 keep-out along the macro pin edges; fillers in all three Vts
     - GDS
     - +111 sign-off
     - +7.9 sign-off
     - 0
     - 0
     -
   * - R6
     - current RTL, clock skew bound 30 ps
     - GDS
     - +101 sign-off
     - +8.3 sign-off
     - 0
     - 0
     - 46,156 cells
   * - R7
     - clock skew bound 20 ps
     - GDS
     - +73 sign-off
     - +8.1 sign-off
     - 0
     - 0
     - 46,605 cells, 7,113 um2

Port hold
=========

Before any of these runs, input ports went straight into their registers and missed hold by 66 ps at SS (``rsp_data[278]`` into the response input register).
The port budget counts from the clock's mean arrival, which is early against the late arrival of the capturing flop with 5% derate on both and no reconvergence credit, so every data input needs about 60 ps of delay.
Each port now has a buffer, which sign-off's electrical check asks for anyway, and hold repair adds the rest.

Hold cells
==========

In R1 hold repair used BUFx2 alone and stopped at its buffer limit with -24 ps left, for example ``exp_data[10]`` with a 285.6 ps reference against a 330.2 ps capture.
A HB4xp67 delay cell gives 67 ps at SS against 24 ps for a BUFx2.
The delay cells, which the flow otherwise bars, are freed during hold repair only.

Macro clocks
============

In R2 the macro clocks arrived 30 to 58 ps late.
On payload lane 1 the leaf wire from the middle band to ``wclk`` near the south edge was 37 um long, giving 58 ps of wire delay at FF and 132 ps of slew.
In R3 the buffer moved to the macro pins, but choosing its parent by the nearest driver clocked payload lanes 3 and 4 115 ps early, from a shallower level of the tree.
From R4 on, each macro's buffer tries the six nearest parent nets and five sizes and keeps the pair whose arrival at SS lies nearest the register mean; macros then land 5 to 21 ps after the mean.

Router violations
=================

R4 left 554 violations, all at the pin edges of pending lanes 0 and 8: 183 M4 spacing, 148 M4 end-of-line, 82 M4 corner, 65 M4 end-of-line keep-out, 37 V3 and 14 V4 cut spacing.
The macros' 96 nm M4 supply stripes end 48 nm from their 24 nm signal pins, where wide metal needs 72 nm, and vias dropped onto the pins broke that.
A 0.1 um V3 and V4 keep-out along each macro's pin edge makes the pins leave on M4 first.
The router's passes then went 3,929, 853, 280, 86, 47 and 0.

Skew and port registers
=======================

In R6 the port-register spread at sign-off was 28 ps, against the 30 ps of the limit: the 64 response input registers of lane 8, behind one clock gate, arrived at 297 ps against a mean of 269 ps.
Bounding the tree's skew to 20 ps took the post-route skew at SS from 41 to 23 ps and the port spread from 30 to 12 ps, at the cost of 28 ps of setup slack, which stays positive.

Open
====

Hold at FF is +8.1 ps, thin against any extraction difference.
The macros' clock pins, which sign-off's slew check does not count, reach 50 ps of slew at SS.
