=============
Design review
=============

The plan was reviewed against the requirements before design work by reviewers who had no part in it, and again by a second reading of the plan.
The spare-cell plan (specification, Spare cells) had the same review before its release, as items P1 to P7.
The window peak register of release 1.2 (interface, Registers) has its designers' own review, as items W1 to W7.
The plan of release 2.0, a 1 GHz grade beside the 900 MHz one on a new layout of the same function, was reviewed as items R12 to R14.
The plan of release 3.0, a square layout of the same design beside the 2:1 one, was reviewed as items R15 to R19.
The plan of release 4.0, a clock gate on each macro clock pin, was reviewed as items R20 to R23.
The plan of release 5.0, both layouts laid out again with via stacks beside the macros and the square's clock tree repaired, was reviewed as items R24 to R26.
The window refill of release 6.0, which holds ``exp_ready`` low after stale retirements (specification, Searchable depth after stale retirements), was reviewed as items R27 to R35, and item S1 gives the case that it mends.
Each row gives the failing case, its severity, what was done, and the test or run that covers it.
Bench runs are named by their plusargs; flow and sign-off runs by their stage or check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A full window of 64 holds all 64 payload slots; with three slots in flight after each retirement it settles at 61 searchable, so a response reordered by 62 places is unmatched.
     - serious
     - ``WINDOW_DEPTH`` is defined as the depth searchable at the sustained rate, ``SLOTS`` - 3, at most 61. The loader's grant depends only on registered state.
     - bench ``test=workload`` (reorder by ``WINDOW_DEPTH`` - 1 with the queue holding records, every response matches)
   * - R2
     - At one response a cycle there is no idle cycle, so an expired head whose response was lost is never retired, and dead entries fill the window.
     - serious
     - An expired head is retired in every cycle beside the hit. Stale events wait in a 4-entry queue for free event cycles; an overflow is dropped and counted, and the entry is still retired.
     - bench ``test=lossy`` (every lost record retired within its timeout plus the stated bound, counted as a stale event or a stale drop; no false unmatched event; full throughput)
   * - R3
     - Issue time stamped at window entry makes a record that waited in the queue look younger than it is.
     - serious
     - Issue time is stamped at the expected port and carried through the queue in a 128 x 9 flop array; the expired-prefix count keeps a wrapped age from reading young.
     - bench ``test=queue_full``
   * - R4
     - A core reset during the return of a register read clears the read data while the acknowledge is in the synchronizer, so ``reg_ack`` returns mixed bits.
     - serious
     - The read-data and request holding registers have no reset, and the handshake's request synchronizer and done flag follow only the register-port reset.
     - bench ``test=resets``
   * - R5
     - With the compare at one point in the east, both 576-bit buses cross the 30 um middle band, over 1,100 wires against about 770 tracks.
     - serious
     - The floorplan is sliced by lane: pending macro i over payload macro i, lane partial CRCs, and each response lane compared at its payload column.
     - placed floorplan's congestion map, global-route overflow and middle-band density (runs record)
   * - R6
     - The block's 4 W/mm2 would drop about 3.8% with feeds every 50 um and the kit's stock grid.
     - serious
     - Grid with M8 and M9 mesh and M7 straps joining M6 to M8, sized for 3% with feeds at a 50 um pitch per rail (see case S3).
     - sign-off ``ir`` in func; own drop runs with BIST and shift activity
   * - R7
     - The BIST select's own change is timed in no mode, so a first march write could miss a far macro.
     - minor
     - ``mbist_ctrl`` waits 8 cycles after switching the select, before the first access and before handing back the macros.
     - monitor in the control unit bench on every BIST access (it fails on a copy that waits 7 cycles); bench ``test=mbist`` runs the whole sequence
   * - R8
     - With ``scan_en`` held at 1 the flow sees no clock through the ICG cells and skips hold repair on those shift paths.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - sign-off hold slack in shift mode at FF
   * - R9
     - A log read while logging runs could wait on traffic and hang the register port.
     - minor
     - Such a read is acknowledged at once with 0 and sets ``STATUS.LOG_ERROR``.
     - bench ``test=registers``
   * - R10
     - A macro's clock pin on a flop leaf gives about 134 ps of clock slew against the 60 ps limit.
     - minor
     - Each macro gets its own clock buffer beside its clock pins, chosen for a slew within bounds and an arrival about 70 ps ahead of the registers.
     - sign-off ``clocks`` for the flops; own clock check for the macro clock pins (41.9 ps of slew at TT against 60 ps, insertion 207 to 227 ps at SS)
   * - R11
     - Payload macros standing R0 or MY put their read pins at the far end from the compare.
     - minor
     - The payload row stands MX or R180.
     - CI floorplan check of macro orientation
   * - R12
     - The locked testbench of release 1.2 checks exact cycle figures that the planned fixes could move: a latency of exactly 7 cycles on every event, exactly nine events of result storage (the back-pressure run, and 21 of 30 events dropped in the registers run), the event cycles of the directed cases on the expected path, and 61 searchable of 64 slots. A ``res_ready`` fix with a two-entry output stage in front of the 8-entry FIFO stores 10 events and fails both runs, an ``exp_valid`` enable taken from a register delays the expected path and fails the close-spacing case, and a latency of 8, which the plan allowed, fails the workload run.
     - serious
     - The 1 GHz design is cycle-identical at its ports to release 1.2. Its fixes, the late select on ``res_ready`` and a clock gate for each expected lane, restructure logic within the cycle and add no cycle (specification, RTL freeze). An equivalence run against the release 1.2 RTL names the registers that changed.
     - every run of the locked testbench at 1.0 ns (dunker_rm_1g, whose design description gives each run ``+period_ns=1.0``) and at 1.111 ns (dunker_rm); the equivalence run against the release 1.2 RTL (its run record)
   * - R13
     - Nothing held the die shape or the pins of a drop-in grade. The plan let a pin move for timing if it was listed, and the die-area goal held only a maximum, so a moved ``res_ready`` pin or a smaller die of another shape would pass sign-off while the chip could no longer take either grade.
     - serious
     - No pin moves. The 1 GHz limits hold the die area between 21,219 and 21,220 um2, and a committed view of the pins and outline from the release 1.2 abstract is held equal to the one built from the release 2.0 layout (verification, Pins and outline).
     - sign-off goal ``die_area_um2`` of 21,219 to 21,220 in the 1 GHz limits; sign-off's ``[[rebuilt]]`` entry of the pins-and-outline view in both configurations, whose view a moved pin changes (``make pins-outline-selftest``)
   * - R14
     - The planned size of 98,000 cells is twice the requirements' estimate of about 49,000, and the size check allows 1.5 times the planned cells.
     - note
     - Not adopted. The planned size stays at twice the estimate in both grades, as in the 900 MHz limits, because synthesis settings alone move the count by half. The design is about 35,000 cells after synthesis, and no logic is added to reach a size.
     - sign-off's size check against the planned 98,000 cells in the limits of both grades
   * - R15
     - The feed lattice of the 2:1 die, centred on the square in the same way, gives each rail 6 feeds and no VDD row over either macro row. Given 9 feeds a rail in the same pattern, with the VDD rows over both macro rows, the VSS rows lie half a pitch away, and sign-off read 5.19% of drop on VSS beside payload macro 0. With both rails on rows at the die's centre lines, VDD read 3.81% beside payload macro 8.
     - serious
     - 9 feeds a rail in three rows 50 um apart: VDD from the payload macros' centre line, VSS on the die's centre lines and 25 um east of VDD, so each rail has a row over each macro row (specification, Clock and power). With both rails on the VDD rows, BIST read 3.00% on VSS at the north edge. The positions are a condition on the chip (integration notes, Square outline).
     - sign-off's drop check in ``dunker_rm_square`` and ``dunker_rm_square_1g``, with the feed points held by ``[[rebuilt]]``; the own drop runs in BIST and shift on the square (2.87% and 1.18% at 1 GHz)
   * - R16
     - The plan's channel of 13.5 um and 11.3 um of rows divides the core's height, 143.37 um, among the channels, where the width is 143.42 um, and its rows would leave 0.68 um of the width unused. The 2:1 plan's rule that no row beside a macro is shorter than 14 um fails every channel of the square.
     - note
     - Five channels of 13.64 um, 11.48 um of rows each, with the rows flush with both core edges. Every row piece in a channel gets a tap cell at each end, and sign-off's tap check replaces the 14 um rule there. The 128 capture flops of a channel fit its rows with nothing but wire from the read pins.
     - the floorplan check on the square (each channel at least the set width less one site) and its bad square case; sign-off's placement check; the own macro-output check on the square
   * - R17
     - The 2:1 spare grid, rows at the band's centre and a pitch south and north of it, gives rows at 14, 69 and 124 um on the square, which leaves points of the rows 31 um from a spare. The middle cluster of lane 8's column falls on the log macro. With the register block's extra cells in the clusters nearest the block's flops (r0c2, r0c3, r0c4, r1c3), a second copy of the release 1.2 change reached 32.4 um.
     - serious
     - Rows at 24, 72 and 120 um of the core, five columns in the pin channels; a cluster without rows moves north or south first, then east or west, to the nearest rows; the extra cells stand in r0c2, r0c3, r1c2 and r1c3 around the register block (specification, Spare cells).
     - the own spare check on the square (farthest point 28.7 um from each type); the spare trial on the square (23.6 um, second copy 29.9 um, none beyond 30 um)
   * - R18
     - A path of the square that needs an RTL change moves the one RTL, and with it the 2:1 layout that must keep release 2.0's final DEF and GDS.
     - serious
     - The square was closed by floorplan, placement and the clock tree on the release 2.0 netlist, with no RTL change. The 2:1 layout is rebuilt from the same sources and compared with release 2.0's checksums in every ``make signoff``.
     - ``make release-layout``; sign-off's setup and hold in both square configurations
   * - R19
     - Pins placed by each run move with every change of the floorplan, so the chip would get the square's pin map only after the layout is finished, and a later run could move a pin unseen. The 2:1 part's committed pins view cannot hold the square.
     - serious
     - The square's pin positions are fixed at its first floorplan, and its pins-and-outline view is committed then and held by a ``[[rebuilt]]`` entry in both square configurations. A later move needs a reason from a report and a new committed view. The integration notes give the pin map.
     - sign-off's ``[[rebuilt]]`` check of signoff/pins_outline_square.txt in ``dunker_rm_square`` and ``dunker_rm_square_1g``; ``make pins-outline-selftest``
   * - R20
     - The clock-tree stage cannot build a netlist with gated macro clocks. It took every macro clock pin off its net and gave each macro one buffer and one net, named after the macro; a register file's ``rclk`` and ``wclk`` now hang on two gate outputs, so the buffer and net of the second could not be created, and the stage stops on both layouts. CI stops at global placement and would not see it. With unique names the stage would balance the gate as an ordinary sink, each macro pin would arrive about 80 ps late instead of 70 ps early, and some 1,500 macro inputs would need about 150 ps of hold delay each.
     - serious
     - The stage takes the gates' clock inputs off the tree and taps each for an arrival of the register mean less the advance less the gate's delay at SS. It names buffers and nets by the macro pin, checks the slew at the gate and at the pin, and reports each gate's and pin's arrival and slew (specification, Macro clock gates).
     - the clock-tree stage's macro clock report of both layouts (gate and pin arrivals), hold at FF, and the hold-cell census against release 3.1's
   * - R21
     - The 1x gate of the clock-gate wrapper cannot drive a macro pin, and a gate that can costs 108 to 166 ps, not 50. The wrapper's fixed 1x gate gives 181 ps of delay and 357 ps of slew at SS into one 25 fF pin, and the flow keeps gates from resizing. Gates that meet 60 ps cost 31 to 49 ps of delay and 77 to 117 ps of setup. The payload write enable and the pending read enable come from ``grant``, the block's worst cone, so the slack at the gate is about +20 ps to -20 ps at 1 GHz on the 2:1 layout, not the plan's +45 ps. The plan also took 50 fF per pin, where a pin is 25 fF, and +228.3 ps for the square's worst macro input.
     - serious
     - A wrapper of its own, ``macro_clock_gate``, with a fixed high-drive gate chosen from the SS tables (specification, Macro clock gates). The real enable slacks are read from the release 3.1 reports before the RTL is written. Where the margin is short, an earlier enable that covers every access comes first, then less clock advance, with its hold cells counted. The final layouts left every gate's enable at least +89.7 ps at 1 GHz, so no enable moved and no advance was reduced.
     - the worst-path table at the gates' enables in every mode at SS on both layouts, and the slew check at each macro clock pin
   * - R22
     - The partial-load goals were too kind, and the full-rate goal gave away the log RAM's saving. With half load at most 118 mW the goal passes with 7 of the 37 gates doing nothing, and with idle at most 22 mW it passes with one. Full rate at release 3.1's figure plus 1 mW leaves about 5 mW unused, since the log RAM's gate alone saves 2.69 mW.
     - note
     - Half load at most 112 mW and idle at most 19 mW, which one gate of an idle port that passes every edge fails; full rate at most release 3.1's figure in each configuration.
     - the eight configurations' power goals in sign-off's power check, and the power sheet's clock-pin power of each macro pin against its enable rate
   * - R23
     - The power sheet's macro split would read wrongly once the clocks are gated. The sheet takes the macros' internal power in the idle run as their clock-pin power; with the gates that reads about zero, and about 48 mW of clock-pin power at half load would be booked as accesses.
     - serious
     - Each macro pin's clock power is computed from its enable rate, and the sheet's split says how.
     - the power sheet of release 4.0 beside release 3.1's, in both grades on both layouts
   * - R24
     - The square's tree targets cannot be met by the capture-gate move and the slew limit alone. In release 4.0's trials the two together gave 316.5 ps of insertion against 309.9, 25.5 ps of register skew against the builder's 20 ps, and about 2,500 hold cells against 2,436. Moving the gate moved every macro gate's tap target earlier, 18 gates lost their buffer and loaded level-3 nets, and the root buffer stood 18 um further from the port than in release 3.1.
     - serious
     - The fixes were taken together and judged through routing. The square's capture gates are placed at their registers' centroid, every macro gate keeps a buffer of its own, and each gate's clock input has a 45 ps slew limit with BUFx12 and BUFx16f among the taps. With the gate at its registers the builder put the root buffer 66 um from the port, against 74 um in release 3.1 and 93 um in release 4.0, with no step of its own. On the 2:1 layout the move cost 810 hold cells at the clock-tree stage, so that layout keeps its capture gates where placement leaves them. A tap choice weighted by the delay it adds below its net was tried and dropped, because it raised the hold cells on both layouts (runs/release_5.0.rst).
     - the clock-tree stage's reports and the hold-cell census by kind on both layouts against releases 3.1 and 4.1; sign-off's clocks and slack checks
   * - R25
     - The port-register spread was neither targeted nor stated as sign-off applies it. Sign-off holds ASAP7 port registers within 5% of the period or 30 ps of their mean, whichever is less, while the record of figures and the integration notes gave 5% alone (50 ps at 1 GHz). Joining a delay-line lane on one branch moves the 576 ``rsp_data`` registers of stage 0.
     - serious
     - The record and the integration notes state the limit as sign-off applies it (30 ps in both grades). A delay-line gate on another branch joins its lane's stage-0 net only where the stage-0 registers move by 1 ps or less and the gate's own registers stay within the tree's spread. No gate met that on either layout. A 4 ps bound joined 12 gates on the square and raised the port spread at the stage from 10.8 to 15.1 ps, so it was not taken.
     - sign-off's clocks check on both layouts in both grades; the port-spread column of the clock-tree reports
   * - R26
     - An FF advance taken over the register mean misses the case it is meant to fix. Pending lane 5's launch registers ran early and stood only 6.9 ps behind its ``wclk`` when routed, and took 9 hold cells.
     - serious
     - The tap choice takes each macro clock pin's hold at FF from its inputs' own launch registers and requires 15 ps before repair. An advance of 25 ps over the earliest launch register was tried first on the 2:1 layout. It put 25 of the 37 taps on the root net. Taken by hold, the final taps keep 16.7 to 169.8 ps of hold at advances of only 3.1 to 20.0 ps over the earliest launch register, because the path from a launch register to the macro pin adds delay of its own, so hold at the pin is the measure.
     - the hold-cell census at macro inputs on both layouts (none) and hold at FF in every mode
   * - R27
     - The loss of case 1 moved 12 cycles later, so that the lost responses are the first 30 of a block. The refill holds ``exp_ready`` from the fifth stale retirement, but 76 records are queued, and until the hold has emptied the queue the window holds 36 entries while responses come for records still queued; 21 responses are unmatched after the last lost record is retired (review's cycle model).
     - serious
     - No fix within the macros: the loader moves one record a cycle, and the cycles without a hit that refill the window come a round trip after the hold starts, so no rule that starts at a stale retirement can match these responses. The specification states the limit and the measured figure.
     - unit bench ``refill_tb`` with ``+loss_delay`` from 0 to 32 cycles: the last unmatched response at most 329 cycles after the first lost one, and every response matched from 1,200 cycles on
   * - R28
     - A device that answers in batches of 36, 60 cycles after a batch's last record, with TIMEOUT 66 and PRESCALE 1 (expiry after about 133 cycles against a round trip of up to 130). A hold of 37 cycles splits the batch being taken, and 25 of its live records expire before their responses (review's cycle model).
     - serious
     - The specification requires TIMEOUT to cover the device's round trip plus the length of a hold, which is at most the 129 records of the queue and the input register.
     - not run; the refill unit bench runs with TIMEOUT well above the round trip
   * - R29
     - While records flow through a window with free slots at one a cycle the queue presents a record in every cycle, so a stale retirement beside a hit counted as a loss; in the review's cycle model case 2's later holds each cost 5 records with 8 to 56 free slots.
     - minor
     - An entry is lost only while the queue holds more than the 3 records in transit, and the count clears when it holds 3 or fewer.
     - unit bench ``refill_tb``, case 2: cycles with ``exp_ready`` low after cycle 200 fell from 86 to 20, and the window holds 47 entries in the stretch instead of 5
   * - R30
     - The claim that a device which drops responses regains the entries itself is false for an isolated drop, whose empty cycle comes one timeout before its own record expires. With one drop in 700 and the batching device the rate falls to 0.956 records a cycle (review's cycle model).
     - minor
     - The specification now says that a dropped response's empty cycle regains an entry lost earlier, not its own, and that an isolated lost response costs one hold, 512 cycles after its retirement, as long as the queue takes to empty.
     - bench ``test=lossy`` (6,000 records in 6,000 cycles, the hold never raised); unit bench ``refill_tb``
   * - R31
     - The interface document still gave ``exp_ready`` as high whenever the matcher was enabled and the queue held at most 126 records, and did not give ``WINDOW_DEPTH`` or its shortfall after stale retirements.
     - serious
     - The interface gives the hold in its ``exp_ready`` rule, and the depth of 61 with its shortfall after stale retirements.
     - the interface document, Expected and response ports
   * - R32
     - The numbers that a bench of the refill needs were missing: the counts' widths, when the wait starts and restarts, the cycles from a loss to ``exp_ready``, what a waiting record is, and what clears the count.
     - minor
     - The specification gives them: a 7-bit count and a 9-bit wait, a loss counted from cycle c + 2, ``exp_ready`` low from the cycle after the hold, a record waiting beyond the 3 in transit, and a clear on a core reset, ``CTRL.ENABLE`` at 0 or no record waiting.
     - the reference model, which keeps the same rule and timing, and its closed-loop test
   * - R33
     - As written, the expired-prefix flag is set for an entry that a hit retires in the cycle in which it is examined, so the entry behind it would be retired as stale although it is young.
     - serious
     - The design already clears it: an entry retired by a hit in its examination cycle adds nothing to the prefix. The specification (Stale records) now says so.
     - bench ``test=directed`` (case ``hit_at_expiry``); ``match_window_tb``
   * - R34
     - The queue settles at 125 records only when the round trip is long enough; in case 1 it holds 34.
     - note
     - The specification gives the queue as holding the outstanding records that the window cannot, up to 125.
     - unit bench ``refill_tb`` (STATUS at cycle 3,000: 34 records queued)
   * - R35
     - By the refill's own rule the window can stay 4 entries short for 512 cycles after the lost records are retired, so the tolerance then is 57, not 61.
     - note
     - The specification gives 57 once the lost records are retired and 61 again when the refill ends, both within the 40 to 64 accepted.
     - unit bench ``refill_tb``, case 2 (every response matched with reordering among the 55 oldest)
   * - N1
     - A corrupted response misses on its CRC.
     - note
     - Specified: unmatched, and its record later stale, never miscompare.
     - bench ``test=directed`` (case ``corrupted``)
   * - N2
     - A 16-bit signature collision with an older entry.
     - note
     - Specified: the older entry is retired with a miscompare; the real record is matched later or goes stale.
     - bench ``test=directed`` (case ``collision``)
   * - S1
     - Under uninterrupted traffic, a burst of 30 lost responses leaves 30 expired entries; retiring them beside hits while the loader adds one a cycle leaves 31 live records searchable, below the 40 accepted, and every later stale retirement beside a hit takes one more entry until matching collapses.
     - serious
     - The window refill counts the entries lost to stale retirements beside a hit while records wait, and holds ``exp_ready`` low while more than 4 are lost or any has been lost for 512 cycles. The hold empties the queue and leaves cycles without a response, in which the loader refills the window. Retiring expired entries only in cycles without a hit keeps the same live records searchable and delays their stale events without bound, so it was not taken.
     - unit bench ``refill_tb`` (30 lost responses in blocks of 36 reversed; one response in 1,500 lost with reordering among the 55 oldest); the reference model's test of the refill after a burst of lost responses; bench ``test=lossy`` (6,000 records in 6,000 cycles)
   * - S2
     - A core reset one cycle after the core raises its acknowledge clears it before ``clk_reg`` samples it; the request is repeated after reset, so a read returns the reset value and a write is applied twice.
     - serious
     - The core side's request synchronizer and done flag follow only the register-port reset; done clears only when the request falls; an access starts only while done is clear and the core is out of reset. A request not completed before a core reset is performed after it.
     - bench ``test=resets`` (core reset in each cycle of a register transfer)
   * - S3
     - Sizing the grid for feeds every 35 um rests on a bump pitch that the chip is not known to provide; drop grows with the square of the pitch.
     - serious
     - The grid is sized for a 50 um feed pitch per rail, and that pitch is stated as an integration condition.
     - sign-off ``ir`` with sources at 50 um
   * - S4
     - A log read during BIST would return march data from the capture register as a valid entry.
     - serious
     - Log reads are refused with 0 and ``STATUS.LOG_ERROR`` while BIST owns the macros, settling waits included; the log is empty after BIST.
     - bench ``test=registers`` (log read during BIST)
   * - P1
     - A change builds a register on the spare clock gate while the gate's test enable is tied low; in shift its enable follows logic fed by shifting flops, so the flops behind it miss shift clocks and their chain shifts wrong data. The steps also left out moving the flops' clock pins to the gate's output, and the gate's delay on their shift paths.
     - serious
     - The spare gate's test enable is on ``scan_en`` and its clock on an ungated ``clk_core`` leaf from insertion, so it is open in shift like the design's gates. The integration notes give the clock-pin move and require the change's sign-off to time those shift paths for hold.
     - own spare check (170 clock and 170 scan enable pins of spare flops and gates on ungated branches and ``scan_en``); sign-off ``constrained`` (the gates' test enables are timed)
   * - P2
     - The 30 um reach holds only in a straight line: along the wires the farthest point of the rows, at the east edge midway between two cluster rows, lies 38 um from its cluster.
     - minor
     - No fix: a cluster at the cell centres of the grid would double the spares. The specification states the reach in a straight line (27.7 um at most) and gives the 38 um along the wires.
     - own spare check, farthest point of the rows for each type
   * - P3
     - An 8-bit readable counter needs about 52 gates with 16 inversions, since the scan flops have an inverted output only; a cluster of 8 inverters and 4 OAI21 cannot hold it, and near the core's edges only one cluster is in reach.
     - serious
     - Each cluster holds 16 inverters and 6 OAI21, 60 gates in all.
     - own spare check, counts against the plan
   * - P4
     - The spares are 2.4% of the final cell area, over the 1 to 2% asked, if the share is taken of the cells rather than of the standard-cell area of the floorplan.
     - minor
     - The specification gives both shares: 1.1% of the core outside the macros, and 2.4% of the cell area.
     - own utilization check, spare area at every stage
   * - P5
     - The plan did not say where the register front stands, so the choice of the two clusters with ``clk_reg`` flops could not be checked.
     - minor
     - The specification gives the register front's place after global placement, x = 109 to 141 um in the south, between clusters r0c3 and r0c4.
     - own spare check, farthest ``clk_reg`` flop from a ``clk_reg`` spare (12.9 um)
   * - P6
     - The grid's shift was described as evening out the margins, but leaves 16.5 um west and 21.4 um east.
     - note
     - The shift stops where the channels' rows leave room for the widest cluster and a tap; the specification says so and gives both margins.
     - flow log of the spare stage
   * - P7
     - The steps of a metal-only change proved nothing of a hand-mapped patch, in which a missed inversion at a scan flop passes timing and DRC.
     - serious
     - The steps add an equivalence proof of the edited netlist against the patched RTL and a scan shift through every chain.
     - integration notes, Spare cells and metal-only changes; run for release 1.2: the ECO's routed netlist proved equal to the patched RTL, and the 7 used spare flops shifted through on chain 9 (run record, Release 1.2)
   * - W1
     - A write that clears the peak to 0 loses the occupancy of its own cycle whenever the window falls in the next cycle, so a peak can be lost to a clear.
     - serious
     - A write loads the occupancy of the cycle in which it is performed.
     - control unit bench, test ``window_peak`` (a write before a fall from 33 to 10 reads 33); own mutant ``clear_loads_zero``
   * - W2
     - A write and a rise in the same cycle, with the write decoded ahead of the compare, would drop the rise and keep the old peak.
     - serious
     - Both load the same value, the occupancy of that cycle, through one enable.
     - control unit bench, test ``window_peak`` (a write in the cycle of a rise from 50 to 60 reads 60); own mutant ``clear_drops_rise``
   * - W3
     - A read in the cycle of a rise is not defined by the description of the register alone.
     - minor
     - The read returns the value held at the start of its access cycle, and the rise shows in the next read. The interface document states it.
     - control unit bench, test ``window_peak`` (a read in the cycle of a rise from 30 to 50 returns 30, the next 50); own mutant ``read_after_rise``. The top-level bench cannot place an access in a given core cycle.
   * - W4
     - A 6-bit field, sized for ``WINDOW_DEPTH`` of 61, would read 0 for a full window of 64 entries, which the window reaches when it fills before the first responses.
     - serious
     - The field is 7 bits wide, as the window count of STATUS is.
     - bench ``test=workload`` (64 at the sustained rate), ``test=registers`` (64 with the queue holding records) and ``test=mbist``; own mutants ``peak_bit6_stuck0`` and ``rise_without_bit6``
   * - W5
     - Clearing ``CTRL.ENABLE`` and a BIST run both empty the window; a peak that followed the window down would lose the figure it is read for.
     - note
     - The peak keeps its value through both and stays readable during BIST; only a write or a core reset clears it.
     - bench ``test=registers`` (64 kept after the disable), ``test=mbist`` (20 read before, during and after a run, and 0 after a write during the next); control unit bench, test ``window_peak``
   * - W6
     - The peak is core state, so a register-port reset alone must not clear it, and a core reset must.
     - note
     - The register is reset by the core reset alone.
     - bench ``test=resets`` (kept through a register-port reset amid traffic, 0 after a core reset and after both); control unit bench, test ``window_peak``; own mutant ``reset_lost``
   * - W7
     - Address 0x05C was unlisted in release 1.1 and ignored writes, which now clear the peak.
     - note
     - No software of release 1.1 has a reason to write an unlisted address. The benches' checks of unlisted addresses use 0x060 instead.
     - bench ``test=registers`` (0x060 and every other unlisted address read 0 after writes; writes of IGNORED_COUNT at 0x058 and of 0x060 leave the peak); own mutants ``address_016`` and ``address_018``
