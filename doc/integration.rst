=====================
dunker-rm integration
=====================

dunker-rm reaches the chip as a hard block, ``dunker_rm``, with an outline of 204.66 x 103.68 um.
Its signal pins stand on the four edges, its supply pins cover the block on M8 and M9, and it holds 19 SRAM macros.
The one layout is signed off in two speed grades, 900 MHz and 1 GHz (specification, Speed grades), with the same outline, pins and pin order as release 1.2, so the chip can take either grade without change.
Release 3.0 added a square layout of the same design, ``dunker_rm_square``, for a chip that needs that shape (Square outline).
Release 4.0 gates each macro clock pin by its port's access and lays both layouts out again in the same dies, with the same pins, pin order and feed lattices, so the boundary, the register map and the behaviour at the ports are unchanged, while the timing models, the netlists and the power are new (Macro clock gates, Power by workload).
Release 5.0 lays both layouts out again in the same dies, with the same pins, pin order and feed lattices, with M5 supply straps every 2.7 um and a repaired clock tree on the square, so the views are new again and the boundary is unchanged (Supply, Macro clock gates).
Release 6.0 adds the window refill, which holds ``exp_ready`` low after stale retirements until the window has its depth back (interface, Expected and response ports), and lays both layouts out again in the same dies, with the same pins, pin order, feed lattices and grid, so the views are new and the boundary is unchanged.
A generator that always honours ``exp_ready`` needs no change, and in traffic without stale retirements ``exp_ready`` behaves as before.
Release 6.1 changes only the build: its design, layouts and views are release 6.0's.
The ports and registers are specified in the interface document.

Changes from release 1.2
========================

The boundary of the block is that of release 1.2.
Sign-off of both grades rebuilds the pins-and-outline view (die, core and every pin shape in order) from the layout of commit 2fdbab5 and finds it equal to the view taken from the release 1.2 LEF, so the pins, their order, their layers and the outline are unchanged.
The supply pins stay on M8 and M9, and the abstract obstructs the same layers.
The register map is unchanged, and the block acts at its ports cycle for cycle as release 1.2 does, apart from the window refill of release 6.0, since every register of release 2.0 pairs with one of release 1.2 and is proven equal to it (run record, Release 2.0 RTL against release 1.2), and release 6.0 is proven equal to release 1.2 with the refill added (``make equiv-release-1.2``).

The clocks depend on the grade.
In ``func`` and ``mbist``, ``clk_core`` runs at 1.111 ns in the 900 MHz grade, as in release 1.2, and at 1.000 ns in the 1 GHz grade.
``clk_reg`` at 5.0 ns, both clocks at 10 ns in ``shift`` and the port budgets in ns are unchanged (Clocks and resets, Port budgets).

Power and drop are estimates from the sign-off runs of each grade, with the abstract memories and 3.0 mW (900 MHz) or 3.34 mW (1 GHz) added to each macro.
The project's own drop runs in BIST and shift were first run with the 1 GHz grade's constraints and macro power, which draw the most; from release 3.1 they run in both grades (record of figures met).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (commit 4300192)
     - 2.0, 900 MHz
     - 2.0, 1 GHz
   * - power at TT, sign-off workload
     - 180.1 mW
     - 180.5 mW
     - 200.4 mW
   * - leakage at TT
     - 2.48 mW
     - 2.48 mW
     - 2.48 mW
   * - static drop in ``func``, ``VDD`` and ``VSS``
     - 2.16%, 2.51%
     - 2.19%, 2.50%
     - 2.43%, 2.78%
   * - static drop in BIST and in shift, worst rail
     - 2.34%, 1.06%
     - not run
     - 2.59%, 1.15%

The 2.0 figures come from the sign-off runs of dunker_rm and dunker_rm_1g on commit 2fdbab5 and from ``make checks`` on the same database, and the 1.2 figures from the sign-off and own runs of release 1.2.

The timing views come in one set for each grade: the Liberty models ``dunker_rm_<mode>_<corner>`` and the constraints ``dunker_rm_<mode>.sdc`` at 900 MHz, and ``dunker_rm_1g_<mode>_<corner>`` and ``dunker_rm_1g_<mode>.sdc`` at 1 GHz (Views).
The 1 GHz set is new.
Every view is written again from the new layout, so the 900 MHz models, the netlist, the parasitics and the scan description replace those of release 1.2 as well.
The clock tree was built again, and the models carry its insertion delays (Views).
The worst paths of the layout, from ``make worst-paths`` on commit 2fdbab5 with the hand-off parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - 1 GHz
     - 900 MHz
     - Path
   * - setup at SS, ``func`` and ``mbist``
     - +54.0 ps
     - +165.0 ps
     - ``u_slot_pool.free[1]`` into ``u_pending_queue.count[7]``
   * - setup at SS, ``shift``
     - +5,696.8 ps
     - +5,696.8 ps
     - ``u_rsp_ingress.stage_valid[4]`` to ``scan_out[5]``
   * - hold at FF, every mode
     - +11.1 ps
     - +11.1 ps
     - ``rsp_data[13]`` into stage 0 of the response delay line

Sign-off's own figures on the same database are +55.0 ps and +166.0 ps of setup and +12.5 ps of hold.

The scan chains keep their ports and clocks and now hold 9,895 flops on the 2:1 layout, against 9,862 in release 1.2, because the 7 flops of ``WINDOW_PEAK`` are now the design's own, the spare flops went from 152 to 160, and the window refill of release 6.0 adds 18 (Test modes).

Square outline
==============

The square layout, ``dunker_rm_square``, is the same design in a die of 145.584 x 145.530 um (21,187 um2), for a chip that has no room for the 2:1 outline.
Its netlist, registers, clocks, modes, port budgets and timing behaviour are those of the 2:1 layout, and it is signed off in both speed grades (configurations ``dunker_rm_square`` and ``dunker_rm_square_1g``).
What differs for the chip is the outline, the pin positions, the feed lattice, the insertion delays and the timing models.
Its views carry ``_square`` after the design name (``dunker_rm_square.lef``, ``lib/dunker_rm_square_1g_func_ss.lib``) and are written into build/handoff_square/ by ``make OUTLINE=square handoff``, with the same checks as the views of the 2:1 layout.
The cell in the LEF, the Liberty models and the netlist is still ``dunker_rm``, so the chip's netlist takes either layout unchanged.

