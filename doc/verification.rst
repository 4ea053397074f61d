============
Verification
============

dunker-rm is verified at three levels: a reference model that states the specification's rules in Python, unit benches for each group of units, and a self-checking top-level testbench that the sign-off command runs on the RTL and on the netlists.
The project's own checks then cover the targets that the sign-off command does not measure.

Reference model
===============

The model (model/dunker_model.py) is a cycle-level model of the matching path, described in model/README.rst.
Its tests (``python3 tests/test_model.py``) check the signature against catalogue values, reordering at ``WINDOW_DEPTH`` - 1 with the queue holding records, the outcomes of the interface document's table of requests that meet, and, with a generator that respects ``exp_ready``, the window's refill after a burst of lost responses.
``model/make_cases.py`` writes the directed cases into tests/cases/, and its ``--check`` mode fails when the committed files differ from what it would write.

Unit benches
============

Each bench in tests/unit/ is self-checking and runs in the four-state simulator from ``make unit`` with three seeds.

.. list-table::
   :header-rows: 1

   * - Bench
     - Units
     - Checks
   * - ``match_window_tb``
     - window
     - against a list model of the window with a general expired-prefix count: random appends, searches, timeouts, collisions, full windows, enable drops and a reset; the stale bound of k + 2 cycles
   * - ``matcher_tb``
     - loader, slot pool, window
     - against a behavioural model; every retirement case, including an expired head hit beside a neighbour with the same signature
   * - ``window_loader_tb``
     - loader, slot pool
     - grant rule, lowest free slot, free map, append registers and signature
   * - ``sig_hash_tb``
     - signature
     - the catalogue check value, every single bit and 2,000 random records against a bit-serial CRC, and the lane partials' XOR
   * - ``rsp_ingress_tb``
     - response ingress
     - signature and delay line alignment
   * - ``pending_queue_tb``
     - expected ingress, pending queue
     - ``exp_ready`` in every cycle, with the refill hold driven at random in a quarter of the random phases, full and empty queue, back-to-back pushes and pops, BIST capture
   * - ``refill_tb``
     - the whole block
     - the two cases of the window refill (specification, Searchable depth after stale retirements), with the generator offering a record in every cycle: 30 consecutive responses lost in traffic whose device answers blocks of 36 reversed, and one response in 1,500 lost, ten times, with responses drawn at random from the 55 oldest unanswered records. From 1,200 cycles after the loss, and after the tenth lost record's retirement, every response must match, and in the second case a record and a response must pass in every cycle for 15,000 cycles. Each record gets exactly one match, or an unmatched event followed by its stale retirement, and every lost record a stale event or a stale drop.
   * - ``payload_compare_tb``
     - payload store, compare
     - capture data and lane flags on every read, capture after a BIST read
   * - ``reporter_tb``
     - reporter
     - against a cycle model: bypass latency, stale fill, stale overflow, FIFO full under back-pressure, counter clears
   * - ``control_tb``
     - register front end, handshake, registers, BIST, event log
     - handshake under core and register-port resets in every cycle, every register, BIST on the three wrapper groups with and without planted faults, the 8-cycle wait after every BIST select change, which the flow's multicycle path through the select relies on, and ``WINDOW_PEAK`` against a window count set in each core cycle

Each bench was seen to fail on deliberately broken copies of its units.

Top-level testbench
===================

The testbench ``dunker_rm_tb`` (``tb/dunker_rm_tb.sv``) is written from the specification and the interface document, and sees the block through its ports alone.
It generates expected records, keeps each one with its signature and transfer cycle, and returns responses through a model of the device under test, which answers every record after a fixed round trip and permutes the answers within blocks of records.
A scoreboard pairs every event word with the response or the lost record it belongs to and checks its kind, signature, lane flags, issue time, event time and sequence number, and the counters are read back against its tally at the end of each phase.
The signatures of outstanding records are kept distinct, so that a response meets a collision only in the directed cases that ask for one.

``clk_core`` runs at the period given by ``+period_ns`` and ``clk_reg`` at 5.0 ns, with a phase set by ``+seed``; one phase of the registers run slows ``clk_core`` to 10 ns, below ``clk_reg``.
Inputs change and outputs are sampled at the falling edge of ``clk_core``, and the register port is driven at the falling edge of ``clk_reg``.
Every run starts with both resets held for the minimum of 20 ns, and a watchdog ends a run that overstays its time with a failure.

