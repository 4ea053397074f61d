==============================
Closure of the square at 1 GHz
==============================

The square layout closed at 1.0 ns with the release 2.0 netlist, by its floorplan, placement and clock tree alone, so no RTL change was made.
The flow ran as on the 2:1 layout, with the square's settings (flow/outline_square.mk).
Figures rest on the abstract SRAM models and are estimates.

Timing through the flow
=======================

Setup at SS and hold at FF in the flow's own timing at 1 GHz, with scan flops, clock gates, OCV and uncertainty in, on commit ab38776 (the square) and on the 2:1 layout of the same sources (release 2.0's layout), in ps.
Placement times the clocks as ideal; from the clock tree on they are propagated.

.. list-table::
   :header-rows: 1

   * - Stage
     - 2:1 setup
     - 2:1 hold
     - Square setup
     - Square hold
   * - 5_detail_place
     - +57.9
     - not timed
     - +60.6
     - not timed
   * - 6_clock_tree
     - +9.2
     - +10.9
     - +35.4
     - +10.9
   * - 7_1_global_route
     - +37.5
     - +11.0
     - +37.6
     - +11.0
   * - 7_3_hold_repair (routed)
     - +43.3
     - +12.5
     - +52.8
     - +12.4

Placed timing was within 5% of the period on both layouts before routing, with 60.6 ps to spare on the square.
Global routing of the placed square left 11 edges short of a track in the placement estimate and 2 after the repairs, and detailed routing finished with no violation.

Worst paths
===========

``make worst-paths`` times the final database of each layout with its hand-off parasitics in the layout tool, in ``func`` at SS at 1 GHz.
Sign-off's own figures differ by about a picosecond.

.. list-table::
   :header-rows: 1

   * - Path
     - 2:1 (ps)
     - Square (ps)
   * - slot pool free map into the pending queue count
     - +54.0 (worst of the 2:1 layout)
     - +251.1
   * - slot pool and loader into the payload write pins
     - +96.5
     - +228.3
   * - window count into the window entries
     - +109.9
     - +70.0
   * - ``res_ready`` into the result FIFO and output register
     - +79.4
     - +70.3
   * - ``exp_valid`` into the expected input clock gates
     - +64.2
     - +56.5 (worst of the square, into ``u_exp_ingress.u_time_gate``)
   * - ``rsp_valid`` into the stage 0 clock gates
     - +128.3
     - +117.4
   * - into the macros, every input
     - +96.5
     - +193.9
   * - hold at FF, every mode
     - +11.1
     - +12.4 (stage 2 to stage 3 of response lane 1)

The plan feared for the slot pool's paths, whose wires cross a band twice as tall on the square.
They gained instead, by about 130 to 200 ps, and the worst path of the square is now ``exp_valid`` into the issue-time clock gate.
Placement put the free map's flops and the pending queue's count 10 um apart in the middle of the band (centres at 94, 55 and 104, 56 um), against 18 um on the 2:1 die; what else made up the gain was not traced.
The paths from the ports lost 8 to 11 ps.
``exp_valid`` enters at x = 14.7 um on the north edge and reaches the issue-time gate at 102.3, 77.0 um, about 156 um of Manhattan distance against about 167 um on the 2:1 die.
The window count path lost 40 ps and keeps 70 ps; its cause was not traced either.

Hold cells
==========

``make hold-census`` on both final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 (2:1)
     - Square
   * - input ports
     - 1,451
     - 1,261
   * - flop to flop, one clock
     - 429
     - 437
   * - scan shift paths
     - 709
     - 738
   * - total (area)
     - 2,589 (200.3 um2)
     - 2,436 (193.6 um2)

The square needs 190 fewer hold cells at its input ports and about as many elsewhere; the census does not say why.
Of the flop-to-flop cells, 392 of 403 traced chains join flops behind different clock gates, as 406 of 418 do on the 2:1 layout.

Spare trial
===========

``make OUTLINE=square eco-trial`` maps the release 1.2 change (``WINDOW_PEAK``) with every spare master and assigns it to the square's spares, then once more to the spares that the first copy leaves.
The first copy takes 69 spares, the farthest ``spare_r0c2_nand2x1_6`` at 23.6 um from its place, and the second the farthest ``spare_r1c3_invx1_2`` at 29.9 um, none beyond 30 um.
With the register block's extra cells in r0c2, r0c3, r0c4 and r1c3, the clusters nearest the block's flops, the second copy had reached 32.4 um with 5 cells beyond 30 um, because the change's logic lies north of the block, between r0c2 and r1c2.
