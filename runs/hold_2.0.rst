=========================
Hold cells of release 2.0
=========================

The first 1 GHz layout with the final spare plan (commit b1ba78b) held 4,951 hold cells of 339.7 um2, a third more than release 1.1, and its flop-to-flop class had grown from 1,410 to 2,346 cells.
``make hold-census`` (scripts/hold_census.tcl) now also splits that class by the clock branches of the launching and capturing flop, and a trace of the final netlist named the flops behind each chain.

Causes
======

Response delay line.
Gated to gated flops took 2,176 of the flop-to-flop cells, gated to ungated flops 31 and ungated to ungated 37.
The trace put 2,892 hold cells in front of the data pins of the response delay line: stage 0 from the ``rsp_data`` ports and, for the rest, stages 1 to 4.
Every bit of a stage feeds the same bit of the next stage through one inverter, about 40 ps at FF, and each stage of a lane has a clock gate of its own.
The gates stood where global placement put them, so the tree hung the five gates of a lane on different buffers, and the two branches of each path shared only the top of the tree.
The worst hold path of that kind went from stage 2 to stage 3 of lane 3 (sign-off, FF)::

    launch clock at u_rsp_ingress.g_stage[2].g_lane[3].lane_q[23]   156.0 ps
    capture clock at u_rsp_ingress.g_stage[3].g_lane[3].lane_q[23]  182.5 ps
    clock reconvergence pessimism                                     -8.7 ps
    slack                                                             +9.2 ps

The skew between gated and ungated branches, which the plan named as the cause in release 1.1, costs only the 31 gated to ungated cells here.

Padding at the margin.
The router's hold repair also pads ends that meet the margin narrowly.
The routed repair stage (7_3) found one end under the margin and added 1,279 buffers and resized 486 cells to lift 1,000 or so ends that routing had left between 9.7 and 10 ps.

Fixes
=====

Before the tree is built, the five clock gates of each delay-line lane are moved to the mean of their places and legalized (flow/clock_tree.tcl), so the tree hangs them on one buffer and the part of their branches that they share carries no on-chip variation between them.
Hold repair adds delay only at ends that miss the margin (``HOLD_REPAIR_OPTIONS``, tools/tools.mk).
Every repair before routing aims 1 ps past the flow's 10 ps margin (``HOLD_GUARD``), because routing moved single ends by up to 2 ps.
The routed repair (7_3) works on sign-off's parasitics, written by OpenROAD's extraction of the routed DEF with sign-off's via resistances, and aims 2.5 ps past the margin (``HOLD_ROUTED_GUARD``).
On its own extraction the layout tool had read up to 3.7 ps more hold on short port paths than the hand-off timing, which equals sign-off's: with the repair on the tool's extraction, ``scan_in[13]`` into ``u_reporter.count_high[2][1]`` kept +7.4 ps at FF, and the last 1.3 ps of difference at the input ports took the larger guard.

Trials on the placement of commit b1ba78b, each to the routed repair stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flop to flop after routing
     - Cells added by the routed repair
     - Hold cells at the end
   * - before
     - 1,772
     - 1,276
     - 4,951
   * - gates of a lane together
     - 909
     - 1,280
     - 4,487
   * - and margin plus 1 ps before routing
     - not taken
     - 1,279
     - 4,531
   * - and delay only where an end misses
     - not taken
     - 7
     - 2,245
   * - and the routed repair on sign-off's parasitics, 2.5 ps guard (commit 2fdbab5)
     - 
     - 351
     - 2,589

Results
=======

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, cells (um2)
     - Before, commit b1ba78b
     - After, commit 2fdbab5
   * - input ports
     - 1,681 (146.1)
     - 1,621 (144.4)
     - 1,451 (133.3)
   * - macro input pins
     - 101 (5.9)
     - 1 (0.1)
     - 0
   * - flop to flop, one clock
     - 1,410 (82.4)
     - 2,346 (137.3)
     - 429 (25.2)
   * - scan shift paths
     - 569 (34.0)
     - 980 (57.8)
     - 709 (41.9)
   * - output ports
     - 1 (0.1)
     - 3 (0.2)
     - 0
   * - total
     - 3,762 (268.4)
     - 4,951 (339.7)
     - 2,589 (200.3)

Of the 429 flop-to-flop cells left, 398 join gated flops, 8 gated to ungated flops and 12 ungated flops; 11 chains were not traced to both flops.
The input-port class follows from the budgets, which count from the mean clock arrival at the port registers, as in release 1.1.