The tick cannot be seen at the ports.
The testbench therefore keeps every prescaler phase that agrees with the issue times seen so far, and checks each later issue time and event time against those phases.
A constant offset between the tick and the testbench's cycle count is not checked, but any change of it between records is.

The testbench is that of release 1.2, locked for sign-off in both speed grades.
It checks exact cycle figures: a latency of exactly 7 cycles on every event, exactly nine events of result storage (the back-pressure run, and 21 of 30 events dropped in the registers run), the event cycles of the directed cases, and 61 searchable entries of the 64 slots.
A change that moves any of them fails the testbench, so the design is kept cycle-identical at its ports to release 1.2 (design review, R12).
An equivalence run against the release 1.2 RTL names the registers whose logic changed (its run record).

Runs
----

The sign-off command runs each line below once in each speed grade, with ``+period_ns=1.111`` added for dunker_rm and ``+period_ns=1.0`` for dunker_rm_1g.
The 1 GHz configuration reads a design description, build/design_1g.json, that the build writes from design.json with the period of the table of periods (specification, Constraints), so the testbench and the timing cannot drift apart.
A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What is checked
   * - ``+test=workload``
     - One record and one response in every cycle for 20,000 cycles, with a round trip of 150 cycles so that the pending queue holds records, and responses permuted within blocks of ``WINDOW_DEPTH`` records (about one block in four reversed, so 60 places at most). Every response matches, no record is refused, the latency is 7 cycles, and STATUS shows at least ``WINDOW_DEPTH`` entries in the window halfway.
   * - ``+test=lossy``
     - 6,000 records at one a cycle with about one in 80 responses lost or corrupted (some in neighbouring pairs) and one in 100 altered to a miscompare. Each lost record gives one stale event, after its timeout and no later than the timeout plus 200 cycles and the stale queue's wait, and nothing else is unmatched.
   * - ``+test=queue_full``
     - The queue and window are filled to 128 and 64 records, which is where ``exp_ready`` stays low, and two records issued into a full queue are lost. Their stale events carry the issue time of the transfer, not of the window entry.
   * - ``+test=directed``
     - Every directed case listed in the index tests/cases/cases.hex, each from a core reset, against the events of the reference model, in the cycle ranges it gives. ``hit_at_expiry`` sweeps a response to an old record around the cycle its age passes the timeout, with a young record behind it that must not go stale.
   * - ``+test=backpressure``
     - Result back-pressure at random and in long stalls. Dropped events leave gaps in the sequence that match ``RESULT_DROP_COUNT``, exactly nine events survive a long stall, a short stall loses none, and dropped events are still in the log.
   * - ``+test=resets``
     - Each reset alone and both together in mid-traffic, and each in every core cycle of a register read and write. Outputs are low in reset, no transfer is taken, requests complete or are abandoned as the interface document states, and an access in the first ``clk_reg`` cycle after a reset is served. With ``test_mode`` high each reset takes effect at the first edge of its clock after the pin changes, entering and leaving, against the third edge in functional mode.
   * - ``+test=registers``
     - Reset values, field widths, ignored address bits, read-only and unlisted addresses, the tick rate, every counter and its clear (also amid events), TIMEOUT 0, the STATUS fields, ``CTRL.ENABLE`` cleared with records held and amid traffic, and the event log (refused reads while logging and during BIST, read-back, the stop of logging amid events, wrap). Request fields changed after the request is taken, at the grade's period and with ``clk_core`` at 10 ns, leave the original access in place.
   * - ``+test=mbist``
     - A BIST start refused while the matcher is enabled, two full passes on all 19 macros (traffic offered and ignored during the first, ``CTRL.ENABLE`` written during the second), the cycle count, and the log and window left empty.
   * - ``+test=mbist_fault +sram_fault=u_payload_store.u_lane3,17,5,1``
     - BIST fails and names macro 12 and address 17.
   * - ``+test=mbist_fault +sram_fault=u_event_log,200,40,0``
     - BIST fails and names macro 18 and address 200.
   * - ``+test=mbist_fault +sram_fault=u_pending_queue.u_lane7,100,63,0``
     - BIST fails and names macro 7 and address 100.
   * - ``+test=load_half``
     - Records and responses in seeded random bursts of 1 to 7, with gaps of 1 to 7 cycles, at half the sustained rate on average for 8,000 cycles, with a round trip of 200 cycles so that 64 or more records are outstanding. Responses are permuted as in ``workload``, every response matches, the latency is 7 cycles, ``WINDOW_PEAK`` reaches 64, and the records taken and responses matched a cycle over the window lie within 0.03 of 0.5.

