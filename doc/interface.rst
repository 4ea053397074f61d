=======================
dunker-rm interface
=======================

This document specifies what is seen at the ports and registers of ``dunker_rm``, fully enough to verify the block from.
Times are in cycles of ``clk_core`` unless ``clk_reg`` is named.

Ports
=====

Every data port of the response, expected and result interfaces is registered at the block edge, with only buffers between pin and flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz or 1 GHz by speed grade (specification, Speed grades)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``rsp_valid``
     - in
     - 1
     - ``clk_core``
     - a response is present; there is no back-pressure
   * - ``rsp_data``
     - in
     - 576
     - ``clk_core``
     - response; bits 63:0 are the header (lane 0), lane i is bits 64i+63:64i
   * - ``exp_valid``
     - in
     - 1
     - ``clk_core``
     - an expected record is offered
   * - ``exp_data``
     - in
     - 576
     - ``clk_core``
     - expected record, lanes as for ``rsp_data``
   * - ``exp_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes the record at an edge where ``exp_valid`` and ``exp_ready`` are high
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - an event word is offered
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - event word
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes the event at an edge where ``res_valid`` and ``res_ready`` are high
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request, held with its fields until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - one-cycle pulse that completes the request
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid with ``reg_ack`` and held until the next acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are tied low.
With ``test_mode`` high each reset pin drives its domain's reset directly, bypassing its two-flop synchronizer, so that the tester controls the reset; a domain then enters and leaves reset at the first clock edge after the pin changes instead of the third.

Expected and response ports
===========================

An expected record is taken at each edge where ``exp_valid`` and ``exp_ready`` are high, and its issue time is the tick of the cycle that ends with that edge.
``exp_ready`` is a register.
It is high in a cycle when the matcher was enabled in the cycle before, the pending queue then holds at most 126 records, and the window refill did not hold it, so back-to-back transfers fill the queue to 128 and a record taken in the cycle in which the matcher is disabled is discarded with the queue.
It is low during BIST and during a core reset.
The window refill holds it low only after stale retirements, until the window has regained the entries that they took or the queue holds no record beyond the three in transit (specification, Searchable depth after stale retirements), so in traffic without stale retirements ``exp_ready`` follows the queue alone.
The generator may hold ``exp_valid`` high and change ``exp_data`` at will while ``exp_ready`` is low.

A response is taken at each edge where ``rsp_valid`` is high.
While the matcher is disabled (``CTRL.ENABLE`` = 0 or BIST running) a response is not matched and is counted in ``IGNORED_COUNT``.
During a core reset responses are ignored and not counted.

A response can match its record once that record's window entry is searchable.
With the window not full and no older record waiting in the pending queue, a response taken 4 or more cycles after its record's transfer finds the entry, and one taken 3 cycles or less after it is unmatched.
With the window full, the entry becomes searchable once all older records beyond ``WINDOW_DEPTH`` have been retired.
While records wait in the queue, the window holds the oldest ``WINDOW_DEPTH`` = 61 outstanding records, fewer for a while after stale retirements (specification, Searchable depth after stale retirements).

The block reports exactly one event for each response taken while enabled, and exactly one stale retirement for each record that is never matched while its timeout is set, unless the event is dropped and counted as described below.

Event word
==========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:62
     - kind
     - 0 match, 1 miscompare, 2 unmatched, 3 stale
   * - 61:53
     - event time
     - tick at which the event word was built
   * - 52:44
     - issue time
     - the record's issue time; 0 for unmatched
   * - 43:38
     - slot
     - the record's payload slot; 0 for unmatched
   * - 37:22
     - signature
     - the record's signature; the response's for unmatched
   * - 21:13
     - lane flags
     - bit i set when lane i of the stored record differs from the response (miscompare only, else 0)
   * - 12:0
     - sequence
     - number of the event among all events built since reset, modulo 8192

The signature is defined in the specification (CRC-16, polynomial 0x1021, initial value 0, most significant bit first).

With ``res_ready`` held high, a response taken at edge R0 is reported at edge R0 + 7 (``res_valid`` high in the cycle after that edge), and events leave in the order they were built.
A stale event is built in the first cycle, from the second after its retirement on, in which no response event is built; it waits in a 4-entry stale queue.
A stale retirement that finds four events waiting in the cycle after it is counted in ``STALE_DROP_COUNT`` and produces no event, even if one of the four is built in that cycle.
A built event that finds the 8-entry result FIFO and the output register full while ``res_ready`` is low is counted in ``RESULT_DROP_COUNT`` and not sent, though it keeps its sequence number and is still logged, so the receiver sees a gap in the sequence.

