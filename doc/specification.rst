=======================
dunker-rm specification
=======================

dunker-rm pairs each response returned by a device under test with the expected record that the generator issued for it.
Responses come back in any order and carry no sequence tag, so the block keeps a window of the oldest outstanding records, searches it by a 16-bit signature, retires the oldest hit and then compares the stored record with the response in full.
One instance serves one 400GbE port of a network test chip.

The block is one flat level, ``dunker_rm``, in ASAP7.
It holds 19 SRAM macros and about 49,000 standard cells with scan and BIST.
One layout serves two speed grades, 900 MHz and 1 GHz, with the same die, pins and pin order (Speed grades).
A second layout of the same design, ``dunker_rm_square``, fits a square of the same die area, with the same ports, pin sides and pin order, in both grades (Floorplan, Square outline).
Records and responses are 576 bits wide (a 64-bit header and a 512-bit payload), and the block sustains one expected record and one response in every core cycle.
The ports and registers are specified in the interface document, which also gives the outcome wherever two requests can meet on one resource.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and BIST period
     - Shift period
     - Registers
   * - ``clk_core``
     - 1.111 ns (900 MHz) or 1.000 ns (1 GHz), by speed grade
     - 10 ns
     - everything but the register-port front end
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - 10 ns
     - ``reg_front`` and its synchronizers

The two clocks are asynchronous.
Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for hold, with 33 ps of setup and 8 ps of hold uncertainty, 5% on-chip variation on cells and nets, and 10% on the macros, which have a typical view only.

Each reset pin is asynchronous and passes a two-flop synchronizer in its own domain.
The domain is then reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Clocks must run during reset.
In test mode the synchronizer is bypassed so that the tester controls the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 20 ns (4 ``clk_reg`` cycles)
     - all ``clk_core`` state except the register handshake: queue, window, slot pool, pipelines, result FIFO, counters, registers, log pointer and BIST
   * - ``rst_reg_n``
     - 20 ns (4 ``clk_reg`` cycles)
     - ``reg_front`` and, through a third synchronizer in ``clk_core``, the core side of the register handshake

The minimum covers two synchronizer edges of the slower clock plus margin, so that each domain sees the reset of the other before it ends.
A reset of one domain alone leaves the other domain running.
During a core reset ``exp_ready`` and ``res_valid`` are low (within three core cycles of the pin falling), responses are ignored, and the register port takes no new request.
A register request that the core has completed before its reset is acknowledged with the value read.
A request that the core had not completed is performed after the core reset ends, so a read returns the value after reset and a write lands after reset.
During a register-port reset ``reg_ack`` is low and a request in flight is abandoned on both sides; a write that the core had already performed stays performed.
The port enters a register-port reset at the third ``clk_reg`` edge after ``rst_reg_n`` falls; until then it can still take a request and acknowledge the one in flight, so a requester that abandons its request when the reset begins raises ``reg_req`` again no sooner than that edge.
After either reset ends the handshake starts from idle, and a request made in the first ``clk_reg`` cycle after the reset ends is served normally.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 0
     - functional paths into and out of every macro
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
     - BIST paths into and out of every macro, at speed
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan chains, both clocks at 10 ns

The BIST select is the output of one dont-touch buffer in ``mbist_ctrl``, so case analysis can name it after synthesis and scan.
Its own change is timed in no mode, so the BIST controller waits 8 cycles after switching it before the first BIST access and before handing the macros back.
The implementation flow leaves ``scan_en`` and ``test_mode`` free so that shift paths through the clock gates get hold repair.

Speed grades
============

The block is signed off in two speed grades on one layout.
The grades differ only in the ``clk_core`` period of the ``func`` and ``mbist`` modes and in the power of the macros.
In both, ``clk_reg`` runs at 5 ns and both clocks run at 10 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``, ``func`` and ``mbist``
     - Macro accessed every cycle
     - Sign-off configuration
     - Limits
   * - 900 MHz
     - 1.111 ns
     - 3.0 mW
     - signoff/dunker_rm.toml, level ``dunker_rm``
     - signoff/dunker_rm.limits.toml
   * - 1 GHz
     - 1.000 ns
     - 3.34 mW
     - signoff/dunker_rm_1g.toml, level ``dunker_rm_1g``
     - signoff/dunker_rm_1g.limits.toml

The layout is closed at 1 GHz, and the 900 MHz grade is signed off on the same database with its own constraints and limits.
The time left to the chip outside the block at each port is the same in ns in both grades (integration notes, Port budgets), so at 1 GHz every path from or to a port has 111 ps less inside the block.
Both configurations hold the pins and outline of the layout equal to those of release 1.2 (Floorplan), and the chip can take either grade without change.

Constraints
-----------

constraints/periods.sdc is the one table of clock periods: ``clk_core`` at 1,111 ps for 900 MHz and 1,000 ps for 1 GHz, ``clk_reg`` at 5,000 ps, and both clocks at 10,000 ps when the tester drives them in ``shift``.
Each mode has one body (constraints/mode_func.sdc, mode_mbist.sdc, mode_shift.sdc and mode_flow.sdc), which reads the periods, creates the clocks, sets the mode's case analysis and reads the port budgets.
A two-line entry file for each mode and grade names the grade and sources the body.

.. list-table::
   :header-rows: 1

   * - Mode
     - 900 MHz
     - 1 GHz
   * - ``func``
     - constraints/func.sdc
     - constraints/func_1g.sdc
   * - ``mbist``
     - constraints/mbist.sdc
     - constraints/mbist_1g.sdc
   * - ``shift``
     - constraints/shift.sdc
     - constraints/shift_1g.sdc
   * - ``flow``, nothing held by case analysis
     - constraints/flow.sdc
     - constraints/flow_1g.sdc

Sign-off of each grade reads that grade's ``func``, ``mbist`` and ``shift`` entry files.
Synthesis and the layout flow both read constraints/flow_1g.sdc, so that the netlist and the layout are closed at the faster grade.

Signature
=========

The signature of a record or response is the CRC-16 of its 576 bits with polynomial 0x1021 (x^16 + x^12 + x^5 + 1), initial value 0, bits taken from bit 575 down to bit 0, no reflection and no final XOR.
With an initial value of 0 the CRC is linear, so it is built as nine 64-bit lane partials XORed together.
One copy hashes each expected record as it enters the window and one hashes each response.
A corrupted response is therefore unmatched, never a miscompare, unless its corrupted signature happens to equal a window entry.