Two more tests run by their plusargs in the power check of ``make power-sheet``, since the bench allows twelve runs: ``+test=load_quarter``, as ``load_half`` at a quarter of the rate (gaps of 1 to 23 cycles, a round trip of 400 cycles, rates within 0.02 of 0.25), and ``+test=idle``, 5,000 cycles with the clocks running and no traffic or register access, in which ``exp_ready``, ``res_valid`` and ``reg_ack`` stay low.
They pass for seeds 1 to 100 in the RTL simulation, but no sign-off check judges them on the RTL and the netlists.
Every workload prints ``steady_start_ns`` and ``steady_end_ns`` around its steady window, and every run prints ``run_start_ns`` and ``run_end_ns``, which bound the power check's default window.

The runs print these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
   * - ``accepted_per_cycle``
     - workload
     - 1.0
   * - ``matched_per_cycle``
     - workload
     - 1.0
   * - ``latency_max_cycles``
     - workload
     - at most 8 (the specification gives 7)
   * - ``mbist_cycles``
     - mbist
     - below 8,000, and at least the 4,480 cycles of the march itself
   * - ``load_accepted_per_cycle``, ``load_matched_per_cycle``
     - load_half, load_quarter
     - 0.5 within 0.03, 0.25 within 0.02

Limits of the checks
--------------------

The cycle in which a register write is performed cannot be seen at the ports.
A counter cleared amid one event a cycle is therefore checked only against the events built between the request and its acknowledge, and a clear in the same cycle as an event cannot be told apart from a clear one cycle later.
The payload slot of an event is checked only where it must be 0 and in the directed cases.
The wait of 8 cycles after the BIST select changes is internal and is checked by the control unit bench, not here.
Since the cycle of an access cannot be seen, a read or a write of ``WINDOW_PEAK`` in the cycle of a rise is checked only by the control unit bench.

Window peak
===========

The tests of ``WINDOW_PEAK`` extend the model tests, the control unit bench and four of the bench runs, so the testbench keeps its eleven runs.
The window is filled by records that get no response, which sets its occupancy exactly, and emptied by answering them.
The peaks read back are 21, 42 and 64, which set every bit of the field, and 0, which clears them all.
Every read compares the whole word, so bits 31:7 are checked to read 0 in each.

.. list-table::
   :header-rows: 1

   * - Case
     - Where
     - Check
   * - reset value
     - bench ``test=registers``, ``test=resets``
     - 0 after power-up
   * - tracking
     - bench ``test=registers``
     - 21 with 21 records in the window, and still 21 after 16 of them are answered and STATUS shows 5
   * - clear
     - bench ``test=registers``
     - a write with 5 entries in the window reads back 5, one made while 37 more records arrive reads back 42 once they are in, and one with the window empty reads back 0
   * - other accesses
     - bench ``test=registers``
     - repeated reads and writes of IGNORED_COUNT, of 0x060 and of TIMEOUT leave the peak at 21
   * - full window
     - bench ``test=workload``, ``test=registers``, ``test=mbist``
     - 64 when the window fills before the first response
   * - ``CTRL.ENABLE`` cleared
     - bench ``test=registers``
     - 64 before and after the disable, and after the matcher starts again from empty
   * - BIST
     - bench ``test=mbist``
     - 20 before, during and after a BIST run, and 0 after a write during the next run
   * - core reset
     - bench ``test=resets``
     - 0 after a core reset amid traffic, and after both resets together
   * - register-port reset alone
     - bench ``test=resets``
     - at least the value read before the reset, since the traffic goes on
   * - cycle by cycle
     - control unit bench, test ``window_peak``
     - every bit set and cleared, a read in the cycle of a rise from 30 to 50 (30, then 50), a write in the cycle of a rise from 50 to 60 (60), a write before a fall from 33 to 10 (33), accesses to other registers, a read during BIST, and each reset alone
   * - model
     - ``python3 tests/test_model.py``
     - the peak after every edge against the largest occupancy so far, a write amid a fall and in the cycle of a rise, a read in the cycle of a rise, and 64 at the start of sustained traffic and 61 after a write at the sustained rate

