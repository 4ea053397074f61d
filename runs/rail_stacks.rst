==========================================
Rail stacks and the grid beside the macros
==========================================

The core grid joins its M1 and M2 follow-pin rails to the M5 straps of each supply through stacks of V2, V3 and V4 where a strap crosses a rail of its own net.
Over each macro the macro grid draws M5 at 1.08 um and joins it to M4 and M6 only, and the core grid stops at the macro's halo.
In release 4.1 the own drop check put its worst VSS point of the 2:1 layout, 3.05% at ``clkbuf_leaf_14__10983_``, on a rail whose nearest stacks stood 27 um apart, against a strap pitch of 5.4 um.
This record measures the stack spacing of every rail on the release 4.1 layouts, changes the grid at the cause, and gives both drop analyses before and after.
Drop figures rest on the abstract SRAM models and are estimates.

Check
=====

``make check-rail-stacks`` reads the final database in the layout tool.
For each supply it merges the follow-pin wires on M1 and M2 into runs at each rail's height and counts a stack wherever a V2 on the rail has a V3 and a V4 above it and an M5 strap of the net over it.
Each run is cut at its stacks into pieces.
Every cell that draws current must stand within one strap pitch of a stack along its rail, so a piece between two stacks may be two pitches long, and at a rail end the last cell centre may lie one pitch from the stack.
Fillers, decaps and taps are left out at the rail ends, since they draw no current.
A run with no stack fails.
Each piece takes one region from the macro placement and the 1.08 um halo:

- halo border, where its rail lies within two rows of a halo's top or bottom edge and it overlaps that macro in x,
- pin channel, where it lies between two facing macros, within their rows' height and halos,
- open core, everywhere else.

The report names the piece under the worst drop point of each supply, as the drop check against sign-off and the 1 GHz sign-off run found them, and the supply metal inside the pin channels by layer.
``make check-rail-stacks-selftest`` cuts the VDD stacks of the two straps nearest the core's centre on the twenty rails around it, in memory, and the check must then fail on the pieces that this leaves.
``make signoff`` runs the check on both layouts after the drop check against sign-off.

Release 4.1
===========

Both layouts fail, the 2:1 layout with ten pieces over the limit and the square with nine, all in the halo border and all on one rail of the row beside a macro row.
The tables come from ``make check-rail-stacks`` on the final databases and the 1 GHz sign-off runs of the release 4.1 build of ``make signoff``.
Lengths are in um, at a pitch of 5.4 um.

.. list-table:: Longest piece by supply and region, pieces over the limit in brackets
   :header-rows: 1

   * - Supply, region
     - 2:1 layout
     - Square
   * - VDD, open core
     - 5.40 (0)
     - 5.40 (0)
   * - VDD, pin channel
     - 5.45 rail end (0)
     - 5.40 (0)
   * - VDD, halo border
     - 27.00 at y 67.77 (5)
     - 5.40 (0)
   * - VSS, open core
     - 5.40 (0)
     - 5.40 (0)
   * - VSS, pin channel
     - 5.40 (0)
     - 5.40 (0)
   * - VSS, halo border
     - 27.00 at y 30.24 (5)
     - 27.00 at y 109.62 (9)

Each core strap over a macro row starts at the first rail of its own net that it can reach with a full via.
The halo ended 0.05 um below the first row beside a macro, so the straps of one supply began a row further out, and the rail at the halo's edge met only the full-height straps of the pin channels, 27 um apart over a macro pair.
Only that one rail of the bordering row is bare, and which supply it is depends on the row's parity.

Only the own check's worst VSS point of the 2:1 layout sits on a bare rail, 12.98 um from a stack.
The other worst points were macro clock gates at the rail ends of pin channels, 3.0 to 3.7 um from a stack with the channel's last strap on one side only, or macros, which take their supply from the macro grid.

.. list-table:: Worst drop points of release 4.1 at 1 GHz
   :header-rows: 1

   * - Layout, analysis, supply
     - Instance
     - Drop
     - Rail piece
   * - 2:1, own, VDD
     - ``u_payload_store.u_lane5.u_read_gate.u_icg``
     - 2.73%
     - pin channel, 4.96 um rail end, 3.56 um from the stack
   * - 2:1, sign-off, VDD
     - the same
     - 2.36%
     - the same
   * - 2:1, own, VSS
     - ``clkbuf_leaf_14__10983_``
     - 3.05%
     - halo border, 27.00 um between stacks at y 30.24 um
   * - 2:1, sign-off, VSS
     - beside ``u_pending_queue.u_lane5.u_read_gate.u_icg``
     - 2.62%
     - pin channel, 5.15 um rail end, 3.70 um from the stack
   * - square, own, VDD
     - ``u_pending_queue.u_lane8.u_macro``
     - 2.59%
     - a macro
   * - square, sign-off, VDD
     - ``u_payload_store.u_lane8.u_macro``
     - 2.43%
     - a macro
   * - square, own, VSS
     - ``u_payload_store.u_lane1.u_read_gate.u_icg``
     - 2.80%
     - pin channel, 4.40 um rail end, 2.99 um from the stack
   * - square, sign-off, VSS
     - ``u_payload_store.u_lane0.u_macro``
     - 2.54%
     - a macro

Grid change
===========