Each pin keeps its name, edge, layer and place in the order along its edge, at positions fixed at the square's first floorplan and held by its pins-and-outline view (signoff/pins_outline_square.txt).
Coordinates are from the die's south-west corner, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Position along the edge
   * - north
     - ``exp_data`` lane i (bits 64i to 64i+63), in the pin channel of lane i
     - M5, M7
     - x = 11.6 to 15.6 (lane 0), 16.9 to 20.9 (1), 42.0 to 46.0 (2), 47.3 to 51.2 (3), 72.4 to 76.4 (4), 77.7 to 81.6 (5), 102.7 to 106.7 (6), 108.0 to 112.0 (7), 130.0 to 134.0 (8)
   * - north
     - ``exp_valid``, ``exp_ready``
     - M5
     - x = 14.7, 14.8
   * - west
     - ``rsp_valid``, ``rsp_data``, lane 0 at the top
     - M4, M6
     - y = 51.5 to 88.3
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``
     - M4, M6
     - y = 75.5 to 79.6, above the log macro
   * - south
     - clocks, resets, ``test_mode``, ``scan_en`` and the register port
     - M5, M7
     - x = 72.3 to 77.6
   * - south
     - ``scan_in``, ``scan_out``, a pair for each chain
     - M7
     - x = 11.7 to 134.0

The supply pins cover the block on M8 and M9 as on the 2:1 layout.
The grid is sized for feeds of each rail at a 50 um pitch, 9 of each, which the chip must provide as a condition of the drop figures.
VDD has feeds at x = 10.29, 60.29 and 110.29 um on rows at y = 15.08, 65.08 and 115.08 um, and VSS at x = 35.29, 85.29 and 135.29 um on rows at y = 22.77, 72.77 and 122.77 um, each a 16 um pad that meets every M9 strap of its net beneath it (signoff/power_sources_square.toml lists the points on the straps).
The 2:1 lattice pattern, with the rails' rows half a pitch apart, left one rail 40 um from the corner macros of the square and read 5.19% of drop there (specification, Clock and power).

The square has a clock tree of its own, so its timing models carry other insertion delays, from its ``make OUTLINE=square handoff`` run on the final database of commit ab38776.
Both grades and every mode give the same.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, 2:1
     - ``clk_core``, square
     - ``clk_reg``, 2:1
     - ``clk_reg``, square
   * - SS
     - 193 to 300 ps
     - 187 to 290 ps
     - 93 to 98 ps
     - 67 to 72 ps
   * - TT
     - 136 to 218 ps
     - 133 to 209 ps
     - 68 to 72 ps
     - 49 to 54 ps
   * - FF
     - 103 to 171 ps
     - 103 to 164 ps
     - 53 to 57 ps
     - 38 to 43 ps

The worst paths of the square, from ``make OUTLINE=square worst-paths`` with its hand-off parasitics, are +56.5 ps of setup at SS at 1 GHz (+167.5 ps at 900 MHz), from ``exp_valid`` into the issue-time clock gate of the expected input register, and +12.4 ps of hold at FF, from stage 2 to stage 3 of response lane 1.
The port budgets are the same, and the models' arcs at the ports differ from the 2:1 models by the pins' new wires (runs, closure of the square).

Views
=====