The sign-off command's draw of 30 and 20 mutants covers the whole design, so it may miss the register's few lines.
The register therefore has a mutation run of its own, ``make eco-mutants``, on a copy of the sources.
eco/mutants.txt lists 20 mutants of the register's lines in rtl/csr.sv, each as a text found exactly once and its replacement.
For each, ``scripts/eco_mutants.py`` makes a mutated copy and runs all eleven bench runs and the control unit bench in the four-state simulator.
It fails unless every run passes without a mutant and every mutant fails at least one run.
A mutant listed as equivalent must pass every run instead.
``make eco-mutants-selftest`` gives it a list with a mutant that changes nothing, one whose text is missing and one wrongly listed as equivalent, and passes only when the run rejects all three.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs that fail
   * - ``address_016``, ``address_018``
     - the register at word 0x016 or 0x018
     - ``workload``, ``resets``, ``registers``, ``mbist``, unit
   * - ``read_shifted``, ``read_bit7_set``
     - the peak read on bits 7:1, or bit 7 read as 1
     - ``workload``, ``resets``, ``registers``, ``mbist``, unit
   * - ``read_occupancy``
     - the read returns the occupancy
     - ``workload``, ``registers``, ``mbist``, unit
   * - ``read_after_rise``
     - a read returns the peak after the rise of its own cycle
     - unit
   * - ``clear_ignored``, ``clear_on_read``, ``clear_on_any_write``
     - no clear, a clear by a read instead of a write, a clear by a write of any register
     - ``registers``, ``mbist``, unit
   * - ``clear_loads_zero``, ``clear_drops_rise``
     - a write loads 0, a write in the cycle of a rise loads nothing
     - unit
   * - ``rise_ignored``, ``rise_less``
     - no rise, or a load whenever the occupancy is lower
     - ``workload``, ``resets``, ``registers``, ``mbist``, unit
   * - ``rise_without_bit6``
     - the compare without bit 6
     - ``workload``, ``registers``, ``mbist``, unit
   * - ``rise_without_bit0``
     - the compare without bit 0
     - ``registers``, unit
   * - ``reset_lost``
     - the core reset leaves the peak
     - ``workload``, ``resets``, ``registers``, unit
   * - ``peak_bit0_stuck0``
     - bit 0 of the register stuck at 0
     - ``registers``, unit
   * - ``peak_bit2_stuck1``, ``peak_bit6_stuck0``
     - bit 2 stuck at 1, bit 6 stuck at 0
     - ``workload``, ``registers``, ``mbist``, unit
   * - ``rise_at_equal``
     - ``>=`` for ``>`` in the compare
     - none, listed as equivalent