Response pipeline
=================

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before
   * - R0
     - response input register
     - port
   * - R1
     - signature
     - CRC-16 of the response
   * - R2
     - window, retire result and stale result
     - search, oldest-hit select, compaction, append
   * - R3
     - payload macros sample the read address
     - hit slot through the BIST mux to nine macros
   * - R4
     - payload capture
     - 218 ps access, then wire
   * - R5
     - lane mismatch flags
     - 576-bit compare against the response delay line
   * - R6
     - event word
     - event build, log write data
   * - R7
     - ``res_data`` output register
     - result FIFO, bypassed when empty

The latency from the response input register to the output register is 7 cycles when the result port is not back-pressured, against the limit of 8.
The response rides a delay line of five 576-bit registers (R0 to R4), each clock-gated by its valid bit.
Lane i of the delay line runs to the column of payload macro i and is compared there, so only the nine lane flags travel on to the reporter.

Expected path
=============

An expected record is taken when ``exp_valid`` and ``exp_ready`` are both high at an edge (E0).
Its issue time, the 9-bit tick of the cycle that ends with that edge, is stamped then.
At the next edge (E1) the record is written into the pending queue, nine 128x64 two-port macros, and its issue time into a 128 x 9 flop array beside them.
The queue presents its oldest record in a capture register fed only by wire from the macros.
When the slot pool has a free slot, the loader takes that record in one cycle: it grants the lowest free slot, hashes the record and, at the next edge, writes it into the payload macros at that slot and loads the append register.
The window takes the append register's entry at the following edge, and the entry is searchable from then on.
Back-to-back records are loaded one a cycle.

``exp_ready`` is a register, loaded with the matcher's enable and whether the queue will have room for two more records after the current edge (one that may be taken now and one at the next edge), and held low while the window refills after stale retirements (Searchable depth after stale retirements).
At the sustained rate the queue holds the outstanding records that the window cannot, up to 125 plus the one in the input register when the round trip is long enough.

A response can match its record only once the record's entry is searchable.
The least spacing between the expected transfer (E0) and the response's input edge (R0) for which a match is guaranteed, with the window not full, is given in the interface document.

Window and slots
================

The window keeps up to ``SLOTS`` = ``WINDOW_DEPTH`` + 3 entries, oldest first with no holes.
Each entry holds a 16-bit signature, a 6-bit payload slot and a 9-bit issue time (31 flops); a 7-bit count register marks the valid entries, so no entry needs a valid flop of its own.

Every entry owns one payload slot, and a slot comes back to the free map only after its payload read address has been sampled.
A slot therefore spends three edges outside the window after each retirement: awaiting its read in the retire register, being granted from the free map, and in the append register.
At one retirement a cycle the window settles at ``SLOTS`` - 3 = ``WINDOW_DEPTH`` searchable records, which is the reorder tolerance at the sustained rate.
No write can meet the read of the same slot at one edge, since a slot is granted only after its read.
The loader's grant depends only on registered state (the free map and the queue head), so the window never stalls the loader through the same cycle's search.

``WINDOW_DEPTH`` is planned at 61, the most that 64 payload slots allow.
The requirements accept 40 to 64.

The register block follows the occupancy in ``WINDOW_PEAK`` (interface, Registers).
The register is 7 flops that load the occupancy when it exceeds the held value or when the register is written, and clear on the core reset.

Retire loop
-----------

In each cycle with a response signature at R1:

#. the signature is compared with every valid entry,
#. the lowest hit position is found by a prefix OR (the oldest hit wins),
#. every entry at or above it takes the next entry's value,
#. the loader's append lands on the first free position after that shift.

Search, select and compaction finish in one cycle, so a response sees the retirement of the response before it.
Two responses for the same record therefore give a match or miscompare for the first and an unmatched event for the second, unless a later entry has the same signature.

Stale records
-------------

The tick advances once every ``PRESCALE`` + 1 core cycles and wraps at 512.
An entry is expired when ``TIMEOUT`` is not 0 and its age, the tick minus its issue time modulo 512, exceeds ``TIMEOUT`` (at most 127 ticks).
An expired-prefix count marks the leading entries already found expired.
It examines one entry a cycle, the first entry beyond the prefix, so an entry once found expired is never read as young after its age wraps.
An entry that a hit retires in the cycle in which it is examined adds nothing to the prefix, so the entry behind it is examined in the next cycle on its own age.
Whenever the prefix is not empty the head is retired as stale in that cycle, beside the response's hit if that lies at another position.
Since the expired head always leaves in the cycle after it is found, the prefix never holds more than one entry and is built as a single flag that examines the head, or the entry behind it while the head is expired.
An entry at position k whose age passes the timeout is retired at most k + 2 cycles later.
A hit on an expired head is a match (or a miscompare), not a stale event.
Compaction therefore moves an entry by zero, one or two places.

A record waits in the queue and window for at most the timeout plus about 200 cycles before it is retired, well inside the 512-tick wrap at any prescaler setting.

A stale event needs no payload read.
It enters a 4-entry stale queue at the second edge after its retirement and is built in the first later cycle in which no response event is built.
A stale event that finds the stale queue full in the cycle after its retirement is dropped and counted, and its entry is retired all the same, so a lost response never holds a window entry beyond its timeout under sustained traffic.
The result port carries one event a cycle, so while a response arrives in every cycle no stale event can be sent.
A dropped response leaves a free cycle, but that cycle comes before its record expires, so under uninterrupted traffic stale events wait in the queue and any beyond four are dropped.
``STALE_COUNT`` plus ``STALE_DROP_COUNT`` always counts every stale retirement.

Searchable depth after stale retirements
----------------------------------------

The queue and the payload macros each move one record a cycle, so the loader adds at most one entry a cycle.
A stale retirement beside a hit removes two entries in one cycle, and while records wait in the queue the window then stays one entry short until a cycle without a hit lets the loader catch up.
Under uninterrupted traffic no such cycle comes, and every later stale retirement beside a hit takes one more entry.
The window refill (``window_refill``) therefore counts the entries lost this way and, when they are not regained, holds ``exp_ready`` low.