Register port
=============

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``, a one-cycle pulse on ``clk_reg`` with ``reg_rdata`` for a read.
``reg_req`` high in the cycle after ``reg_ack`` starts a new request.
The block samples ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the ``clk_reg`` edge at which it takes the request, the first edge with ``reg_req`` high while the port is idle and both domains are out of reset; a change of the fields after that edge and before ``reg_ack`` has no effect on the request.
A request passes to ``clk_core`` through a four-phase handshake and takes about 4 ``clk_reg`` cycles, plus the access, which is one core cycle for most registers and a few for a log read.

The port takes no request while either domain is in reset.
A request that the core completed before a core reset began is acknowledged with the value it read.
A request that the core had not completed is performed after the core reset ends.
A register-port reset abandons the request in flight on both sides.

Registers
=========

Addresses are byte addresses; every register is 32 bits.
Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - 0
     - [0] ENABLE: matcher enabled; [1] LOG_ENABLE: events are logged
   * - 0x004
     - STATUS
     - read; write 1 to clear LOG_ERROR
     - 0
     - [0] ENABLED: matcher running (ENABLE and no BIST); [1] BIST_ACTIVE; [2] LOG_ERROR: a log read was refused; [3] LOG_WRAPPED; [15:8] records in the pending queue; [22:16] entries in the window
   * - 0x008
     - TIMEOUT
     - read/write
     - 0
     - [6:0] stale timeout in ticks; 0 turns stale detection off
   * - 0x00C
     - PRESCALE
     - read/write
     - 0
     - [15:0] the tick advances once every PRESCALE + 1 core cycles; after a write the count runs on, and the tick advances once it has reached the new value
   * - 0x010
     - TICK
     - read
     - 0
     - [8:0] current tick
   * - 0x014
     - LOG_POINTER
     - read
     - 0
     - [7:0] index of the next log write
   * - 0x018
     - LOG_INDEX
     - read/write
     - 0
     - [7:0] log entry that LOG_DATA_LO reads
   * - 0x01C
     - LOG_DATA_LO
     - read
     - 
     - bits 31:0 of log entry LOG_INDEX; the read also loads LOG_DATA_HI
   * - 0x020
     - LOG_DATA_HI
     - read
     - 
     - bits 63:32 of the entry read by the last performed LOG_DATA_LO read
   * - 0x040
     - MATCH_COUNT
     - read; any write clears
     - 0
     - match events built
   * - 0x044
     - MISCOMPARE_COUNT
     - read; any write clears
     - 0
     - miscompare events built
   * - 0x048
     - UNMATCHED_COUNT
     - read; any write clears
     - 0
     - unmatched events built
   * - 0x04C
     - STALE_COUNT
     - read; any write clears
     - 0
     - stale events built
   * - 0x050
     - STALE_DROP_COUNT
     - read; any write clears
     - 0
     - stale retirements dropped at a full stale queue
   * - 0x054
     - RESULT_DROP_COUNT
     - read; any write clears
     - 0
     - events dropped at a full result FIFO
   * - 0x058
     - IGNORED_COUNT
     - read; any write clears
     - 0
     - responses taken while the matcher was disabled
   * - 0x05C
     - WINDOW_PEAK
     - read; any write clears
     - 0
     - [6:0] the largest number of entries in the window (as STATUS[22:16] shows it) in any core cycle since the core reset or the last write
   * - 0x080
     - BIST_CTRL
     - write
     -
     - [0] write 1 to start BIST; reads 0
   * - 0x084
     - BIST_STATUS
     - read
     - 0
     - [0] BUSY; [1] DONE; [2] FAIL; [12:8] FAIL_MACRO; [23:16] FAIL_ADDRESS
   * - 0x088
     - BIST_CYCLES
     - read
     - 0
     - [15:0] core cycles with BUSY high in the current or last BIST run

