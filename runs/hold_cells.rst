==========
Hold cells
==========

The signed-off design of commit 1d808d2 held 6,177 hold cells (452.8 um2) in 46,641 placed cells.
``make hold-census`` (scripts/hold_census.tcl) follows each chain of hold cells in the final database to the pins that it feeds, and counts it by the kind of endpoint that it serves.
The census of that design was taken on its rebuild from commit b8fb05d, which gives the same database.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains before
     - Cells before
     - um2 before
     - Chains after
     - Cells after
     - um2 after
   * - input ports
     - 1,170
     - 1,349
     - 127.9
     - 1,169
     - 1,681
     - 146.1
   * - macro input pins
     - 1,021
     - 1,574
     - 127.7
     - 101
     - 101
     - 5.9
   * - flop to flop, one clock
     - 1,127
     - 1,613
     - 97.6
     - 1,120
     - 1,410
     - 82.4
   * - scan shift paths
     - 1,394
     - 1,641
     - 99.7
     - 460
     - 569
     - 34.0
   * - output ports
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0.1
   * - total
     -
     - 6,177
     - 452.8
     -
     - 3,762
     - 268.4

Causes
======

Input ports.
Every data input has a minimum input delay of zero, counted from the mean clock arrival at the port registers.
At FF the capture register's late arrival, with 5% derate against the early derate of the reference, lies about 29 ps after that mean (``rsp_data[188]`` into ``lane_q[60]`` of stage 0, lane 2: reference 152.7 ps, capture 181.5 ps), and 8 ps of uncertainty and 6 ps of hold time come on top, so each input needs about 45 ps between pin and flop.
This class follows from the budget, which the specification fixes, and the flow does not change it.
It grew by 332 cells in the new design because hold repair took more of the smallest delay cells. Its chain count is unchanged.

Macro input pins.
The macros need 50 ps of hold on every input at every corner, and their typical-only views carry 10% derate.
Each macro was clocked 5 to 21 ps after the mean register arrival at SS, so a write from ``push_data`` reached ``wdata_in`` of pending lane 6 through four hold cells (launch 142.9 ps, capture 187.2 ps at FF).
The cause lay in the macro clock buffers.

Flop to flop.
1,071 of 1,078 traced chains join flops behind different clock gates, such as stage 3 and stage 4 of one response delay-line lane (launch 141.9 ps, capture 177.8 ps at FF, 4.6 ps of pessimism removal, because the two branches part at the root buffer).
The tree builder balances gated branches against each other only coarsely, and their common path is short.
This class was left as it is.

Scan shift paths.
1,042 of 1,394 chains join flops behind different clock gates.
The chains were stitched in snake order by location alone, so neighbours in a chain often sat on different gated branches.

Fixes
=====

Two changes went into the flow (commit 86888b6).
Each macro is clocked 70 ps ahead of the mean register arrival at SS (CTS_MACRO_ADVANCE).
Paths into the macros kept 188 ps of setup slack at SS and paths out of them 728 ps, so the early clock costs nothing that binds.
The scan stitch keeps the flops of one clock gate together within a chain, which took the chain wire from 13,530 to 18,013 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Register skew at SS
     - Port-register spread at SS
     - Result
   * - before
     - commit b8fb05d
     - 6,177
     - 23.7 ps
     - 13.7 ps
     - sign-off +51.9 ps setup, +8.4 ps hold
   * - A1
     - macro buffer's input on an inner net of the tree, chosen for 70 ps ahead
     - 5,287
     - 56.3 ps
     - 33.5 ps
     - rejected: the long wire to the macro loaded inner nets, and the registers below them arrived up to 33 ps later
   * - A2
     - A1 and scan chains grouped by clock gate
     - 4,882
     - 55.4 ps
     - 34.6 ps
     - rejected for the same skew
   * - A3
     - a small tap buffer beside the inner net's driver carries the wire to the macro buffer; chains grouped
     - 3,746
     - 22.3 ps
     - 9.7 ps
     - rejected: 67.9 ps of slew at TT on ``rclk`` of pending lane 1 (BUFx4 tap, BUFx6f macro buffer)
   * - A4, kept
     - A3, and only buffer pairs with at most 60 ps of slew at SS in the placement estimate
     - 3,762
     - 23.4 ps
     - 10.2 ps
     - sign-off +104.0 ps setup, +6.2 ps hold
   * - A5
     - A4 with the flow's hold margin at 13 ps instead of 10
     - 4,162
     -
     -
     - rejected: the worst hold path stayed at +6.7 ps in the layout tool's timing

Skew and spread are the flow's figures after detailed routing.
Each macro's tap, tap size and buffer size are chosen from the two nearest nets of every level of the tree, by the arrival and slew that they give at the macro's clock pins.
At commit 86888b6 the macros arrived at 212 to 235 ps at SS against a register mean of 300 ps, in the flow's figures.

Results
=======

Whole sign-off runs with ``--record`` on commit 86888b6 and on the final design of commit 86b39eb, which differs only in the event log's read capture (specification, RTL freeze), gave SIGNOFF PASS (`whole sign-off, closure <signoff_closure.rst>`_).
The final design holds 3,684 hold cells: 1,760 on input ports, 1,300 between flops of one clock, 624 on scan shift paths and none on macro inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1d808d2)
     - After (86888b6)
     - Final (86b39eb)
   * - hold cells, their area
     - 6,177, 452.8 um2
     - 3,762, 268.4 um2
     - 3,684, 265.1 um2
   * - standard-cell area (sign-off)
     - 7,097.5 um2
     - 6,873.6 um2
     - 6,916.1 um2
   * - setup slack at SS (sign-off)
     - +51.9 ps
     - +104.0 ps
     - +54.4 ps
   * - hold slack at FF (sign-off)
     - +8.4 ps
     - +6.2 ps
     - +9.3 ps
   * - power at TT (sign-off)
     - 179.7 mW
     - 179.1 mW
     - 179.5 mW
   * - wire length (sign-off)
     - 338,019 um
     - 338,591 um
     - 339,912 um
   * - macro clock-pin slew at TT (own check)
     - 35.8 ps
     - 43.4 ps
     - 41.9 ps

At commit 86888b6 hold at FF fell from +8.4 to +6.2 ps, while the flow's hold margin of 10 ps was not changed.
The worst hold path is now ``scan_in[8]`` into the scan input of ``u_payload_store.capture_data[276]``, the head of a chain that now starts on the payload capture gate's branch, which arrives 28 ps after the mean.
The flow read this path above its margin after global routing and at 8.5 ps on its own extraction after detailed routing; with sign-off's extraction it reads 6.2 ps.
Raising the flow's margin to 13 ps (A5) added 400 hold cells and left this path where it was, so the cell count was not bought with margin.
Before the change the worst hold path was ``reg_wdata[9]`` into ``u_reg_front.link_wdata[9]`` at +7.4 ps in the layout tool's timing, and at 86888b6 the same path read +7.3 ps.
In the final design the chain heads fell elsewhere, and hold at FF reads +9.3 ps at sign-off, on a register-port input (`worst paths <worst_paths.rst>`_).

Not done
========

The flop-to-flop class still holds 1,410 cells, nearly all between gated branches.
A tree with a common trunk for each lane's gates would lengthen the shared path of those pairs, and was not tried.
All figures rest on the abstract SRAM models, whose 50 ps hold requirement drives the macro class, so they are estimates.