A record waits when the queue holds more than 3 records, the number that it holds in transit while records flow through at one a cycle into a window with free slots.
The refill keeps a 7-bit count of lost entries and a 9-bit count of the cycles since it left 0.

* An entry is lost in a cycle in which a stale retirement and a hit both leave the window while a record waits.
* An entry is regained in a cycle in which the window takes an append and retires nothing, while the count is above 0.
* The count returns to 0 in a cycle in which no record waits, because the window then holds every outstanding record apart from those in transit, and on a core reset or while ``CTRL.ENABLE`` is 0. The cycle count restarts only when the count is 0.
* The hold is raised while more than 4 entries are lost, and while entries have been lost for 512 cycles.

The refill works from the registered retirements, so an entry lost in cycle c counts from cycle c + 2, and ``exp_ready`` is low from the cycle after the hold rises.
The hold empties the queue, after which the window holds every outstanding record, and the records that it keeps back leave cycles without a response one round trip later, in which the loader can refill the window.
A dropped response leaves a cycle without a hit of its own, but that cycle comes before its record expires, so it regains an entry lost earlier, not its own.
A device that drops responses often, as the testbench's lossy run does (one response in 80, every seventh loss a pair), therefore regains the entries itself, and that run takes its 6,000 records in 6,000 cycles.
An isolated lost response costs one hold, 512 cycles after its retirement, as long as the queue takes to empty.

Without stale retirements the hold is never raised, and the block keeps one record and one response a cycle.
A record whose response is lost keeps its entry until it expires, so until then the window holds one live record fewer for each such record.
Once the lost records have been retired, the window is short by at most 4 entries, and by more only while the hold empties the queue, which the loader does at one record a cycle (the queue and the input register hold at most 129).
The reorder tolerance is therefore ``WINDOW_DEPTH`` = 61 without stale retirements and 57 once the lost records have been retired, and it is 61 again at most 512 cycles after the last stale retirement beside a hit, plus the time that the queue takes to empty.
After a burst of lost responses larger than ``WINDOW_DEPTH`` less the device's reordering, responses can still be unmatched until the hold has emptied the queue.
In the refill unit bench's first case (30 lost responses, reordering by 36) the last unmatched response came at most 329 cycles after the first lost one, with the loss moved by 0 to 32 cycles.
The hold also delays the responses of a device that answers in batches, so TIMEOUT must cover the device's round trip plus the length of a hold.

Keeping expired entries in the window instead, and retiring them only in cycles without a hit, leaves the same number of live records searchable, because the dead entries hold their slots, and it also delays their stale events without bound.
The block therefore retires an expired head in every cycle.

Events
======

The reporter builds one event word for each response and each stale retirement.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Cause
   * - match
     - 0
     - the response hit an entry, and the stored record equals the response in all 576 bits
   * - miscompare
     - 1
     - the response hit an entry, and at least one 64-bit lane differs
   * - unmatched
     - 2
     - the response hit no entry
   * - stale
     - 3
     - an entry's age passed the timeout

A response event keeps its place in the pipeline and its latency.
Stale events fill the cycles in which no response event is built.
Events enter an 8-entry result FIFO, bypassed when empty, ahead of the output register.
An event that finds the FIFO and the output register full while ``res_ready`` is low is dropped and counted.
Each built event is written into the event log while logging is enabled.

A 16-bit signature collision between a response and an older entry retires the older entry with a miscompare.
The record that the response really belonged to then stays in the window and is later matched by another response with the same signature, or goes stale.

BIST
====

``mbist_ctrl`` runs a March C- test (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0, ten operations a word) with solid data backgrounds on the three macro groups in turn, the nine macros of a group in parallel.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Words
     - Cycles
   * - pending queue
     - 9 x ``fakeregfile_128x64``
     - 128
     - 1,280
   * - payload store
     - 9 x ``fakeregfile_64x64``
     - 64
     - 640
   * - event log
     - 1 x ``fakeram_256x64``
     - 256
     - 2,560

The three groups take 4,480 cycles, and the settling waits and read pipeline add a few tens, well under the 8,000 cycles of the requirements.
BIST muxes sit only on macro inputs, inside the SRAM wrappers.
Read data is checked after the functional capture registers, so nothing but wire lies between a macro's read data and its capture flop.
A miscompare records the first failing macro and its address.
BIST starts only while the matcher is disabled, keeps the matcher disabled (so ``exp_ready`` stays low and responses are counted as ignored), and leaves the pending queue, window and event log empty.
One group of nine runs at a time, and the macro clock gates pass only the edges at which the march accesses a port, so the clocks of the other groups stand still (Macro clock gates).
The drop analysis still adds 3 mW to every macro whatever its activity.

Scan and clock gating
=====================

Every flop is a scan flop.
Flops are replaced by their scan equivalents after the floorplan and stitched by placement into 16 chains of at most 720 flops, the spare flops among them.
The ``clk_reg`` flops form a chain of their own, so no chain mixes clocks, and no chain ends on a synchronizer's first stage.
Within a chain the flops behind one clock gate follow each other, so that a shift path leaves a gated branch of the clock tree only at the ends of the group.
Shift paths between the branches of two gates share little of the tree, so their on-chip variation and skew would call for a hold buffer on most of them.
ASAP7's scan flops have only an inverted output, so a chain may invert; the scan-chain description records it.
Clock gates are ICG cells behind the ``clock_gate`` wrapper, and those of the macro clock pins behind the ``macro_clock_gate`` wrapper (Macro clock gates), all with their test enable on ``scan_en``.

Macro clock gates
=================

Each macro clock pin is driven by a clock gate of its own, 37 in all, so that a macro port is clocked only at the edges where it acts.
The gates stand in the SRAM wrappers between the BIST muxes and the macro.
Each takes as its enable the port's enable after the BIST mux, the same net that drives the macro's own enable pin.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Gate
     - Enable
     - Gates
   * - ``rclk`` of each register file, pending queue and payload store
     - ``u_read_gate``
     - ``macro_read``, the read enable
     - 18
   * - ``wclk`` of each register file
     - ``u_write_gate``
     - ``macro_write``, the write enable
     - 18
   * - ``clk`` of the event log's RAM
     - ``u_clock_gate``
     - ``macro_enable``, high for a write and for a read
     - 1