The core grid now gives way to a macro over 0.54 um above and below it, two rows inside the placement halo, and keeps 1.08 um at its sides, where the pin channels run (``PDN_MACRO_HALO_Y``).
Its straps then reach the rail at the halo's edge.
On the 2:1 layout with release 5.0's clock tree this alone removed every long piece, and the own check's worst VSS point moved off the halo border, but sign-off's VSS drop rose to 2.72% at the macro gates of pending lane 5, at a rail end in the channel between lanes 4 and 5, where the own check read 0.22 mV less than sign-off.
The drop check against sign-off failed there, by 0.03 points, and sign-off read above release 4.1.
The macro gates, each with its tap buffer beside it, stand at the ends of the channel rails next to the halo, fed from one side by a stack up to 5.4 um away.

The core M5 straps therefore moved from 5.4 um to 2.7 um (``PDN_STRAP_PITCH``), so that every cell stands within 2.7 um of a stack and each channel rail end within 2.7 um of its last stack.
M6 and the layers above are unchanged, and the macro grid is unchanged.

After
=====

The check passes on both release 5.0 layouts at a pitch of 2.7 um, with no piece longer than 2.75 um (a 2:1 pin-channel rail end whose last cell centre lies within 2.7 um).
Every worst drop point of both analyses is now a macro on the macro grid.

.. list-table:: Longest piece by region, release 5.0 (2:1 layout; square)
   :header-rows: 1

   * - Supply
     - Open core
     - Pin channel
     - Halo border
   * - VDD
     - 2.70; 2.70
     - 2.75; 2.70
     - 2.70; 2.70
   * - VSS
     - 2.70; 2.70
     - 2.70; 2.70
     - 2.70; 2.70

.. list-table:: Drop at 1 GHz in ``func``, own check against sign-off with sign-off's power, VDD/VSS
   :header-rows: 1

   * - Layout and grid
     - Own check
     - Sign-off
     - Own less sign-off
   * - 2:1, release 4.1
     - 2.73/3.05%
     - 2.36/2.62%
     - +0.37/+0.43
   * - 2:1, halo above and below at 0.54 um, straps at 5.4 um (trial)
     - 2.72/2.69%
     - 2.35/2.72%
     - +0.37/-0.03
   * - 2:1, release 5.0
     - 2.35/2.67%
     - 2.21/2.46%
     - +0.15/+0.21
   * - square, release 4.1
     - 2.59/2.80%
     - 2.43/2.54%
     - +0.16/+0.26
   * - square, halo above and below at 0.54 um, straps at 5.4 um (trial)
     - 2.59/2.85%
     - 2.43/2.55%
     - +0.16/+0.30
   * - square, release 5.0
     - 2.57/2.55%
     - 2.42/2.51%
     - +0.15/+0.04

The trials are runs of sign-off's power and drop checks alone on layouts of the release 5.0 flow with the 5.4 um straps, and the release 5.0 figures are those of the release's sign-off runs.
The square's VSS margin of the own check over sign-off is 0.04 points, at the payload lane 0 macro, where both analyses read through the macro grid.

Pin channels
============

Supply metal inside the nine pin channels of the 2:1 layout (4,851 um2) rose on M5 from 155 to 355 um2 and on M3 from 7 to 17 um2, the stacks' landing pads, and is unchanged on the other layers.
On the square's ten channels (4,495 um2) M5 rose from 168 to 321 um2 and M3 from 8 to 15 um2.

``make channel-congestion`` counts, in every gcell of the pin channels after global routing, the nets whose route guides cover it on each layer against the tracks that no supply shape covers there.
The guides are wider than the routes, so a few gcells read more demand than tracks on M2 and M3, where the nets reach cell pins, before and after alike, while the router's own count finds no overflow on either layout after the change.

.. list-table:: Guide demand against free tracks in the pin channels, release 4.1 and release 5.0
   :header-rows: 1

   * - Layer
     - 2:1, usage
     - 2:1, worst gcell
     - Square, usage
     - Square, worst gcell
   * - M2
     - 24.1% and 24.4%
     - 142% and 142%
     - 15.7% and 15.8%
     - 131% and 125%
   * - M3
     - 33.1% and 33.9%
     - 147% and 138%
     - 25.1% and 25.7%
     - 125% and 119%
   * - M4
     - 25.8% and 25.4%
     - 100% and 108%
     - 17.3% and 16.9%
     - 100% and 83%
   * - M5
     - 20.5% and 20.1%
     - 108% and 108%
     - 15.4% and 14.8%
     - 92% and 92%
   * - M6
     - 17.2% and 17.1%
     - 111% and 100%
     - 7.5% and 7.8%
     - 89% and 89%
   * - M7
     - 9.7% and 9.9%
     - 100% and 89%
     - 8.2% and 8.9%
     - 89% and 78%

The straps take 5% of the channels' free M5 tracks on the 2:1 layout (171,480 to 162,684 gcell tracks) and 4% on the square, and the channels' M5 demand fell slightly in both.
Over the whole die the router's capacity fell by 7% on M5 and 4% on M3 and M4. Its most crowded area read 121% of capacity against 120% on the 2:1 layout, with 3.9% of the die over capacity against 3.5%, and 118% against 115% on the square, with 0.9% against 0.7%. Detailed routing finished without violations on both.

Not checked
===========

The drop between the macro grid's M4 straps and the macro pins, which now sets the worst point of both analyses, was not compared between the two solvers.
The M8 and M9 crossings, which the two solvers model in patterns of their own, were not compared either.