All 19 mutants that change the function are caught, 3 of them by the control unit bench alone.
``rise_at_equal`` is equivalent, because at equality it loads the value that the register already holds.
An induction proof of csr with that mutant against csr without it (Yosys's equiv_simple and equiv_induct) found every register and output equal, once, outside the make targets.
The run takes about 30 s with four simulator jobs of one thread each.

Macro clock gates
=================

Release 4.0 adds a clock gate in front of each macro clock pin and changes nothing else (specification, Macro clock gates).
The locked testbench cannot see a gate that passes too many edges, since a macro ignores an edge while its port's enable is low, so the gates have checks of their own.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Failing case
   * - ``cycle-identity``
     - Every testbench run (the twelve of design.json, ``load_quarter`` and ``idle``) at 1.111 ns and at 1.0 ns, on the RTL of release 3.1 (commit e86f943, read from the history) and on the working tree's, with the same seed. A probe bound into the testbench writes every port at every rising edge of ``clk_core`` and ``clk_reg``, and the two traces of each run must be equal line by line, with both runs passing. In the same simulations of the working tree a second probe counts, for each of the 37 macro clock pins, the edges at the pin and the ``clk_core`` edges at which its port's enable is high, and fails on an edge while the enable is low or an enabled cycle without an edge.
     - ``cycle-identity-selftest`` delays the payload write gates' enable by one cycle (tests/cases/cycle_identity/late_write_gate.patch). The port traces differ in 22 of the 28 runs, with the first differing cycle and port named, and the edge check fails in all 28. ``cycle-identity-gate-selftest`` ties the test enable of the pending read gates high. The port traces stay equal, and the edge check fails in all 28 runs at the nine ``rclk`` pins.
   * - ``check-macro-gates``
     - In the synthesized, placed and final netlists, each macro clock pin is driven by one ``ICGx8DC_ASAP7_75t_SL`` that drives nothing else, its clock comes from ``clk_core`` and its test enable from ``scan_en`` through buffers and inverter pairs, its enable is the signal on the macro's enable pin of that port, and there are exactly 37.
     - ``check-macro-gates-selftest``: nine altered netlists (an enable moved to another port or memory, a gate missing, one gate on two pins, another cell, the test enable tied low, a clock from another gate, a 38th gate, an enable from a ``clk_reg`` register) and RTL whose write gates take the enable before the BIST mux.
   * - ``equiv-release``, ``equiv-final-release``
     - The synthesized and final netlists, with the 37 gates made wires, equal release 3.1's RTL at every register, output and macro input pin (run record: release 4.0 against release 3.1).
     - ``equiv-release-selftest``: the payload read enables tied high beside their gates fail, naming the nine pins.

Together these show that release 4.0 is release 3.1 with each macro clock pin gated by its own port's enable.
They leave out what the macro does with an edge while its enable is low, which only the simulation models state, and the gate's glitches and timing, which sign-off's timing checks cover.
In the first three cycles of every run the enables are still unknown, since the reset has not yet reached the registers behind them, and each pin sees an unknown edge there, as each macro saw every edge before the gates. The edge check counts these cycles apart and fails on an unknown enable after the first known one.

A gate whose test enable is stuck at 1 passes every clock edge, including those where its port's enable is low.
The macro ignores an edge while its enable is low, so its read data, and with it every port of the block, stay exactly as without the fault, and no test at the ports can see it.
Sign-off's draw of mutants held such a fault in releases 4.0 to 5.0, at the gate on ``rclk`` of pending lane 7, and it survived every testbench run.
The gate-edge check of ``cycle-identity`` catches it, since it counts the edges at each macro clock pin against its port's enabled cycles.
Its failing case, ``cycle-identity-gate-selftest``, ties the test enable of all nine pending read gates high, and the edge check fails in all 28 runs at the nine ``rclk`` pins while the port traces stay equal.

Window refill
=============

The locked testbench's traffic never raises the window refill's hold, since its ports are equal to release 3.1's at every edge of every run (``make cycle-identity``).
Sign-off's draw of mutants holds four in the refill (the wait count's bit 6 stuck at 0, a regain without its append, the waiting flag stuck at 0 and its compare inverted), and they survive the locked testbench.
``make refill-mutants`` applies each mutant of tests/cases/refill_mutants/mutants.txt, those four and three more, to a copy of the RTL and runs the refill unit bench, which must pass on the sources and fail on every mutant.
All seven are caught.
``make refill-mutants-selftest`` gives it a list with a mutant that changes nothing, one whose text is not in the RTL and one wrongly listed as equivalent, and passes only when the run reports all three.

Own checks
==========

Sign-off measures function, timing, layout and the static drop of the functional mode.
The remaining targets are measured by the project's own checks.
Each is a make target that prints one PASS or FAIL line with its figure and exits non-zero on a miss.
A check that cannot run, for lack of a file, a report section or a tool, fails.
By default the checks read the final netlist and database; ``CHECK_NETLIST``, ``CHECK_DB`` and ``CHECK_DEF`` name another stage.
``make checks`` runs them all, and ``make checks-selftest`` runs each on its failing case in tests/cases/.
``OUTLINE=square`` runs them on the square layout, with its own spare plan and reports under build/checks_square/; ``make signoff`` runs them on both layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Passes when
   * - ``check-scan-shift``
     - every flop scanned, 16 chains
     - a pattern leaves every chain intact after the chain's length
   * - ``check-reset``
     - known outputs after reset
     - no control output is unknown after both resets
   * - ``check-utilization``
     - starting utilization 56%
     - the floorplan is within 2 points of 56%
   * - ``check-slvt``
     - SLVT at most 25% of cells
     - SLVT cells are at most 25% of the standard cells
   * - ``check-clock-tree``
     - clock insertion and skew
     - a tree exists and every sink has an arrival
   * - ``check-ir-modes``
     - static drop at most 3% per rail in every mode
     - the worst drop in BIST and in shift is at most 3% on each rail
   * - ``check-macro-outputs``
     - nothing but wire after a macro's read data
     - every read-data pin drives flop data pins alone
   * - ``check-spares``
     - spare cells for a metal-only change
     - every cluster holds its planned cells, tied, unloaded, scanned and within reach, with enough unused spares beside the register block