Each gate is a ``macro_clock_gate`` wrapper, which holds one fixed cell, ``ICGx8DC_ASAP7_75t_SL`` (instance ``u_icg``).
The flow holds it from resizing and removal, as it holds the other gates (``*.u_icg``).
Its test enable is on ``scan_en``, so every gate is open in shift and every shift cycle clocks every macro, as before the gates.
The gate's latch is part of the cell and is not a scan flop.

Cell
----

A macro clock pin takes 25 fF, and with its wire a gate drives about 30 fF, where its output slew must stay within 60 ps at SS.
The 1x gate of the ``clock_gate`` wrapper gives about 350 to 430 ps of slew there, and the flow does not resize gates.
The SS tables, at about 30 fF of load and 40 ps of input slew, give these gates within 60 ps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay
     - Output slew
     - Setup of the enable
     - Delay and setup
   * - ``ICGx8DC_ASAP7_75t_R`` (RVT)
     - 52.1 ps
     - 58.4 ps
     - 118.6 ps
     - 170.8 ps
   * - ``ICGx6p67DC_ASAP7_75t_L`` (LVT)
     - 42.5 ps
     - 56.4 ps
     - 91.7 ps
     - 134.2 ps
   * - ``ICGx8DC_ASAP7_75t_L`` (LVT)
     - 39.4 ps
     - 47.9 ps
     - 91.6 ps
     - 131.1 ps
   * - ``ICGx6p67DC_ASAP7_75t_SL`` (SLVT)
     - 34.5 ps
     - 49.1 ps
     - 76.7 ps
     - 111.1 ps
   * - ``ICGx8DC_ASAP7_75t_SL`` (SLVT)
     - 31.8 ps
     - 41.8 ps
     - 76.7 ps
     - 108.5 ps

The SLVT ``ICGx8DC`` has the least delay and setup together, which comes off the setup slack of the enable (Timing, below), and the most slew margin for its wire.
Its leakage is negligible at 37 cells, about 4 uW for all of them at TT in the kit's tables.
The 37 cells count among the SLVT cells of the Vt mix (verification, SLVT share).

Behaviour
---------

A macro acts on a rising edge only when that port's enable is high, and otherwise keeps its words and its read data.
The gate's latch takes the enable while the clock is low and passes the next rising edge only if the enable was high, so the macro sees exactly the edges at which it acts.
Read data therefore holds between reads as before, and the capture registers see the same values in the same cycles.
In BIST the controller drives the same enables through the mux, so the march runs unchanged, in the same 4,498 cycles.
The function, the ports and the register map are unchanged.

Reset and unknown enables
-------------------------

Every enable is low during a core reset, so every gate closes.
The reset is synchronous, and each enable is low from the first core edge at which the reset reaches the registers behind it.
The pending queue writes on ``push`` with the matcher enable, and both ``push`` and ``CTRL.ENABLE`` are cleared; it reads only as its count and its head and read-ahead valid flags allow, and these are cleared.
The payload store writes on the loader's grant, which needs the matcher enable and the queue's head valid flag, and reads on the window's result valid register, which is cleared.
The log RAM is enabled by the reporter's event valid register while ``CTRL.LOG_ENABLE`` is set, or by the register block's log read request or the log's waiting read, and all four are cleared.
In ``mbist_ctrl`` the register behind the BIST select buffer and every BIST enable are cleared, so the muxes pass the functional enables.
Each gate's latch takes the low enable while the clock is low after that edge, and, with ``scan_en`` low, no later edge reaches the macro until its enable rises after the reset.

Before that edge the registers, and the enables with them, may be unknown, as at the start of a simulation.
An unknown enable gives an unknown gated clock: the latch holds the unknown, and the cell's output is unknown while the clock is high, which a simulator takes as a rising edge at the macro.
The macro models treat an unknown enable at an edge as corrupting, exactly as before the gates, when the macro saw every edge.
A register file's read data becomes unknown with an unknown read enable, and all its words with an unknown write enable.
The log RAM's read data becomes unknown with an unknown enable, and all its words as well unless its write enable is low.

Timing
------

Each gate stands beside its macro pin, outside the macro's halo, and drives the pin alone.
The gate is the last stage of its branch: the clock-tree stage takes the gates' clock inputs off the tree before the tree is built and joins each afterwards through a tap buffer and a buffer of its own beside the gate (Clock and power).
Of the nearest nets of each level of the tree and the buffer sizes, each gate takes the pair whose arrival at its macro pin at SS lies nearest ``CTS_MACRO_ADVANCE``, 70 ps, ahead of the mean register arrival, among those that keep the slew at the gate's clock input and at the pin within 60 ps.
The gate's clock input is thus tapped for an arrival of the register mean less the advance less the gate's delay at SS, and the macro pin stands about 70 ps early, on a branch of its own, as before the gates.
The stage stops if a macro clock pin is driven by any other cell or a gate drives anything but its pin, and it names each buffer and net by its macro pin, since a register file has two gated clocks.
Its macro clock report, reports/6_macro_clocks.rpt in the build folder, gives for each pin the tree net, tap and buffer, the arrival at the gate and at the pin, the gate's delay, the distance from the target, and the slew at the gate and at the pin.

The gate's enable is the net of the macro's enable pin and has the same paths, but it is timed against the gate's clock input, which arrives the gate's delay before the macro pin.
The setup slack at the gate's enable is therefore the slack at the macro's enable pin, plus the macro's setup of 50 ps, less the gate's delay and its setup.
With the chosen cell at 30 fF that is about 58.5 ps less at SS (31.8 + 76.7 - 50 ps).
The payload store's write enable and the pending queue's read enable follow the loader's grant and have the least margin (design review, R21).
From release 3.1's reports, the pending read enable had +97.1 ps at 1 GHz on the 2:1 layout, so its gate was estimated at +38.6 ps, and the square's worst at +135.4 ps.
On the final layouts the gates' enables have at least +89.7 ps on the 2:1 layout and +94.8 ps on the square in ``func`` at 1 GHz, and over 300 ps in ``mbist`` (run record, enable budget of the macro clock gates).
No gate needed an earlier enable, and no macro's clock advance was reduced.

Power
-----

