=========================
Floorplan of the square
=========================

The square layout (``make OUTLINE=square``, settings in flow/outline_square.mk) places the release 2.0 netlist in a square of the 2:1 die's area.
This record gives the derivation of its floorplan, the drop estimated at placement and the choice of its feed lattice.
Figures rest on the abstract SRAM models and are estimates.

Outline
=======

The floorplan stage derives the core from the netlist, each flop counted at the area of its scan equivalent, at 56% utilization.
With ``CORE_ASPECT_RATIO`` of 1 it reports::

    floorplan: cells 6185.2 um2, macros 5337.0 um2, derived core 143.26 x 143.64 um (532 rows, 2653 sites)
    floorplan: fixed core 143.42 x 143.37 um (531 rows, 2656 sites), starting utilization 56.0%

The fixed core of 531 rows and 2,656 sites is 20,562.7 um2 against the 2:1 core's 20,557.8 um2, and its sides differ by 0.04%.
On the count at RTL freeze, 6,175 um2 of cells, it gives 55.98%.
The die is 145.584 x 145.530 um, 21,186.8 um2, under the limit of 21,220 um2.

The plan gave the core as 143.37 x 143.42 um, height first, and its channels as (143.37 - 75.24) / 5 = 13.5 um.
The macro rows run along the width, 143.42 um, and (143.42 - 75.24) / 5 is 13.64 um, so the channels are 13.636 um (``MACRO_CHANNEL``) and lane 8's channel 13.640 um.
After the 1.08 um halos 11.48 um of rows remain in each channel, not 11.3 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (die coordinates, um)
   * - payload row
     - y = 1.112 to 29.112, lanes 0 to 8 from x = 1.080 to 144.504
   * - pending row
     - y = 110.736 to 144.336
   * - middle band
     - y = 29.112 to 110.736, 81.62 um tall
   * - pin channels
     - x = 9.440 to 23.076, 39.796 to 53.432, 70.152 to 83.788, 100.508 to 114.144, 122.504 to 136.144
   * - log macro
     - x = 127.784 to 144.504, y = 31.344 to 73.344, R0, pins facing west
   * - taps
     - 2,958 end caps and 742 tap cells, one at each end of every row piece

The floorplan check on the placed square (``make OUTLINE=square flow-check``) passes: 8 checks, core and die square within 0.04%, utilization 56.6% by its count, every channel 13.636 um against the 13.582 um that it holds them to, the log macro's foot 2.232 um above the payload row.
Its bad square case fails with 23 expected reasons (``make OUTLINE=square flow-check-selftest``).
The sign-off early runs of both square configurations pass on the placed DEF (``make OUTLINE=square early``).

Pins
====

Each channel leaves 9.30 um of the north edge clear of the 2.16 um pin keep-outs of its macros.
A lane's 64 pins go 32 to M5 and 32 to M7 at every second track, runs of 3.0 um and 4.0 um, and in channel 0 the two lanes' M7 runs span x = 11.65 to 20.90 um, 9.25 um of the 9.30 um.
Every pin found a place at the first floorplan, so the plan stood.
The west edge has 77.3 um of band clear, of which the response pins take 36.7 um on M6 and 27.6 um on M4.
The result port leaves the east edge from y = 75.5 to 79.6 um, just above the log macro's keep-out.
The pins-and-outline view of that floorplan was committed as signoff/pins_outline_square.txt (commit f4b9711), and every later run has rebuilt it equal.

Drop and the feed lattice
=========================

The 2:1 lattice centred on the square would give each rail 6 feeds, with no VDD row over either macro row.
Lattices of 9 feeds a rail at 50 um were tried on the routed square at 1 GHz, by sign-off's drop check with only the feed points changed, and estimated at placement by the flow's own analysis in ``func`` (``make OUTLINE=square ir``) and by the own drop run of each BIST group and of shift (``make check-ir-modes`` on the placed database).
Each rail's drop depends on its own feeds alone, so a rail keeps its figure across lattices that share its points.

.. list-table::
   :header-rows: 1

   * - Lattice
     - Placement, ``func``, VDD and VSS
     - Sign-off, routed, ``func``, VDD and VSS
   * - A: the 2:1 pattern, VDD rows at y = 15.1, 65.1, 115.1 um and VSS rows half a pitch above
     - 2.26%, 2.18%
     - 2.58%, 5.19% beside payload macro 0
   * - B: both rails on rows at the die's centre lines, y = 22.8, 72.8, 122.8 um, VSS 25 um east of VDD
     - 2.01%, 2.02%
     - 3.81% beside payload macro 8, 2.54%
   * - C: both rails on rows at y = 15.1, 65.1, 115.1 um, VSS 25 um east of VDD
     - 2.05%, 2.08%
     - 2.58%, 2.60%
   * - D: VDD as in C, VSS as in B
     - not run
     - 2.58%, 2.54%

Lattice A is the first whole sign-off run of ``dunker_rm_square_1g``, which passed every other check but the record.
B, C and D are ``signoff run --only power,ir`` on the routed layout of commit b6d9a6f with the feed points of each lattice.

The drop is worst at the macros in the corners of the die, where one rail's nearest column is 30 um away.
In sign-off's map, in 25 um squares, B left VDD at 2.8% to 3.8% along the whole payload row, and A left VSS at 4.0% to 5.2% there.
A VDD row on the payload macros' centre line serves that row.
The flow's own estimate at placement read 0.5 to 3 points less than sign-off at those corners and ranked the lattices wrongly, so the lattice was chosen on sign-off's check of the routed layout.

C was taken first, and the floorplan accepted with it at placement: BIST 2.55% on VDD and 2.67% on VSS in every group, shift 1.21%.
On the final square (commit ab38776), whose clock tree puts large buffers beside the pending macros' clock pins at the north edge, the own BIST check read 3.00% on VSS beside ``clkbuf_macro_u_pending_queue_u_lane1_u_macro``, 27.5 um from the top VSS row, and failed.
D moves VSS to the rows of B, 20 um from the north edge, and reads 2.48% on VSS and 2.87% on VDD in BIST, 1.18% in shift, on the same database.
D was taken (``FEED_ORIGIN`` and ``FEED_VSS_OFFSET`` in flow/outline_square.mk, commit f637fd9).
The grid itself is the 2:1 layout's, so only the feed points changed, and the layout stayed the same.

.. list-table::
   :header-rows: 1

   * - Own drop check, 1 GHz
     - C, placed
     - C, final
     - D, final
   * - BIST, worst group, VDD
     - 2.55%
     - 2.87%
     - 2.87%
   * - BIST, worst group, VSS
     - 2.67%
     - 3.00%
     - 2.48%
   * - shift, worst rail
     - 1.21%
     - 1.21%
     - 1.18%