``make handoff`` writes the views into build/handoff/ from the routed design that ``make final`` builds, and checks each of them against the final database.
A view is written again only when one of its inputs has changed.
The layout, abstract, netlist, parasitics, scan and BIST views serve both speed grades and are written once.
The constraints and the timing models depend on the clock periods, so each grade has its own complete set, written from its own entry files of the constraints: ``constraints/<mode>.sdc`` at 900 MHz and ``constraints/<mode>_1g.sdc`` at 1 GHz.
The 900 MHz views keep the plain names, and the name of every 1 GHz view carries ``_1g`` after the design name.
Shift runs at 10 ns in both grades, and its views are still written for each grade.
The views of a metal-only change are written from its own database with the same names and checks (Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff/
     - Contents
   * - layout
     - ``dunker_rm.gds``
     - the routed design's GDS as streamed by the flow, with the 19 SRAM macros as empty cells
   * - abstract
     - ``dunker_rm.lef``
     - the outline, 1,338 signal pins, ``VDD`` and ``VSS`` on M8 and M9, and an obstruction over the whole outline on every layer from M1 to M9
   * - netlist
     - ``dunker_rm.v``
     - the final netlist with taps, without fillers
   * - timing models, 900 MHz
     - ``lib/dunker_rm_<mode>_<corner>.lib`` for the modes ``func``, ``mbist`` and ``shift`` and the corners ``ss``, ``tt`` and ``ff``
     - nine libraries, each named as its file and holding the one cell ``dunker_rm``
   * - timing models, 1 GHz
     - ``lib/dunker_rm_1g_<mode>_<corner>.lib``
     - nine libraries as above
   * - parasitics
     - ``spef/dunker_rm_ss.spef``, ``spef/dunker_rm_tt.spef``, ``spef/dunker_rm_ff.spef``
     - the routed design, extracted with sign-off's rules and via resistances
   * - constraints, 900 MHz
     - ``sdc/dunker_rm_func.sdc``, ``sdc/dunker_rm_mbist.sdc``, ``sdc/dunker_rm_shift.sdc``
     - each mode in one file that sources nothing, with every port budget referred to a register's clock pin
   * - constraints, 1 GHz
     - ``sdc/dunker_rm_1g_func.sdc``, ``sdc/dunker_rm_1g_mbist.sdc``, ``sdc/dunker_rm_1g_shift.sdc``
     - as above
   * - scan
     - ``dunker_rm_scan.json``
     - each chain's ports, length, clock and inversion, and the held ports and clock periods of shift
   * - scan chains for test tools
     - ``dunker_rm_scan.def``
     - a DEF ``SCANCHAINS`` section with each chain's ports, its flops in order with their scan pins, and its clock as the partition
   * - BIST
     - ``dunker_rm_bist.json``
     - the registers and fields, the start sequence, the failure fields, the groups in test order with the number and instance of each macro, the cycle count, and the gate-level runs behind it

Each timing model is written in a session of its own with one corner's cell libraries and that corner's parasitics, from the entry file of the mode and grade (``constraints/func.sdc`` or ``constraints/func_1g.sdc`` for ``func``, case analysis included).
With several corners loaded, the fast model would take the slow corner's clock-to-output delays and hide hold misses at the chip level.
The ``set_driving_cell`` line is left out of the constraints there, so that no arc of the model counts the driving cell's delay.
The macros have a typical view only, which serves at every corner.
The ``func`` and ``mbist`` models came out the same apart from their library names.
A model holds no clock period, so the models of the two grades also differ only in their library names, and the check holds each clock's minimum period in a model to the period of its grade.
The insertion delays below are the models' clock tree paths at a sharp rising edge, early to late with the derates, from the ``make handoff`` runs of release 6.0 on the final databases, 2:1 layout first.
The models of every mode and of both grades give the same.
The early end is that of the macros, which the tree clocks ahead of the registers (specification, Clock and power).
The project's own clock-tree check on release 6.0's final databases puts the mean macro clock pin 79.1 ps (2:1) and 76.4 ps (square) ahead of the mean register at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - ``clk_core`` insertion (sharp edge)
     - ``clk_reg`` insertion (sharp edge)
   * - SS
     - 0.63 V
     - 100 C
     - 187 to 298 ps; 196 to 296 ps
     - 95 to 100 ps; 63 to 69 ps
   * - TT
     - 0.70 V
     - 25 C
     - 138 to 217 ps; 141 to 216 ps
     - 68 to 72 ps; 46 to 51 ps
   * - FF
     - 0.77 V
     - 0 C
     - 107 to 171 ps; 108 to 172 ps
     - 52 to 56 ps; 37 to 41 ps

The parasitics are extracted by OpenROAD from the final DEF, with the platform's ``rcx_patterns.rules`` and the via resistances of the platform's RC settings (V9 takes V8's value).
These are the rules and settings of sign-off's extraction, which the flow's routed hold repair reads as well.
The rules hold one process model, so the three SPEF files are the same extraction.
The layout tool's own extraction, which the other stages of the flow keep, had read up to 3.7 ps more hold slack on short port paths (run record, Hold cells of release 2.0), so OpenROAD stands in for it here.
In the ``make handoff`` run on commit 2fdbab5 the hand-off SPEF equals the SPEF of both sign-off runs line for line apart from its date, over 45,860 nets and 56.0 pF.
The two timers then read nearly the same worst slacks from it:

.. list-table::
   :header-rows: 1

   * - Timer
     - Setup at SS, 900 MHz
     - Setup at SS, 1 GHz
     - Hold at FF
   * - sign-off, the project's constraints, one corner at a time
     - +166.0 ps
     - +55.0 ps
     - +12.5 ps
   * - the layout tool, the written constraints, three corners loaded (Checks of the views)
     - +165.0 ps
     - +54.0 ps
     - +12.5 ps

The constraints of each mode are written by the timer once it has read the mode's file on the final database, with the three corners' libraries and parasitics loaded.
The mode files source the sign-off command's SDC helper, which places each port budget at the mean clock arrival at the block's port registers.
In the written file each budget names the register clock pin that the helper chose (``-reference_pin``), the one nearest that mean at all three corners, so the file needs neither the helper nor the project's constraints folder.
The writer names the SS library in every ``set_driving_cell``. That option is dropped, so that a session with one corner's libraries reads the file too.

The BIST cycle count and failure reports are measured on the final netlist (Memory BIST below).

Checks of the views
-------------------

.. list-table::
   :header-rows: 1

   * - View
     - Checked against the final database
   * - layout
     - the cells without layout are exactly the masters of the database's macros, each a ``CLASS BLOCK`` macro of the kit's macro LEF under the same name, with as many instances as the database and each instance at its origin and orientation there
   * - abstract
     - the outline, every port with its direction, use, layers and shapes, no other pin, and an obstruction over the whole outline on every routing layer up to the supply pins
   * - timing models
     - one cell in a library named for the grade, mode and corner, every port with its direction, both clocks marked as clocks, an arc from ``clk_core`` or ``clk_reg`` on exactly the ports that the block's own timing in that mode, grade and corner reaches, and each clock's minimum period within 2 ps of the block's own and no longer than the clock's period in the grade
   * - parasitics
     - every net that joins two or more pins, with a connection for each pin, and no net that the database lacks
   * - constraints
     - no ``source`` line, no call of the sign-off helper and no library named in ``set_driving_cell``, every query matching with the three corners loaded, the clocks and their periods as the entry file of the mode and grade defines them, and the worst setup and hold slack at each corner equal, to 0.005 ps, to those that the entry file gave in the session that wrote the file
   * - scan
     - each chain traced from its scan input to its scan output, with its length, clock and inversion, and every scan flop on a chain; the writer stops when the shift constraints of the two grades differ in their periods or held ports
   * - scan chains for test tools
     - each chain's ``START`` and ``STOP`` ports against the traced chain, its flops in the traced order with their pins, its partition against its clock, and every scan flop on a chain
   * - BIST
     - every macro in its group, numbered by group and lane, the groups' cycles adding up, each register's address and fields against the register block's decode in the RTL, the start sequence on them, failure fields wide enough for every macro number and word, the simulated count between the March count and the specification's bound, and each planted fault reported at its macro's number and word after as many cycles as a passing run

The results stand in build/handoff/checks/.
The ``make handoff`` run on the final database of commit 2fdbab5 passed every check and gave the figures below.
The slacks are those of the written constraints with the three corners loaded, which equal those of the project's constraints in the same session.
The grades differ only in the setup slack of ``func`` and ``mbist``, and the models of both grades give the same minimum periods.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack, 900 MHz
     - Worst setup slack, 1 GHz
     - Worst hold slack
     - ``clk_core`` minimum period, model and block
   * - ``func``, ``mbist``
     - SS
     - 164.98 ps
     - 53.98 ps
     - 26.29 ps
     - 946.0 ps, 946.0 ps
   * - ``func``, ``mbist``
     - TT
     - 282.03 ps
     - 171.03 ps
     - 19.50 ps
     - 655.6 ps, 655.5 ps
   * - ``func``, ``mbist``
     - FF
     - 344.25 ps
     - 233.25 ps
     - 12.51 ps
     - 514.0 ps, 514.0 ps
   * - ``shift``
     - SS
     - 5,700.59 ps
     - 5,700.59 ps
     - 26.29 ps
     - 1663.5 ps, 1663.5 ps
   * - ``shift``
     - TT
     - 5,787.32 ps
     - 5,787.32 ps
     - 19.50 ps
     - 1130.1 ps, 1130.1 ps
   * - ``shift``
     - FF
     - 5,836.82 ps
     - 5,836.82 ps
     - 12.51 ps
     - 833.5 ps, 833.1 ps

The ``clk_reg`` minimum period is 489.5 ps at SS, 342.9 ps at TT and 261.9 ps at FF in every model.

``make handoff-selftest`` makes copies of the views with one fault in each (a missing pin, a shortened obstruction, a renamed macro cell, register-port pins without arcs, a wrong minimum period, a 1 GHz model with a ``clk_core`` minimum period of 1,111 ps, a 900 MHz model in the place of a 1 GHz one, a missing net, a changed clock uncertainty, a sourced SDC helper, the 900 MHz ``func`` constraints in the place of the 1 GHz ones, a 1 GHz shift at speed, a wrong chain length, two flops swapped in the scan DEF, a renumbered macro, a moved register field), and passes only when each check fails on its copy and names that fault.

Memory macros
=============

The kit's memories have an abstract view only, a LEF and a typical Liberty, so the GDS holds each of the 19 macros as an empty cell named as the macro in the kit's LEF.
The chip's stream must replace each of these cells with the memory's own layout, drawn to the origin and outline of that LEF.
The macros stand as below in the final database.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instances
     - Size
     - Placement
   * - ``fakeregfile_128x64``
     - 9
     - ``u_pending_queue.u_lane<i>.u_macro``, i = 0 to 8
     - 8.36 x 33.6 um
     - upper row, lower edge at y = 68.88 um
   * - ``fakeregfile_64x64``
     - 9
     - ``u_payload_store.u_lane<i>.u_macro``, i = 0 to 8
     - 8.36 x 28.0 um
     - lower row, lower edge at y = 1.112 um
   * - ``fakeram_256x64``
     - 1
     - ``u_event_log.u_log.u_macro``
     - 16.72 x 42.0 um
     - lower left corner at (186.858, 60.48) um, ``R0``

Lane i has the same x in both rows, with its lower left corner at 30.618, 55.178, 63.538, 88.098, 96.458, 121.018, 129.378, 153.938 and 162.298 um for i = 0 to 8.
The even lanes are placed ``MY`` in the upper row and ``R180`` in the lower row, the odd lanes ``R0`` and ``MX``, and lanes 1 and 2, 3 and 4, 5 and 6, and 7 and 8 abut in pairs.
The layout check reads the GDS with KLayout and holds these cells, their counts and their placements to the final database and to the kit's LEF.
A memory whose outline or pins differ from the kit's LEF needs the block to be laid out again.

Macro clock gates
=================

Each macro clock pin is driven by a clock gate of its own, ``ICGx8DC_ASAP7_75t_SL`` in the ``macro_clock_gate`` wrapper, which stands beside the pin and passes a rising edge only in the cycles where its port's enable is high (specification, Macro clock gates).
The gate's test enable is ``scan_en``, so in shift every macro is clocked in every cycle, as in release 3.1.

.. list-table::
   :header-rows: 1

   * - Pin
     - Gate instance
     - Enable
   * - ``rclk`` of ``u_pending_queue.u_lane<i>.u_macro`` and ``u_payload_store.u_lane<i>.u_macro``
     - ``...u_lane<i>.u_read_gate.u_icg``
     - the read enable after the BIST mux, the net of ``ren_in``
   * - ``wclk`` of the same macros
     - ``...u_lane<i>.u_write_gate.u_icg``
     - the write enable after the BIST mux, the net of ``wen_in``
   * - ``clk`` of ``u_event_log.u_log.u_macro``
     - ``u_event_log.u_log.u_clock_gate.u_icg``
     - the RAM enable after the BIST mux, the net of ``ce_in``

The clock tree ends each macro branch at its gate's clock input and taps it so that the macro pin stands about 70 ps ahead of the mean register arrival at SS, as before the gates.
The insertion delays on the final databases, from ``clk_core`` to the clock pins, with extracted parasitics and no derate (own clock-tree check), are (ps):

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Macro clock pins, range; mean
     - Registers, mean
     - Macro pins ahead of the registers
   * - 2:1, SS
     - 229.0 to 246.7; 239.4
     - 318.5
     - 79.1
   * - 2:1, TT
     - 162.1 to 175.0; 168.8
     - 227.8
     - 59.0
   * - 2:1, FF
     - 123.9 to 134.7; 128.8
     - 176.1
     - 47.3
   * - square, SS
     - 222.7 to 252.2; 239.5
     - 315.9
     - 76.4
   * - square, TT
     - 154.2 to 177.1; 169.4
     - 223.8
     - 54.4
   * - square, FF
     - 116.0 to 135.3; 129.7
     - 171.7
     - 42.0

Each gate's clock input comes about 30 ps ahead of its pin at SS, and the slew is at most 33.0 ps at a gate's clock input and 29.0 ps at a macro pin at SS, and 22.7 ps and 20.2 ps at TT.
Every gate has a buffer of its own, and the taps leave each macro's inputs at least 16.8 ps of hold at FF before repair in the placement estimate; on the routed 2:1 layout hold repair still put 8 cells at 4 macro input pins, and none on the square.
The timing models of the block include the gates, so their enables need nothing from the chip.

A chip that replaces the abstract memories with its own must keep each pin's load near the kit LEF's 25 fF, since the gate was chosen for about 30 fF with its wire.

Clocks and resets
=================

The chip must provide the clocks and resets below (specification, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional and BIST
     - Shift
   * - ``clk_core``
     - 900 MHz (1.111 ns) or 1 GHz (1.000 ns), by speed grade
     - 10 ns
   * - ``clk_reg``
     - 200 MHz (5.0 ns), asynchronous to ``clk_core``
     - 10 ns
   * - ``rst_core_n``
     - asynchronous, low for at least 20 ns
     - driven by the tester through the bypass
   * - ``rst_reg_n``
     - asynchronous, low for at least 20 ns
     - driven by the tester through the bypass

Both clocks must run while either reset is low.
Each domain is reset synchronously behind a two-flop synchronizer, and each side of the register handshake learns of the other domain's reset through a synchronizer as well.
A reset pin may change at any time, and its path to the first synchronizer stage is bounded at one ``clk_core`` period.
The timing models carry the block's insertion delay and minimum pulse widths, so that the chip's clock tree can be balanced against them.

Supply
======

The block has one supply, ``VDD`` at 0.7 V at TT, and ground ``VSS``.
Its supply pins are the M9 straps, 2.0 um wide every 7.2 um and upright over the core, the two nets alternating 3.6 um apart, and the M8 straps across them.

The grid is sized for supply feeds on a lattice of 50 um for each rail over the block, which the chip must provide (specification, Clock and power).
Each feed is a 16 um pad that touches every M9 strap of its net beneath it.
``VDD`` and ``VSS`` are offset by half a pitch both ways, with the ``VDD`` columns and the ``VSS`` rows on the outline's centre lines (x = 102.33 um, y = 51.84 um).
The pads' centres, from the lower left corner of the outline, are:

.. list-table::
   :header-rows: 1

   * - Rail
     - x
     - y
     - Pads
   * - ``VDD``
     - 2.33, 52.33, 102.33, 152.33, 202.33 um
     - 26.84, 76.84 um
     - 10
   * - ``VSS``
     - 27.33, 77.33, 127.33, 177.33 um
     - 1.84, 51.84, 101.84 um
     - 12

With these feeds the static drop stays under the specification's 3% for each rail in both grades (Changes from release 1.2).
In release 6.0 the worst is 2.46% on ``VSS`` of the 2:1 layout in the ``func`` mode at 1 GHz, on a pending-queue macro, in the record run of dunker_rm_1g, and 2.51% on the square; the project's own drop check reads 2.67% and 2.58% at most for the same power.
The block's M5 straps stand every 2.7 um, so that every cell is within 2.7 um of a via stack; at 5.4 um the macro clock gates at the ends of the pin-channel rails drew the worst drop.
A wider pitch raises the drop roughly with its square, so the worst rail would reach 3% at a pitch of about 55 um.
The phase counts as well.
With the lattice a quarter pitch off the centre lines, an earlier grid read 4.6% on ``VDD`` where the centred lattice gave 2.8% (specification, Clock and power).
Most of the power is in the macros: 149.7 mW of the 180.5 mW at 900 MHz and 166.2 mW of the 200.4 mW at 1 GHz, which include the 57 mW and 63.5 mW that the analysis adds as 3.0 mW or 3.34 mW for each of the 19 macros.

Power by workload
=================

Each macro clock pin is gated by its port's enable (Macro clock gates), so the block's power follows its load.
Sign-off's power check at TT, over the steady window of each workload, gives the totals below (mW, estimates on the abstract SRAM models), against release 3.1's before the gates.
``workload`` offers one record and one response every cycle, ``load_half`` and ``load_quarter`` half and a quarter of that in random bursts, and ``idle`` leaves the clocks running with no traffic and no register access.
These runs charge every macro the configuration's full-access added power, 3.0 mW at 900 MHz and 3.34 mW at 1 GHz, at every workload.
The sheet was made on release 5.0's layouts and not run again on release 6.0's, whose sign-off power in each of the eight configurations differs from release 5.0's by at most 0.12 mW.

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - Workload
     - Release 3.1
     - Release 5.0
     - Macro clock pins, 3.1; 5.0
     - Cells, 5.0
   * - 2:1, 1 GHz
     - full rate; half; quarter; idle
     - 201.0; 188.9; 182.6; 176.2
     - 198.8; 137.5; 108.0; 76.4
     - 99.5 at every load; 96.8; 47.9; 25.0; 0
     - 35.1; 23.1; 16.9; 10.5
   * - 2:1, 900 MHz
     - full rate; half; quarter; idle
     - 181.0; 170.1; 164.5; 158.7
     - 179.1; 123.9; 97.4; 68.9
     - 89.6 at every load; 87.2; 43.1; 22.5; 0
     - 31.6; 20.8; 15.2; 9.4
   * - square, 1 GHz
     - full rate; half; quarter; idle
     - 200.5; 188.6; 182.5; 176.1
     - 198.5; 137.3; 108.0; 76.5
     - 99.5 at every load; 96.8; 47.9; 25.0; 0
     - 35.4; 23.2; 17.0; 10.6
   * - square, 900 MHz
     - full rate; half; quarter; idle
     - 180.6; 169.9; 164.4; 158.7
     - 178.8; 123.8; 97.4; 69.0
     - 89.6 at every load; 87.2; 43.1; 22.5; 0
     - 31.9; 20.9; 15.3; 9.5

Against release 4.0's layouts the 2:1 layout draws 0.07 to 0.16 mW more at every load, in the clock tree's larger macro taps and its cells, and the square 0.01 to 0.19 mW less except at idle, where it draws 0.04 to 0.05 mW more (runs/power_sheet.rst, beside runs/power_sheet_4.0.rst).

The macro clock-pin power is computed pin by pin from each port's enable rate (power data sheet, runs/power_sheet.rst), and the sheet checks that no macro draws more internal power than its enable rates give, so a gate that passed every edge would show.
Each register-file port is read or written once a cycle for each record taken or response matched, at 1.000, 0.495 and about 0.258 of the cycles at full rate, half and quarter load, and the event log is written only for miscompare, unmatched and stale events, of which these workloads have none.
At full rate the gates save the event log's clock pin, 2.69 mW at 1 GHz, and cost their own power and that of the clock buffers that feed them.

The sign-off configurations charge the added macro power by access instead: at half load 1.67 mW a register file and at idle none beyond its Liberty power, with the log RAM at its full 3.34 mW since its writes follow non-matching events that the chip cannot bound.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 3.1 under the same model
     - Release 4.1
     - Release 5.0
     - Release 6.0
   * - ``dunker_rm_1g_half``, 2:1
     - at most 112 mW
     - 158.8 mW
     - 107.3 mW
     - 107.4 mW
     - 107.4 mW
   * - ``dunker_rm_square_1g_half``, square
     - at most 112 mW
     - 158.5 mW
     - 107.3 mW
     - 107.3 mW
     - 107.3 mW
   * - ``dunker_rm_1g_idle``, 2:1
     - at most 19 mW
     - 116.1 mW
     - 16.2 mW
     - 16.2 mW
     - 16.4 mW
   * - ``dunker_rm_square_1g_idle``, square
     - at most 19 mW
     - 116.0 mW
     - 16.3 mW
     - 16.4 mW
     - 16.4 mW

What is left at idle on the 2:1 layout at 1 GHz, 16.4 mW under the idle model, is the log RAM's added 3.34 mW, the clock tree and the flops that stay clocked (about 10 mW), and leakage (2.5 mW).
The gates cost no setup at the block's limits, since every enable keeps at least +87.1 ps at 1 GHz in release 5.0, and no hold cells of their own; release 6.0's layouts hold 2,926 hold cells on the 2:1 layout and 2,456 on the square, against 2,589 and 2,436 in release 3.1, and the 37 gates take 25.9 um2, with 74 buffers feeding them on each layout, a tap and a buffer for each gate, where release 3.1 had 38.
The cell area is 7,155.6 um2 on the 2:1 layout and 7,075.9 um2 on the square in release 6.0, against 7,098.5 and 7,043.0 um2 in release 3.1.
The other remedies of release 3.1's estimate (clock gates on the window entries, fewer hold cells, gating tree branches without traffic) were not built, and would save at most a few mW idle.

Routing over the block
======================

The abstract obstructs every routing layer from M1 to M9 over the whole outline, so Pad, the kit's layer above M9, is the only layer that the chip can route on over the block.
M1 to M7 carry the block's own wiring, with M1 inside the cells, signals and the clock tree on M2 to M7, and supply straps of 0.544 um at a pitch of 2.7 um on M7 as well.
M8 and M9 carry the supply mesh, straps of 2.0 um with gaps of 1.6 um between them, and these straps are the supply pins.
The gaps are closed to the chip because the block's timing was signed off with its own extraction, which has no wire above M7 but the mesh, and a chip wire over the block would couple into the block's nets unseen.
The chip's signals must therefore be routed around the outline, and its supply feeds reach the M9 straps from above.

Port budgets
============

Every data port is registered at the block edge (interface, Ports).
The constraints leave the chip the times below outside the block, counted from the clock edge at the block's port registers.
The times are the same in ns in both speed grades.
Those registers are clocked within 5% of the period or 30 ps of their mean arrival, whichever is less, which is 30 ps in both grades (5% would be 55.5 ps at 900 MHz and 50 ps at 1 GHz).
Every minimum delay is 0, so an input must not change before that edge, and an output may change from it on.
Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and outputs to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Outside the block
   * - ``rsp_valid``, ``rsp_data``
     - ``clk_core``
     - in
     - 445 ps
   * - ``exp_valid``, ``exp_data``
     - ``clk_core``
     - in
     - 555 ps
   * - ``exp_ready``
     - ``clk_core``
     - out
     - 555 ps
   * - ``res_ready``
     - ``clk_core``
     - in
     - 500 ps
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     - out
     - 500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - in
     - 2,000 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - out
     - 2,000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - in, out
     - 40% of the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - in, out
     - 40% of the period
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - in
     - 40% of the period
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - in
     - one ``clk_core`` period to the synchronizer

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge
     - Layers
   * - north
     - ``exp_valid``, ``exp_data``, ``exp_ready``
     - x = 41.2 to 176.9 um, lane i of ``exp_data`` in the channel of lane i
     - M5, M7
   * - west
     - ``rsp_valid``, ``rsp_data``
     - y = 30.6 to 67.3 um
     - M4, M6
   * - east
     - ``res_valid``, ``res_data``, ``res_ready``
     - y = 46.9 to 51.0 um
     - M4, M6
   * - south
     - clocks, resets, register port, ``scan_en``, ``test_mode``
     - x = 85.8 to 112.2 um
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out``
     - x = 7.8 to 196.9 um
     - M7

Registers
=========

The register port reaches these registers (interface, Registers), 32 bits each at byte addresses.
Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Since
   * - 0x000
     - ``CTRL``
     - read/write
     - 1.0
   * - 0x004
     - ``STATUS``
     - read; write 1 to clear LOG_ERROR
     - 1.0
   * - 0x008, 0x00C
     - ``TIMEOUT``, ``PRESCALE``
     - read/write
     - 1.0
   * - 0x010, 0x014
     - ``TICK``, ``LOG_POINTER``
     - read
     - 1.0
   * - 0x018
     - ``LOG_INDEX``
     - read/write
     - 1.0
   * - 0x01C, 0x020
     - ``LOG_DATA_LO``, ``LOG_DATA_HI``
     - read
     - 1.0
   * - 0x040 to 0x058
     - the seven event counters
     - read; any write clears
     - 1.0
   * - 0x05C
     - ``WINDOW_PEAK``, the largest window occupancy since the core reset or the last write
     - read; any write clears
     - 1.2
   * - 0x080
     - ``BIST_CTRL``
     - write
     - 1.0
   * - 0x084, 0x088
     - ``BIST_STATUS``, ``BIST_CYCLES``
     - read
     - 1.0

Software written for release 1.1 that wrote 0x05C, then unlisted, now clears ``WINDOW_PEAK``.

Test modes
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Functional and BIST
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0

Every flop is on one of 16 scan chains.
Chains 0 to 14 are clocked by ``clk_core`` and hold 653 or 654 flops, and chain 15 holds the 75 ``clk_reg`` flops, so no chain mixes clocks and both clocks must run while shifting.
The spare flops are among them (Spare cells and metal-only changes).
ASAP7's scan flop has an inverting output only, so a chain of odd length inverts, and the scan description states it for each chain.
``scan_en`` is also the test enable of every clock gate, so every gate is open while it is high.
While ``test_mode`` is high each reset pin drives its domain's reset directly, bypassing its synchronizer, so the tester controls the reset (interface, Ports).

The scan DEF gives the chains to test tools.
Chain n is ``chain_<n>``, from ``START PIN scan_in[n]`` to ``STOP PIN scan_out[n]``, with its flops ``ORDERED`` as the routed netlist connects them, each as ``( IN SI ) ( OUT QN )``.
The partition of each chain is its clock, ``clk_core`` or ``clk_reg``, so that a tool can tell which chains share a clock.
The order is fixed, since the chains are routed.
DEF has no field for a chain's inversion, which the JSON description gives.

Memory BIST
-----------

BIST is run through the register port, with these registers of the interface document (interface, Registers).

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Fields
   * - ``CTRL``
     - 0x000
     - [0] ``ENABLE``
   * - ``STATUS``
     - 0x004
     - [1] ``BIST_ACTIVE``
   * - ``BIST_CTRL``
     - 0x080
     - [0] ``START``, write 1 to start
   * - ``BIST_STATUS``
     - 0x084
     - [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL``, [12:8] ``FAIL_MACRO``, [23:16] ``FAIL_ADDRESS``
   * - ``BIST_CYCLES``
     - 0x088
     - [15:0] the run's length (interface, Registers)

A run is started and read in these steps.

#. Write 0x00000000 to ``CTRL`` (0x000), since a start is ignored while ``CTRL.ENABLE`` is set.
#. Write 0x00000001 to ``BIST_CTRL`` (0x080).
#. Read ``BIST_STATUS`` (0x084) until ``BUSY`` is 0.
#. The run passed when ``DONE`` is 1 and ``FAIL`` is 0.
#. Read ``BIST_CYCLES`` (0x088) for the length of the run.

``CTRL`` must be written again afterwards to restart the matcher and the event log.
The controller runs March C-, 10 operations per word, on the three groups in turn, with all macros of a group in the same cycles.

.. list-table::
   :header-rows: 1

   * - Order
     - Group
     - Instances
     - ``FAIL_MACRO``
     - Words
     - March cycles
   * - 1
     - pending queue
     - ``u_pending_queue.u_lane<i>.u_macro``
     - i, 0 to 8
     - 128
     - 1,280
   * - 2
     - payload store
     - ``u_payload_store.u_lane<i>.u_macro``
     - 9 + i, 9 to 17
     - 64
     - 640
   * - 3
     - event log
     - ``u_event_log.u_log.u_macro``
     - 18
     - 256
     - 2,560

A run adds 8 cycles before the first access and 10 after the last, while the memory select switches and settles, so the ``mbist`` run below took 4,498 core cycles (5.0 us at 900 MHz, 4.5 us at 1 GHz), under the specification's bound of 8,000 (interface, Registers).
``FAIL`` is set by the first miscompare of a run, and ``FAIL_MACRO`` and ``FAIL_ADDRESS`` keep the macro number and the word address of that read.
Where several lanes miscompare in the same read, the lowest number is kept, and the failing bit is not reported.
A failing run still goes on to its end, so ``BUSY`` falls and ``BIST_CYCLES`` reads the same as after a passing run.
The next start clears ``FAIL``, ``FAIL_MACRO`` and ``FAIL_ADDRESS``.

``make handoff`` runs the testbench's ``mbist`` test and three of its ``mbist_fault`` tests on the final netlist (build/flow/final.v) at gate level, with the kit's cell models and the testbench's models of the memories and without timing.
Each ``mbist_fault`` test plants one stuck-at bit in one memory model, and the BIST description carries the figures of all four runs.
The table gives those of the ``make handoff`` run on commit 2fdbab5.

.. list-table::
   :header-rows: 1

   * - Test
     - Planted fault
     - ``BIST_STATUS``
     - ``BIST_CYCLES``
   * - ``mbist``
     - none
     - ``DONE`` 1, ``FAIL`` 0
     - 4,498
   * - ``mbist_fault``
     - ``u_pending_queue.u_lane7``, word 100, bit 63 stuck at 0
     - ``FAIL`` 1, ``FAIL_MACRO`` 7, ``FAIL_ADDRESS`` 100
     - 4,498
   * - ``mbist_fault``
     - ``u_payload_store.u_lane3``, word 17, bit 5 stuck at 1
     - ``FAIL`` 1, ``FAIL_MACRO`` 12, ``FAIL_ADDRESS`` 17
     - 4,498
   * - ``mbist_fault``
     - ``u_event_log``, word 200, bit 40 stuck at 0
     - ``FAIL`` 1, ``FAIL_MACRO`` 18, ``FAIL_ADDRESS`` 200
     - 4,498

The fault runs rest on the testbench's models of the kit's abstract memories, so their reports are estimates for the real memories.

Spare cells and metal-only changes
==================================

The block carries 1,406 spare cells and their 144 tie cells in 18 clusters, so that a late change can be made without new base layers (specification, Spare cells).
The clusters stand on a grid of 32.92 x 33.88 um: six columns, in the west block and in the five pin channels of the pending row, 3.46 um east of the channel centres, and three rows, at the centre of the middle band and halfway up the macro rows' pin channels.
Each cluster holds 8 scan flops on ``clk_core``, one clock gate on ``clk_core`` and 64 gates.
The four clusters around the register block (r0c3, r0c4, r1c3 and r1c4) hold 2 flops and 19 gates more, and the two beside the register front (r0c3 and r0c4) hold 4 scan flops on ``clk_reg`` as well.
Release 2.0 uses no spare.
Every spare is named ``spare_<cluster>_<cell>_<n>``, every tie cell ``spare_<cluster>_tie_<n>`` and its net ``spare_<cluster>_tied_<n>``.

A metal-only change may touch M1 to M7 and the vias V1 to V6.
Every cell, fill cell and tap stays where it stands, with its master, and the M8 and M9 grid, the supply pins and the signal pins are unchanged.
A change on the layout of release 2.0 is made in the steps below.

.. list-table::
   :header-rows: 1

   * - Step
     - In this flow
   * - the base
     - the release database rebuilt by the unchanged flow, checked against the checksums of its final DEF and GDS
   * - the change
     - patches of the RTL, the reference model and the testbenches in eco/, applied to a copy of the sources so that the sources still rebuild the base byte for byte; the copy is synthesized, and a comparison with the base's netlist, register by register, names the registers whose logic changed
   * - the mapping
     - no tool computes a functional patch, so the changed logic is written once more between the nets of the base and synthesized onto the spares' masters alone, with a fanout of at most 4
   * - the assignment
     - each mapped cell to a free spare of its master, nearest first to where the cell would stand if it were free, flops and the scarcest masters first, then swaps and moves that shorten the wires while every cell stays within 30 um of that point; the ECO record lists every used spare with its cluster, master, function and nets, and every moved pin, beside a list of the spares left
   * - the edit
     - a script on the final database that moves each used spare input from its tie net to its new net, and connects the used spare outputs and flops; no cell is added, removed, moved or resized
   * - routing
     - one incremental global route in which the pins are moved and the wires of every touched net destroyed, then detailed routing of those nets on M2 to M7, with M1 for pin access
   * - checks
     - the edited netlist proved equal to the patched RTL, the scan chains shifted through at gate level, the spares checked against the ECO record, and the GDS compared with the base's layer by layer
   * - sign-off
     - a configuration of the change for each grade, with that grade's limits and a ``[frozen]`` table against the base database, which holds base layers, placement, pins, pin order, outline, ports and the clock tree, names V0 and every layer from V7 up as the layers that must not change, and sets goals of 0 cells added, removed, resized and moved
   * - hand-off
     - the views written again from the changed database

A spare flop taken by a change keeps its clock leaf, scan enable and place on its scan chain, so the chains still shift through it, and the scan descriptions are unchanged.
Its data input moves from its tie cell to the new logic, and its scan output, which the next flop's scan input already reads, gains the functional loads.
A change that needs a clock gate uses the cluster's spare gate, which already stands on a ``clk_core`` leaf with its test enable on ``scan_en``; the change moves the clock pins of the flops behind it to the gate's output and its enable to the new logic, and the change's sign-off times the shift paths into those flops for hold, since they now lie one gate delay later on the tree.

Release 1.2 made ``WINDOW_PEAK`` in these steps on the base layers of release 1.1, with 7 flops and 75 gates on 82 spares, and changed the masks M1 to M7 and V1 to V6; its commit, 66f46c2, still builds it (README, Earlier releases).
What it taught is now part of the steps.

- A register loaded by a select needs more two-way selects in one place than the clusters of release 1.1 held, so ``WINDOW_PEAK`` was mapped without ``AOI22`` and ``OAI22`` (specification, Spare cells). The clusters of release 2.0 hold four of each, and the clusters around the register block hold more.
- The reach of 30 um is held in the assignment, and a mapping that leaves a cell beyond it is not used.
- Without a fanout bound, the read select drove 7 gates in three clusters over 74.5 um from one ``NAND2x1``, with 303 ps of slew at SS against the limit of 320 ps. The mapping is therefore held to a fanout of 4, which cost 2 more gates.
- A change should read a register's value from the buffered copies that already carry it across the die, not from the register's own output. Taken from the count registers' own outputs, the occupancy bits loaded them with extra wire that cost their paths into the window 37 ps.
- A new register at an unlisted address joins the read data through an OR with each bit's existing next value, since the decode gives 0 there and a log word takes precedence.
- Sign-off's comparison counts more nets as rerouted than the edit touches, because the router moves neighbouring wires too (216 against 136 in release 1.2).

Not checked
===========

- Figures that rest on the abstract SRAM models are estimates: the drop, the power, and the timing into and out of the macros, which have a typical view only.
- The GDS holds the 19 macros as empty cells (Memory macros), so nothing within their outlines was checked with the memories' own layout.
- The scan DEF is checked against the database by the project's own reader. No chip test tool has read it.
- The models leave out path exceptions with ``-through`` or ``-to``. In all three modes these are the register-handshake bounds and the hold exclusions between the two clocks, which start and end inside the block, so no arc of a port depends on them.
- The models count no driving cell at the inputs. The chip's own drivers take that place.
- The models were not compared with flat timing of the chip. Without driving cells, the sessions that wrote the ``func`` models on commit 2fdbab5 read a worst setup slack at SS of +165.0 ps at 900 MHz and +54.0 ps at 1 GHz and a worst hold slack of +11.6 ps at FF, where sign-off read +166.0 ps, +55.0 ps and +12.5 ps with them. The hold margin inside the block at FF is thin, and flat timing of the chip may read it a few picoseconds worse.
- The SPEF files hold one process model for all three corners, as the kit's rules have only one.
- The written constraints refer each port budget to one register for all three corners. Timed one corner at a time, as sign-off does, the project's own constraints choose a register for each corner, so their worst slacks can differ a little from those of the written file. The difference was not measured on the layout of release 2.0.
- The abstract carries no antenna values for the pins.
- No ATPG was run. The chains were only shifted through at gate level (verification, Scan shift).
- The drop was estimated for the block with the feed lattice above, not for the chip's own grid and bumps.
