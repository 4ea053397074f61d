=====================
dunker-rm integration
=====================

dunker-rm reaches the chip as a hard block, ``dunker_rm``, with an outline of 204.66 x 103.68 um.
Its signal pins stand on the four edges, its supply pins cover the block on M8 and M9, and it holds 19 SRAM macros.
The ports and registers are specified in the interface document.

Views
=====

``make handoff`` writes the views into build/handoff/ from the routed design that ``make final`` builds, and checks each of them against the final database.
A view is written again only when one of its inputs has changed.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/handoff/
     - Contents
   * - layout
     - ``dunker_rm.gds``
     - the routed design's GDS as streamed by the flow
   * - abstract
     - ``dunker_rm.lef``
     - the outline, 1,338 signal pins, ``VDD`` and ``VSS`` on M8 and M9, and an obstruction over the whole outline on every layer from M1 to M9
   * - netlist
     - ``dunker_rm.v``
     - the final netlist with taps, without fillers
   * - timing models
     - ``lib/dunker_rm_ss.lib``, ``lib/dunker_rm_tt.lib``, ``lib/dunker_rm_ff.lib``
     - one cell each, in the ``func`` mode
   * - parasitics
     - ``spef/dunker_rm_ss.spef``, ``spef/dunker_rm_tt.spef``, ``spef/dunker_rm_ff.spef``
     - the routed design, extracted with the flow's rules
   * - constraints
     - ``sdc/constraints/``
     - the ``func``, ``mbist`` and ``shift`` modes and the clock and interface files that they source
   * - scan
     - ``dunker_rm_scan.json``
     - each chain's ports, length, clock and inversion, and the held ports and clock periods of shift
   * - BIST
     - ``dunker_rm_bist.json``
     - the registers, the start sequence, the groups with the number and instance of each macro, and the cycle count

Each timing model is written in a session of its own with one corner's cell libraries, from that corner's parasitics and the ``func`` constraints.
The ``set_driving_cell`` line is left out of the constraints there, so that no arc of the model counts the driving cell's delay.
The macros have a typical view only, which serves at every corner.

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
     - 237 to 283 ps
     - 63 to 68 ps
   * - TT
     - 0.70 V
     - 25 C
     - 169 to 203 ps
     - 45 to 48 ps
   * - FF
     - 0.77 V
     - 0 C
     - 129 to 158 ps
     - 34 to 38 ps

The flow's extraction rules hold one process model, so the three SPEF files are the same extraction.
The mode files source the clock and interface files by paths that start at constraints/, so they are read from build/handoff/sdc/.
The interface file also sources the sign-off command's SDC helper, which places each port budget at the mean clock arrival at the block's port registers.

The BIST cycle count is measured.
``make handoff`` runs the top-level testbench's BIST test on the final netlist and takes the value that it reads from ``BIST_CYCLES``.

Checks of the views
-------------------

.. list-table::
   :header-rows: 1

   * - View
     - Checked against the final database
   * - abstract
     - the outline, every port with its direction, use, layers and shapes, no other pin, and an obstruction on every routing layer up to the supply pins
   * - timing models
     - one cell, every port with its direction, both clocks marked as clocks, and an arc from ``clk_core`` or ``clk_reg`` on every other port but the two that the ``func`` mode holds (``scan_en``, ``test_mode``) and the 18 unread inputs (``reg_addr[1:0]``, ``reg_wdata[31:16]``)
   * - parasitics
     - every net that joins two or more pins, with a connection for each pin, and no net that the database lacks
   * - constraints
     - each mode read from build/handoff/sdc/ on the routed design, with every query matching
   * - scan
     - each chain traced from its scan input to its scan output, with its length, clock and inversion, and every scan flop on a chain
   * - BIST
     - every macro in its group, numbered by group and lane, the groups' cycles adding up, and the measured count no smaller than the March count

The results stand in build/handoff/checks/.
``make handoff-selftest`` puts one fault into a copy of each view (a missing pin, register-port pins without arcs, a missing net, a misspelt port, a wrong chain length, a renumbered macro), and passes only when each check fails on its copy and names that fault.