A macro clock pin draws internal power at every rising edge that it sees.
Clocked in every cycle, as in release 3.1, this was 2.69 mW a pin at 1 GHz, 5.38 mW a register file and 2.69 mW the log RAM, whatever the load (integration notes, Power by workload).
The gates remove it at every edge where the port is idle, so that each pin's clock power follows its port's enable rate, and the gates add their own.
Sign-off holds the power at full rate to at most release 3.1's figure in each configuration: 180.5 and 200.4 mW on the 2:1 layout and 180.1 and 199.9 mW on the square, at 900 MHz and 1 GHz.
At 1 GHz it holds both layouts to at most 112 mW at half load and 19 mW at idle, with the register files charged 1.67 mW of added macro power at half load and none at idle, and the log RAM its full 3.34 mW (design review, R22).

Floorplan
=========

The floorplan is sliced by 64-bit lane.
Pending macro i stands above payload macro i, so lane i of the expected path runs straight south from the pending queue's read capture to the payload macro's write pins, and lane i of the response delay line runs east to the same column, where it is compared.
The pending row stands R0 or MY and the payload row MX or R180, with the read pins facing the middle band.
Macros of a row stand in facing pairs across a shared pin channel.
The window sits as one cluster beside the response hash in the west, the reporter and result FIFO in the east, and the BIST controller, registers and register front end in the south band.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``rsp_valid``, ``rsp_data``
   * - north
     - ``exp_valid``, ``exp_data``, ``exp_ready``
   * - east
     - ``res_valid``, ``res_data``, ``res_ready``
   * - south
     - register port, scan and test pins, clocks and resets near the centre

The outline is a rectangle twice as wide as tall, sized for a starting utilization of 56% of the core by standard cells and macros together.
The 19 macros take 5,337 um2.
The core is derived from the synthesized netlist, with each flop counted at the area of its scan equivalent, since the scan netlist is what is placed: (cell area + macro area) / 0.56, at a height of half the width.
At RTL freeze the netlist gave 6,175 um2 of cells on that count, and the outline was fixed there: a core of 202.50 x 101.52 um (376 rows of 0.27 um, 3,750 sites of 0.054 um) inside a 1.08 um margin, and a die of 204.66 x 103.68 um, 21,219 um2.
Later netlists are placed in the same outline.
Release 2.0 keeps the die, the core, the pins and the pin order of release 1.2, so that the chip takes either speed grade, and no pin may move for timing.
The 1 GHz limits hold the die area between 21,219 and 21,220 um2, and both sign-off configurations hold a view of the pins and outline, written from the layout's abstract, equal to the committed view of release 1.2 (verification, Pins and outline).

The macro rows stand flush with the north and south edges of the core, so that no row shorter than 14 um is left beside them without taps.
Pending and payload macros stand in pairs [0 1] [2 3] [4 5] [6 7], back to back, with lane 8 beside the log macro at the east end; pin channels between pairs are 16.2 um wide, which leaves 14 um of rows after the 1.08 um halos.
``exp_data`` lane i enters from the north in the channel of lane i, ``rsp_data`` from the west across the middle band, lane 0 at the top, and ``res_data`` leaves on the east edge level with the band.
The middle band between the rows is 140 x 40 um.

Square outline
--------------

The square layout places the same netlist in a core of 531 rows and 2,656 sites, 143.42 um wide and 143.37 um tall, 20,563 um2 against the 2:1 core's 20,558 um2.
The frozen netlist's count of 6,175 um2 of cells and 5,337 um2 of macros therefore gives the same starting utilization of 56%, and with the die's 1.08 um margin the die is 145.58 x 145.53 um, 21,187 um2.
The sides differ by 0.04%.

The lane-sliced plan of the 2:1 outline does not fit this width.
Its pending row takes 9 x 8.36 = 75.24 um of macros, 16.72 um of log macro and five channels of 16.2 um, 173.0 um in all.
In the square the log macro leaves the pending row and stands at the east core edge of the middle band, beside the reporter, which writes it, with its pins facing west.
Both macro rows then run flush from the west to the east core edge, pending macro i still above payload macro i.
The pairs [0 1] [2 3] [4 5] [6 7] face each other across shared pin channels as before, and lane 8 stands at the east edge facing west, across a channel of its own against the back of lane 7.
Five channels share the 143.42 - 75.24 = 68.18 um that the lanes leave, so each is 13.64 um wide, and 11.48 um of rows remain in a channel after the halos.
The 14 um rule of the 2:1 outline does not apply, because every row piece in a channel gets a tap cell at each end, which sign-off's tap check accepts.

.. list-table::
   :header-rows: 1

   * - Item
     - 2:1 outline
     - Square outline
   * - core
     - 202.50 x 101.52 um
     - 143.42 x 143.37 um (2,656 sites x 531 rows)
   * - die
     - 204.66 x 103.68 um, 21,219 um2
     - 145.58 x 145.53 um, 21,187 um2
   * - log macro
     - east end of the pending row
     - east core edge of the middle band, R0, its foot 2.23 um above the payload row
   * - pin channels
     - five of 16.2 um, 14.0 um of rows
     - five of 13.64 um, 11.48 um of rows
   * - middle band
     - 140 x 39.9 um
     - 143.4 x 81.6 um
   * - west of the macro rows
     - 28.4 um block with the window and the response hash
     - none, the window and the response hash stand in the west of the band

The capture registers of each channel's two macros, 128 flops, stand in that channel's rows beside the read pins, with nothing but wire between (own macro-output check).
The middle band is twice as tall as on the 2:1 die, so the window and the response hash stand in its west beside the response pins, and the register block and BIST controller in its south beside the register port.
``exp_data`` lane i enters from the north in the channel of lane i as before.
The path from the pending capture register to the payload write pins is about 42 um longer, since the macro rows are 82 um apart, and a response lane reaches the farthest column in about 135 um instead of about 180 um.

Pins keep the 2:1 part's names, sides, layers and order along each edge, at new positions fixed at the first floorplan of the square and held by its own committed view (verification, Pins and outline).
A channel leaves 9.3 um of north edge clear of the macros' pin keep-outs, and each lane of a shared channel takes a run of 4.0 um on M7 and 3.0 um on M5 at every second track; the two lanes' runs span 9.25 um of it.
The west edge has 77 um of band clear for the 577 response pins, and the result port leaves the east edge above the log macro.