Scan shift
----------

The netlist is simulated at gate level with the kit's cell models and no timing.
The testbench is generated from the scan-chain descriptions.
It holds ``test_mode`` and ``scan_en`` at 1, runs both clocks at 10 ns and shifts a different random pattern into every chain at once.
Each bit must appear at ``scan_out``, inverted where the description says the chain inverts, exactly a chain length later.
The pattern is 200 bits longer than the longest chain, so a skipped or added flop garbles it.

Reset
-----

The synthesized and the final netlist are simulated in four states from an unknown start.
Both resets are held low for their minimum of 20 ns with the clocks running, and every other input is held at 0.
For 200 ns after release, ``exp_ready``, ``res_valid`` and ``reg_ack`` are sampled after every rising edge of either clock and must never be X or Z.
The data outputs, ``scan_out`` included, are listed but not judged.

Utilization
-----------

Utilization is the area of the standard cells, taps included, and the macros over the core, with the core taken from the placement rows.
Fill and decap cells are not counted.
It is held to 56% at the floorplan with the scan flops and the spare cells in place, and reported at every later stage together with the spare cells' area, the utilization without them, and the cell density of the middle band between the macro rows.

SLVT share
----------

The share is the number of SLVT cells over all standard cells of the final netlist.
Fill, decap and tap cells and the macros are not counted.

Clock insertion and skew
------------------------

Every flop clock pin and every macro clock pin is traced back to its clock port through buffers, inverters and clock gates.
The latest rising arrival at each sink gives the insertion delay, without on-chip variation.
Extracted parasitics are used on a routed database and placement estimates otherwise.
The minimum, maximum, mean and skew (maximum less minimum) are reported at SS, TT and FF, for the ``clk_core`` flops, its macros and both together, and for ``clk_reg``.
The macros are clocked ahead of the registers on purpose, so the skew over flops and macros together is large by design.
The worst slew at a macro clock pin is reported at each corner and held at TT to the 60 ps that sign-off applies to register clock pins, which its own check does not count at macros.
A design whose clock ports drive their sinks with no buffer fails.

Macro outputs
-------------

Every read-data pin of every macro must drive the data pins of flops alone, so that nothing but wire lies between a macro's read data and its capture flop.
A pin that drives nothing, a port or any other cell fails the check.
CI runs it on the placed design and ``make checks`` on the final one.

Spare cells
-----------