Clocks and resets
=================

The chip must provide the clocks and resets below (specification, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional and BIST
     - Shift
   * - ``clk_core``
     - 900 MHz (1.111 ns)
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

With these feeds sign-off estimated a static drop of 2.14% on ``VDD`` and 2.53% on ``VSS`` in the ``func`` mode, against a limit of 3% for each rail.
A wider pitch raises the drop roughly with its square, so ``VSS`` would reach 3% at a pitch of about 54 um.
The phase counts as well.
With the lattice a quarter pitch off the centre lines, an earlier grid read 4.6% on ``VDD`` where the centred lattice gave 2.8% (specification, Clock and power).
The block draws an estimated 180 mW at TT in the sign-off workload, 57 mW of it in the macros.

Port budgets
============

Every data port is registered at the block edge (interface, Ports).
The constraints leave the chip the times below outside the block, counted from the clock edge at the block's port registers.
Those registers are clocked within 30 ps of their mean arrival (13.0 ps at sign-off).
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
Chains 0 to 14 are clocked by ``clk_core`` and hold 642 or 643 flops, and chain 15 holds the 67 ``clk_reg`` flops, so no chain mixes clocks and both clocks must run while shifting.
ASAP7's scan flop has an inverting output only, so a chain of odd length inverts, and the scan description states it for each chain.
``scan_en`` is also the test enable of every clock gate, so every gate is open while it is high.
While ``test_mode`` is high each reset pin drives its domain's reset directly, bypassing its synchronizer, so the tester controls the reset (interface, Ports).

BIST is run through the register port, with the registers that the interface document specifies (interface, Registers).

#. Write 0 to ``CTRL``, since a start is ignored while ``CTRL.ENABLE`` is set.
#. Write 1 to ``BIST_CTRL``.
#. Read ``BIST_STATUS`` until ``BUSY`` is 0.
#. The run passed when ``DONE`` is 1 and ``FAIL`` is 0. Otherwise ``FAIL_MACRO`` and ``FAIL_ADDRESS`` name the first failing macro and word.
#. ``BIST_CYCLES`` gives the length of the run, 4,498 core cycles on the final netlist, of which 4,480 are March C- operations.

``FAIL_MACRO`` numbers the macros as the interface document gives, and the numbers stand for these instances:

.. list-table::
   :header-rows: 1

   * - ``FAIL_MACRO``
     - Group
     - Instance
     - Macro
   * - 0 to 8
     - pending queue, lanes 0 to 8
     - ``u_pending_queue.u_lane<i>.u_macro``
     - ``fakeregfile_128x64``
   * - 9 to 17
     - payload store, lanes 0 to 8
     - ``u_payload_store.u_lane<i>.u_macro``
     - ``fakeregfile_64x64``
   * - 18
     - event log
     - ``u_event_log.u_log.u_macro``
     - ``fakeram_256x64``

Not checked
===========

- Figures that rest on the abstract SRAM models are estimates: the drop, the power, and the timing into and out of the macros, which have a typical view only.
- The GDS holds the 19 macros as empty cells named after their masters, since the kit has no layout for them. The chip's stream must supply them.
- The timing models cover the ``func`` mode alone. The ``mbist`` and ``shift`` modes are handed over as constraints only.
- The models leave out path exceptions with ``-through`` or ``-to``. In the ``func`` mode none of these reaches a port, since they cover the register-port crossings inside the block, the test controls and the BIST select, and the mode holds the last two constant.
- The models were not compared with flat timing of the chip. The sessions that wrote them read a worst setup slack of +61.5 ps at SS and a worst hold slack of +7.5 ps at FF, where sign-off read +51.9 ps and +8.4 ps with its own extraction (56.3 pF in all, against 62.1 pF in the hand-off SPEF). The hold margin inside the block at FF is thin, and flat timing of the chip may read it a few picoseconds worse.
- The abstract carries no antenna values for the pins.
- No ATPG was run. The chains were only shifted through at gate level (verification, Scan shift).
- The drop was estimated for the block with the feed lattice above, not for the chip's own grid and bumps.