Counters are 32 bits and wrap.
An event is counted at the edge that ends its build cycle, an ignored response at the edge after the one at which it is taken, and a read returns the count at the start of its core access cycle.
``RESULT_DROP_COUNT`` counts a drop one cycle after it happens.
TIMEOUT should be changed only while the matcher is disabled: with TIMEOUT at 0 a record can age past 512 ticks, and a timeout set later may then find it up to one wrap late.
FAIL_MACRO numbers the macros 0 to 8 for pending-queue lanes 0 to 8, 9 to 17 for payload lanes 0 to 8, and 18 for the event log.

STATUS shows the window's occupancy only at the moment it is read, while ``WINDOW_PEAK`` shows how close the traffic has come to ``WINDOW_DEPTH``, which sets the reorder tolerance.
It can reach 64, the full window, when the window fills before the first responses arrive.
A write restarts the peak from the occupancy of the core cycle in which the write is performed, so no peak is lost to a clear.
A read returns the value held at the start of its core access cycle.

Clearing ``CTRL.ENABLE`` empties the pending queue, the window and the slot pool; their records are discarded without events.
Events already past the window, those in the stale queue among them, are still reported.
A response taken before the edge at which ``ENABLE`` clears searches the window as it stood, one taken at that edge is unmatched, and no head is retired as stale in the cycle between.
Setting it again starts from empty.

The event log holds the last 256 events built while ``LOG_ENABLE`` was 1 and no BIST was running, written at LOG_POINTER, which then advances modulo 256; LOG_WRAPPED is set when it first wraps.
A BIST run empties the log: LOG_POINTER and LOG_WRAPPED read 0 from its start.

BIST is started by writing 1 to BIST_CTRL bit 0 while ``CTRL.ENABLE`` is 0 and BUSY is 0; a start at any other time is ignored.
BUSY and BIST_ACTIVE rise at the start, DONE clears at the start and sets at the end, and FAIL, FAIL_MACRO and FAIL_ADDRESS report the first miscompare of the run.
A full run takes under 8,000 core cycles.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a response and an append in one cycle
     - the response searches the window as it stood before the append; the appended entry is searchable from the next cycle
   * - a response whose record is still in the pending queue or the append register
     - unmatched; the record is retired later as stale if its timeout is set
   * - two responses to one record
     - the first retires the entry (match or miscompare); the second searches without it and is unmatched unless a later entry has the same signature
   * - back-to-back responses
     - each sees the retirement of the one before it
   * - several entries hit
     - the oldest is retired
   * - a hit on an expired head
     - match or miscompare; the head is not reported stale
   * - an expired head and a hit elsewhere in one cycle
     - both are retired; the response event and the stale event are both built, the stale one in a later free cycle
   * - a counter clear
     - the counter restarts in the core cycle after the write is performed, from that cycle's increment (0 or 1)
   * - a log read and a log write in one cycle
     - cannot meet: a log read is performed only while LOG_ENABLE is 0 and BIST is idle; otherwise it is acknowledged at once with 0x00000000 and sets STATUS.LOG_ERROR
   * - a log read while logging runs
     - refused as above
   * - a log read during BIST, including its settling waits
     - refused as above
   * - LOG_ENABLE cleared while an event is in flight to the log
     - an event built before the write of CTRL takes effect is logged; none after
   * - a BIST start with traffic present
     - ignored unless ``CTRL.ENABLE`` is 0; once disabled, no traffic is taken
   * - ``CTRL.ENABLE`` set during BIST
     - stored; the matcher starts when BIST ends
   * - a register request during either reset
     - not taken until both domains are out of reset (for a register-port reset, from its third ``clk_reg`` edge on)
   * - a core reset while a register request is in flight
     - completed requests are acknowledged with the value read; others are performed after the reset
   * - a register-port reset while a request is in flight
     - the request is abandoned; a write already performed stays performed
   * - result back-pressure with a full FIFO
     - new events are dropped and counted; sequence numbers show the gap

``WINDOW_PEAK`` meets the window's own changes as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write of ``WINDOW_PEAK`` and a rise of the occupancy in one cycle
     - the peak restarts from that cycle's occupancy, so the rise is included
   * - a read of ``WINDOW_PEAK`` in the cycle of a rise
     - the read returns the peak held at the start of the cycle; the rise is kept and shows in the next read
   * - ``CTRL.ENABLE`` cleared
     - the window empties and the peak keeps its value
   * - BIST
     - the window is empty, since BIST starts only with ``CTRL.ENABLE`` at 0; the peak keeps its value and can be read and written during the run
   * - a core reset
     - the peak returns to 0
   * - a register-port reset alone
     - the peak keeps its value