The check reads the database and finds the spares by their name prefix and cluster (specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - Item
     - Fails when
   * - plan
     - a cluster lacks a planned cell, holds one that is not planned or of another size, or a cell lies more than 10 um from its cluster's grid point
   * - ties
     - an input other than a clock, scan enable or scan input is not on a spare tie cell of its own cluster within 10 um, or a tie cell drives anything else
   * - outputs
     - a gate or clock gate output has a load, or a flop's scan output reaches more than the next element of its chain
   * - scan
     - a chain, traced back from each scan input through buffers, delay cells and inverters, breaks, forks or exceeds 720 flops, or a spare flop lies on no chain
   * - clocks
     - a spare flop's or clock gate's clock does not reach its clock port through buffers and inverters alone, or its scan enable does not follow ``scan_en``
   * - reach
     - a point of the rows lies more than 30 um in a straight line from the nearest spare of a type that every cluster holds, or a ``clk_reg`` flop of the design more than 30 um from the nearest ``clk_reg`` spare
   * - minimums
     - a cluster holds fewer than four ``AOI22x1`` or four ``OAI22x1``
   * - register block
     - fewer than 14 unused ``clk_core`` spare flops or 150 unused spare gates lie within 30 um of the register block

The reach is sampled every 0.5 um along the centre line of every row.
Counts are reported by type and by region (west block, south and north channels, middle band, east), with the farthest point for each type.
The register block is the box between the 20th and 80th percentiles of the centres of its flops (``u_csr`` and ``u_reg_cdc``) on each axis, so that the few flops that placement pulls toward far logic do not stretch it.
A spare counts toward it when its centre lies within 30 um of the box.
CI runs the check on the placed design and ``make checks`` on the final one.
Its failing case is a small layout with a missing gate, an untied input, a loaded output and a flop on no chain.
Two more cases take a small layout without faults and ask for an ``AOI22`` and an ``OAI22`` in a cluster that lacks them, and for more unused spares beside a stand-in register block than lie within reach.

On the database of a metal-only change (``make eco-check-spares``) the check also reads the change's ECO record.
Every pin that the record names must be on its net, no input of a used spare may remain on a tie net, a used flop's scan output must still reach exactly one scan input, and the record may move no clock, scan enable or scan input pin.
The unused spares are held to all of the checks above, and their counts by cluster and master must equal the list of spares left that the assignment writes.
Its failing case for the record is a used spare with one input still on its tie.
``make eco-check-scan-shift`` runs the scan shift on the change's netlist and finds each used spare flop on a chain that shifted intact.

Masks of a metal-only change
----------------------------

``make eco-masks`` compares the GDS of the base and of the change layer by layer (scripts/gds_layers.py), with the kit's layer names, and fails when a layer outside M1 to M7 and V1 to V6 differs or a file cannot be read.
A layer whose shapes differ but whose merged area does not is reported as such.
Its failing cases are an M8 shape added to a small layout and a file cut short, both written at test time.

Static drop in BIST and shift
-----------------------------

Each rail is fed at the grid's feed points on M9, and the drop is computed at the typical corner as a share of 0.7 V.
Cell power takes its activity from gate-level runs of the final netlist.

.. list-table::
   :header-rows: 1

   * - Mode
     - Activity
     - Macro power
   * - BIST
     - a BIST run started through the register port, one window for each macro group
     - Liberty power under the window's activity, plus the grade's macro power for every macro
   * - shift
     - the scan shift run, over 200 cycles in which every flop holds pattern bits
     - Liberty power under the shift activity, plus the grade's macro power for every macro

The macro power follows sign-off's drop check in functional mode, which adds each macro's ``macro_mw`` entry in the grade's limits (3 mW at 900 MHz, 3.34 mW at 1 GHz) to its Liberty power whatever its activity, so the three modes compare.
A macro master without that entry fails the check.

Pins and outline
================

The chip takes either speed grade of release 2.0 in place of release 1.2, so the layout's pins and outline must stay those of release 1.2.
scripts/pins_outline.py writes, as plain text, the die, the core with its rows and site, and every pin in order with its direction, use, layers and shapes, from a LEF abstract and the routed DEF.
signoff/pins_outline.txt is that view of release 1.2, generated by the script and committed.
The flow's ``final`` target writes the view of the current layout, and a ``[[rebuilt]]`` entry in both sign-off configurations holds it equal to the committed one, so a moved pin, a changed shape or another outline fails sign-off.
``make pins-outline-selftest``, part of ``make checks-selftest``, passes only when a pin moved in a small abstract changes the view on that pin's shape alone, and when an abstract cut short gives no view and the error names the pin where it ends.

The square layout has its own view, signoff/pins_outline_square.txt, written by the same script from the square's LEF at its first floorplan and committed then.
Its ``[[rebuilt]]`` entry in both square configurations holds every later square layout to it, so no pin of the square moves without a new committed view.
The floorplan check holds the square to its own outline targets (sides within 1%, die area at most 21,220 um2, lane 8 facing west, the log macro at the east core edge of the middle band, each pin channel at least its set width) and rejects tests/cases/floorplan_bad_square with the reasons that the case lists.

Reports
=======

Three make targets write reports that judge nothing and fail only when they cannot run.
``make hold-census`` follows every chain of hold cells in the final database to the pins that it feeds, and counts chains, cells and area by the endpoint they serve (input ports, macro input pins, scan inputs, other flops, output ports), with the share that joins flops behind different clock gates.
``make eco-paths`` times every path into, out of and through the used spares of a metal-only change and into the read data, in each mode at SS for setup and FF for hold with the change's hand-off SPEF, beside the same read-data endpoints of the base, and lists the routed length of every net that the change touched; it fails when a used spare has no path or a report lacks a section.
``make worst-paths`` times the final database in each mode of both grades with the hand-off SPEF, and writes the worst setup path at SS, the worst hold path at FF, the worst path of each interface in func, and the worst paths into and out of the macros in func and mbist.
In func it also reports the paths that the 1 GHz grade was closed on: ``res_ready`` into the result FIFO and output register, ``exp_valid`` and ``rsp_valid`` into the input clock gates, the window count and the signature into the window entries, and the slot pool into the payload macros.