Spare cells
===========

Spare cells stand in the base layers so that a late change can be made on M1 to M7 and their vias alone, with every placed cell, fill and tap kept where it stands.
They are sized for the changes this design is likely to see: a status or counter field in the register block, a changed condition in the reporter or the stale check, or a gate added to the retire or compare logic.
The plan is a change of up to 8 flops and about 50 gates, made within 30 um of the logic that it joins, anywhere in the standard-cell area.
Changes in the register block can be larger.
``WINDOW_PEAK``, made from spares in release 1.2, took 7 flops and 75 gates there, so the plan also holds two changes of that size beside the register block: at least 14 unused flops and 150 unused gates within 30 um of it.

The spares stand in 18 clusters on a regular grid of 6 columns and 3 rows.
The columns follow the five pin channels of the pending row, with one more a channel pitch further west in the west block, so the column pitch is the lane-pair pitch of 32.92 um.
Centred in the channels, the grid would leave 13 um to the west edge of the core and 25 um to the east edge, and the east edge would lie 30.4 um from the nearest spare flop.
The columns therefore stand 3.46 um east of the channel centres, as far as the channels' rows leave room for the widest cluster and a tap beside it, which leaves 16.5 um to the west edge and 21.4 um to the east edge.
The rows stand at the centre of the middle band and one pitch of 33.88 um south and north of it, which places the outer rows halfway up the macro rows' pin channels.
Every point of the standard-cell rows then lies within 28.4 um of a spare of each type in a straight line (own spare check, release 2.0).
Along the wires, which run in x and y, the farthest point is 38 um from its nearest cluster, at the east edge midway between two rows of clusters.
Near the core's edges a single cluster lies within 30 um, so each cluster holds a whole change on its own.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - Total
     - Reason
   * - ``SDFHx1`` (LVT) on ``clk_core``
     - 8
     - 144
     - a field or counter of up to 8 bits; the design's own flop
   * - ``SDFHx1`` (LVT) on ``clk_reg``
     - 4 in clusters r0c3 and r0c4
     - 8
     - a change in the register front, whose ``clk_reg`` flops global placement puts at x = 109 to 141 um in the south, between these two clusters
   * - ``ICGx1``
     - 1
     - 18
     - a new enabled register group, clocked through a gate as the design's registers are
   * - ``NAND2x1``, ``NOR2x1``
     - 8 each
     - 288
     - any logic function
   * - ``INVx1``
     - 16
     - 288
     - inversions, which the scan flops' inverted output calls for at every flop of a counter
   * - ``AOI21x1``, ``OAI21x1``
     - 4 and 6
     - 180
     - and-or conditions, which make up most of the synthesized logic, and the merge of a new field into the read data
   * - ``AOI22x1``, ``OAI22x1``
     - 4 each
     - 144
     - two-way selects, of which a register loaded by a select needs several in one place
   * - ``XOR2x1``, ``XNOR2x1``
     - 4 each
     - 144
     - counters, compares and signature bits
   * - ``BUFx2``, ``BUFx4``
     - 4 and 2
     - 108
     - new wires, the stronger one across a macro channel
   * - ``SDFHx1`` (LVT) on ``clk_core``, ``OAI21x1``, ``OAI22x1``, ``AOI21x1``, ``NAND2x1``, ``INVx1``
     - 2, 6, 5, 2, 2 and 4 more in clusters r0c3, r0c4, r1c3 and r1c4
     - 84
     - two changes the size of ``WINDOW_PEAK`` beside the register block, whose flops gather by the read data
   * - ``TIELOx1``
     - 8
     - 144
     - one for each row of the cluster

The gates take the regular threshold voltage, as most of the design's logic does.
An 8-bit counter readable in the register block fits one cluster: 8 XOR or XNOR gates for the sum, about 14 gates for the carry, 8 for its clear, about 6 for the address decode and 16 to merge it into the read data.
The 1,406 spares and 144 tie cells take 191.3 um2, 1.3% of the 15,221 um2 of the core outside the macros, which is the standard-cell area of the floorplan.

Release 1.2 set the mix of the two-way selects and the cells added beside the register block.
Its change, mapped with every spare master, took 10 ``OAI22`` and 3 ``AOI22`` around one point, where each cluster then held two of each, and 4 cells would have stood up to 39.8 um from their place.
It was mapped without them instead, which took 13 more cells and used most of the spares of clusters r0c3 and r1c3.
Every cluster now holds four of each, and the four clusters around the register block hold more, so that a change there can be mapped with every spare master.

On the square the grid has one column in each of the five pin channels, 28.27 um apart, and rows at 24, 72 and 120 um of the core, 15 clusters in all.
The channels leave 16.3 um to either core edge, and the rows 24 um to the south and 23.4 um to the north edge, so every point of the rows lies within 28.7 um of a spare of each type in a straight line (own spare check).
The middle cluster of lane 8's column would stand in the log macro, and moves north to the first rows above it, 1.35 um off its grid point.
The register block's flops lie at about x = 80 to 108 um and y = 16 to 42 um on the placed square, between clusters r0c2, r0c3, r1c2 and r1c3, which take the extra cells for the register block, and r0c2 and r0c3 the ``clk_reg`` flops.
With the extra cells in r0c2, r0c3, r0c4 and r1c3 instead, the release 1.2 change mapped a second time onto the spares that its first copy left reached 32.4 um, and 5 of its cells lay beyond 30 um.
The per-cluster counts are those of the 2:1 layout, 1,187 spares and 120 tie cells in all.

Each cluster is a block of 8 cell rows at its grid point.
It is inserted after scan replacement and before global placement, with every cell FIRM, so that the placer arranges the logic around the clusters and no later step moves them.
Each block row starts with its own tie cell, which holds every input of the spares in that row low, within 5 um.
The exceptions are the clock and scan enable pins of the flops and clock gates and the flops' scan inputs.
Outputs are left open.
Every spare instance and net is named with the prefix ``spare_`` and the cluster, such as ``spare_r1c2_nand2x1_3`` in row 1 and column 2 counted from the south-west, so that a comparison of the base layers can name them.
Spare gates, tie cells and tie nets are marked dont_touch at insertion, and spare flops and clock gates once the clock tree is built, since the tree builder cannot connect a dont_touch sink.

