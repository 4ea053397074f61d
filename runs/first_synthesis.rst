===============
First synthesis
===============

The first synthesis of the full RTL at ``WINDOW_DEPTH`` = 61, against the flow constraints at SS, gave 35,143 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - flip-flops
     - 9,586
   * - inverters
     - 8,868
   * - other logic
     - 16,603
   * - buffers
     - 17
   * - clock gates
     - 48
   * - ties
     - 2
   * - SLVT share
     - 1.1%

Standard-cell area was 5,386 um2.
Every flop maps to the one type with a scan twin, which has only an inverted output, so holding each register's polarity costs an inverter a flop.

Window depth
============

The requirements plan about 49,000 cells with scan and BIST and accept a window of 40 to 64.
Scan replaces flops one for one, so it adds no cells, and the clock tree, hold buffers and repair are still to come.
At the largest depth that 64 payload slots allow, 61, the synthesized netlist is already about 14,000 cells short of the estimate, and a smaller window only moves further from it.
``WINDOW_DEPTH`` therefore stays at 61.
Neither logic nor cells were added to reach the estimate.
The count is taken again after the clock tree and hold repair.
