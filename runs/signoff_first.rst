======================
First whole sign-off
======================

The first whole run of the sign-off command, in the three modes at SS, TT and FF on the routed design of R7 (commit 1ebf6ef and the configuration of 9a94f45), passed 27 checks and failed three::

   FAIL  crossings    10 of 11 items passed
         fail other/rst_core_n: rst_core_n, rst_reg_n: matches no crossing that an earlier entry has not taken
         note: mode shift only shifts scan chains, and was not searched
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.6469 % (at most 3), 32.5 mV at clkbuf_macro_u_payload_store_u_lane2_u_macro (73.71, 3.51)
         fail drop/VSS: 4.0134 % (at most 3), 28.1 mV at clkbuf_macro_u_pending_queue_u_lane4_u_macro (106.65, 100.98)
   SIGNOFF FAIL dunker_rm (not signed off): 27 passed; failed: crossings, ir, record

Crossings
=========

The configuration listed the reset pins a second time for shift mode, with the scheme ``other``.
Sign-off does not search shift mode, which only shifts the chains, so the entry matched nothing and failed.
It was removed; the functional and BIST entry still names both pins.

Static drop
===========

The workload gives the block about 180 mW at the typical corner, twice the plan's estimate, since the response delay line and the capture registers switch with random data in every cycle.
Both worst points lay at the macro rows along the north and south edges, 36 um and 37 um from the nearest feed row of their rail: the feed lattice was offset a quarter pitch from the die's centre lines, which in a die 104 um tall leaves one rail's rows far from one edge.
A map of the drop in 25 um squares showed 15 to 21 mV almost everywhere, near the feeds too, so most of the drop forms in the stack between the rails and M8, not along M9.

The drop was recomputed with the sign-off run's own power per instance and script, on placed copies of the design with changed grids.

.. list-table::
   :header-rows: 1

   * - Grid and feeds
     - VDD
     - VSS
   * - as run, on the routed design
     - 4.65%
     - 4.01%
   * - feed lattice on the centre lines, routed design
     - 2.82%
     - 3.06%
   * - same, on the placed design
     - 2.77%
     - 2.81%
   * - M5 core straps every 2.7 um
     - 2.75%
     - 2.77%
   * - M6 straps 0.576 um wide
     - 2.79%
     - 2.61%
   * - M7 straps every 5.4 um
     - 2.32%
     - 2.50%
   * - M7 straps 1.088 um wide every 5.4 um
     - 2.00%
     - 2.14%
   * - M7 straps 1.6 um wide every 5.4 um
     - 1.83%
     - 1.92%
   * - M7 straps 0.544 um wide every 2.7 um
     - 2.00%
     - 2.17%

The feed lattice now puts the VDD columns and VSS rows on the die's centre lines.
A second whole run with 1.088 um M7 straps every 5.4 um was stopped after its DRC check failed rule M7.W.2 (M7 no wider than 640 nm) at 75 places, so M7 now carries 0.544 um straps every 2.7 um, which gives the same drop on the placed design and leaves 60% of M7 to signals.
Wider M8 and M9 straps are refused by the grid generator above 2 um, and a pitch below 7.2 um likewise.

Record
======

The record check failed because runs/signoff.csv did not exist yet; the next whole run is made with ``--record``.