Spare flops are scan flops like every other flop.
Each takes its clock from the root net of its clock before the tree is built, so the tree builder puts it on an ungated leaf, and its scan enable from ``scan_en``; its data input is tied.
The chain stitching takes the spare flops like any other, so they sit on the 16 chains and the chains shift through them.
A flop taken by a change is therefore already scanned: the change moves its data input from the tie cell to the new logic and adds functional loads beside its scan output.
The spare clock gate stands on an ungated leaf of the ``clk_core`` tree with its test enable on ``scan_en`` and its enable tied low, so its output is held low until a change uses it.
A change that puts flops behind it moves their clock pins from their leaf to the gate's output and its enable to the new logic; the gate is open in shift, so those flops still shift, one gate delay later than before, which the change's sign-off must time for hold.

Clock and power
===============

The ``clk_core`` root is at the centre of the south edge.
Each macro clock pin is driven by a clock gate of its own beside it (Macro clock gates), and no macro clock pin stands on a flop leaf, where a macro's 50 fF would break the 60 ps clock slew limit.
The gates' clock inputs are taken off before the tree is built and joined to it afterwards, each gate on a buffer of its own beside it, so that the gate and its pin can be clocked ahead of the registers.
Each macro clock pin is clocked about 70 ps ahead of the mean register arrival at SS in the placement estimate (``CTS_MACRO_ADVANCE``), which the routed layouts of release 6.0 read as 79.1 ps (2:1) and 76.4 ps (square) without derate.
The macros need 50 ps of hold on every input, while paths into and out of them keep over 100 ps of setup slack, so the early clock replaces the hold buffers that their inputs would otherwise need.
A small tap buffer beside the driver of an inner net of the tree carries the long wire to the gate's own buffer, so the inner net gains a single small load and the registers below it keep their arrival.
The tap's net, its size and the gate buffer's size are chosen by the arrival at the macro pin, among the choices that keep the slew within 45 ps at the gate's clock input and 60 ps at the pin in the estimate, and that leave the macro's inputs on that clock 15 ps of hold at FF before repair, timed from each launch register's own arrival.
On the square each capture gate (pending queue, payload store, event log) is placed at the centroid of its registers before the tree is built, since the builder hangs it on the root net and its branch sets the depth of the whole tree; on the 2:1 layout they stay where placement leaves them, which gave fewer hold cells.
Each leaf buffer of the tree drives at most 32 registers (``CTS_SINK_CLUSTER_SIZE``), which keeps the slew at the register clock pins near the builder's aim of 37.5 ps; left to itself the builder filled leaves with up to 64 registers and 47 ps of slew on the 2:1 layout.
``clk_reg`` has a small tree in the south band.

Rails run on M1 and M2 and straps on M5 and M6; the macros' M4 supply pins join M5 straps over them.
M8 and M9 carry the mesh and the block's supply pins, and dense M7 straps join M6 to M8.
Signals use M1 to M7.
Static IR drop is held to 3% per rail in every mode and grade.
A macro accessed every cycle is taken to draw 3 mW at 900 MHz and 3.34 mW at 1 GHz, and the flow estimates the drop at 1 GHz, where it is highest.
The grid is sized for supply feeds at a pitch of 50 um per rail over the block, which the chip must provide; a wider feed pitch raises the drop roughly with its square and is an integration condition.
The feed points of each rail form a 50 um lattice, with VDD and VSS offset by half a pitch in both directions, each a 16 um pad that touches every M9 strap of its net beneath it.
The VDD columns and the VSS rows lie on the die's centre lines, so that each rail has a row of feeds within 27 um of the north and of the south edge, where the macro rows draw most of the current.

.. list-table::
   :header-rows: 1

   * - Layer
     - Supply wires
   * - M1, M2
     - cell rails
   * - M5
     - 0.12 um every 2.7 um, and every 1.08 um over each macro, joining its M4 supply pins
   * - M6
     - 0.288 um every 5.4 um
   * - M7
     - 0.544 um every 2.7 um
   * - M8, M9
     - 2.0 um every 7.2 um; the block's supply pins are on M9

The macros alone draw 57 mW at 3 mW each at 900 MHz (about 63.5 mW at 1 GHz), and the sign-off workload gave the block about 180 mW at the typical corner at 900 MHz.
At that power the drop is spread evenly over the die, 15 to 21 mV in every 25 um square, so most of it forms in the via stack between the rails and M8 rather than along the top metal.
The first full sign-off run, with M7 straps of 0.544 um every 10.8 um and the feed lattice offset by a quarter pitch from the centre lines, read 4.6% on VDD and 4.0% on VSS.
Moving the lattice to the centre lines gave 2.8% and 3.1%, and M7 straps every 2.7 um took the estimate at placement from 2.8% to 2.0% on VDD and to 2.2% on VSS; widening M6 or doubling the M5 density gained little.
M7 may be no wider than 0.64 um, so its straps are narrow and dense, and they leave 60% of M7 to signals.
The core grid gives way to a macro over its 1.08 um halo at its sides, where the pin channels run, and over 0.54 um above and below it, so that the rail at the halo's edge also meets the M5 straps.
With the M5 straps every 5.4 um, the macro clock gates at the ends of the channel rails drew the worst drop of the routed layouts; every 2.7 um, every cell stands within 2.7 um of a via stack to M5 (``make check-rail-stacks``), and the worst points of both drop analyses lie on the macros.
The figures rest on the abstract SRAM models and are estimates.

A lattice centred on the square die in the same way would give each rail 6 feeds, with no VDD row over either macro row.
The square keeps 50 um per rail and gives each rail 9 feeds in three rows 50 um apart, with a row of each rail over each macro row.
VDD stands at x = 10.3, 60.3 and 110.3 um on rows 15.1, 65.1 and 115.1 um from the south die edge, the first on the payload macros' centre line.
VSS stands 25 um east of VDD, at x = 35.3, 85.3 and 135.3 um, on rows at the die's centre lines, 22.8, 72.8 and 122.8 um.
The lattice was chosen by sign-off's drop on the routed square at 1 GHz and by the own drop check in BIST (runs, floorplan of the square).
With the 2:1 pattern and VDD rows on the payload centre line, VSS read 5.19% beside payload macro 0.
With both rails on rows at the die's centre lines, VDD read 3.81% beside payload macro 8.
With both rails on the rows of the payload centre line, VSS read 3.00% in BIST beside the pending macros' clock buffers at the north edge.
The chosen lattice reads 2.58% on VDD and 2.54% on VSS in ``func``, and 2.87% and 2.48% in BIST.
The feed positions are a condition on the chip (integration notes, Square outline).

