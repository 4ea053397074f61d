========================
Hash partials registered
========================

The same flow on the netlist with the lane partials registered met setup at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - WNS
     - -63.4 ps
     - +82.4 ps
   * - TNS
     - -83.5 ps
     - 0
   * - failing endpoints
     - 3
     - 0
   * - cells after synthesis
     - 35,143
     - 35,375
   * - flip-flops
     - 9,586
     - 9,714
   * - global-route overflow
     - 0
     - 0
   * - middle band density
     - 54.1%
     - 54.2%

The worst path is now the pending queue's count, fed from the slot pool's free map through the grant, at +82 ps.
The router's congestion estimate puts 4.0% of the die above what detailed routing can fill, tightest at the payload macros' pin channels, where the tie cells of the write-mask pins stand.
Clock tree, hold repair and routing have not been run on this netlist yet.