The flow's drop estimate at placement (``make ir``) gives each macro its Liberty power at a flat activity of 0.5 plus the added power of the 1 GHz grade, as sign-off does, and shares each clock gate's switching power out to the flops or the macro that it drives, where the clock tree's last buffers and the macro clock gates will sit.
It is fed at sign-off's feed points, with the same layer and via resistances.
It reads within 0.3 points of sign-off's routed figure on each rail of the 2:1 layout and of lattices C and D of the square.
On VSS of lattice A and VDD of lattice B it reads 1.4 and 0.9 points below sign-off, whose worst point there is a payload macro at a south corner of the die, far from that rail's feeds.
The own drop check, given sign-off's power for every instance, reads the same there, so the difference lies in the grid analysis and not in the power, and its cause was not found.
The estimate therefore cannot clear a lattice on its own, and sign-off's drop on a routed trial stays the gate of a floorplan (runs, drop estimate at placement).

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
   * - retire loop: signature fan-out, compare, prefix OR, select fan-out, mux
     - about 560 ps of 1,111 (1,000 at 1 GHz)
   * - hit slot register to nine macro address pins through the BIST mux
     - about 300 ps, then 50 ps setup
   * - macro read: 218 ps with 10% derate, wire, capture setup
     - about 320 ps
   * - free map to payload write address through the priority encoder and BIST mux
     - about 450 ps
   * - response port to R0 (445 ps outside)
     - about 600 ps left
   * - expected port to E0 (555 ps outside)
     - about 500 ps left
   * - R7 to ``res_data`` (500 ps outside)
     - about 570 ps left

The port figures are those of 900 MHz, and at 1 GHz each is 111 ps smaller (Speed grades).
Every macro input needs about 55 ps of hold at each corner (50 ps in the view, plus derate), which hold buffers provide.
These figures rest on the abstract SRAM models and are estimates.

Implementation flow
===================

Synthesis and the layout flow run on the ``flow`` constraints of the 1 GHz grade (Constraints).
Both outlines run the same stages on the same netlist: the settings that differ between them stand in flow/outline_wide.mk and flow/outline_square.mk, and ``OUTLINE=square`` selects the square's settings and its build folder, build/flow_square/.
Setup repair keeps a margin of 20 ps and hold repair a margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1_floorplan
     - the outline, the macro rows, rows and taps, and the pins
   * - 2_power
     - the supply grid (Clock and power)
   * - 3_scan_swap, 3_spares
     - every flop replaced by its scan equivalent, then the spare clusters inserted (Spare cells)
   * - 4_global_place
     - timing-driven placement, scan stitching, a buffer at every port, and repair of slew, load and fanout
   * - 5_detail_place
     - legal placement, setup at SS with ideal clocks, and the congestion estimate
   * - 6_clock_tree
     - both clock trees and the macro clock buffers, then setup repair at SS and hold repair at SS and FF
   * - 7_1_global_route
     - global routes, then repair of design rules, setup and hold on their parasitics
   * - 7_2_detail_route
     - detailed routing on M2 to M7, stopping on any router or antenna violation
   * - 7_3_hold_repair
     - extraction of the routed database and hold repair to the 10 ps margin, then incremental global and detailed routing of the nets that the repair touched, stopping on any violation as in 7_2
   * - final
     - fill cells, the final netlist, DEF and GDS

Stage 7_3 was added in release 2.0.
Hold repair on the global routes' estimate had left a few paths at FF some picoseconds under the margin once the wires were drawn.
With the stage, sign-off's hold slack at FF went from +9.2 ps to +11.5 ps.

RTL freeze
==========

The RTL was frozen at commit 15e5f71, after the first whole sign-off run called for no RTL change, and the outline was fixed with it (die 204.66 x 103.68 um, core 202.50 x 101.52 um).
A later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Change after the freeze
     - Reason
   * - The event log's read capture register is clocked through a clock gate instead of a load-enable mux.
     - The check of the macro outputs found the log macro's 64 read-data pins feeding the enable mux (AO32 cells) in front of the capture flops, where the requirements allow nothing but wire. The pending-queue and payload captures were already gated this way.
   * - ``WINDOW_PEAK`` is added to the register block at 0x05C (Window and slots).
     - The register of release 1.2. That release made it in metal alone on the base layers of release 1.1 (integration notes, Spare cells and metal-only changes), and from release 2.0 it is part of the sources.
   * - The result FIFO prepares its next count, pointers and output data from registered state alone, once for a free and once for a held output register, and ``output_free``, which ``res_ready`` drives, selects between the two last (release 2.0).
     - The path from ``res_ready`` into the result FIFO had +40.9 ps of setup slack at 1 GHz and SS in the layout tool's timing with the hand-off parasitics, and has +97.0 ps after the change.
   * - The expected input register takes one clock gate for each 64-bit lane and one for the issue time, each placed with its flops, instead of one gate for all 585 flops (release 2.0).
     - The single gate took its clock from high in the tree, about 166 ps ahead of the registers, so the late ``exp_valid`` had to reach its enable that much sooner. The slack of ``exp_valid`` into the gates went from +71.5 ps to +86.6 ps.
   * - Each macro clock pin is clocked through a gate of its own, enabled by its port's enable after the BIST mux (release 4.0, Macro clock gates).
     - The macros' clock pins, clocked in every cycle whatever the load, took 99.5 mW of the 176.2 mW at idle at 1 GHz on the 2:1 layout, and the gates were the only remedy of weight among those estimated (integration notes, Power by workload).

Both changes of release 2.0 restructure logic within the cycle and add no cycle, so the design is cycle-identical at its ports to release 1.2.
The locked testbench, run at both periods, and an equivalence run against the release 1.2 RTL check this (design review, R12).
The gates of release 4.0 change neither the edges at which a macro acts nor what it does at them, so the design stays cycle-identical at its ports (Macro clock gates).
