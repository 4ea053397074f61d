=====================================
Window refill after stale retirements
=====================================

An expired head is retired in every cycle, beside the response's hit when that lies elsewhere, so under uninterrupted traffic a stale retirement usually shares its cycle with a hit and two entries leave the window.
The loader adds one entry a cycle at most, and until release 5.0 it could win the entry back only in a cycle without a hit.
A dropped response leaves such a cycle, but it comes before its record expires, while the dead entry still holds its slot and the window stands at its slot limit, so the cycle was wasted.
Every stale retirement beside a hit therefore cost one searchable entry until the traffic paused.
Once the window was shorter than the reordering, responses found their records still queued and were unmatched, those records held entries until their own timeout, and matching collapsed.

The fix holds ``exp_ready`` low while the window is short of entries lost this way (specification, Searchable depth after stale retirements).
The unit ``window_refill`` counts an entry as lost when a stale retirement and a hit leave the window in one cycle while the queue holds more than the 3 records in transit, counts it back in a cycle that appends without a retirement, clears the count when the queue holds 3 or fewer, and holds ``exp_ready`` while more than 4 entries are lost or any has been lost for 512 cycles.
The hold empties the queue and removes responses one round trip later, in whose cycles the loader refills the window.

Cases
=====

``refill_tb`` (tests/unit/refill_tb.sv) runs both cases on the whole block with the generator offering a record in every cycle.
Case 1 answers blocks of 36 records reversed, 60 cycles after each block's last transfer, with TIMEOUT 100 and PRESCALE 1, and loses 30 consecutive responses after 3,000 cycles.
Case 2 answers one response a cycle, drawn at random from the 55 oldest unanswered records taken at least 8 cycles earlier, with TIMEOUT 127 and PRESCALE 40, and loses one response in 1,500 ten times, another response taking the lost one's cycle.
The case-1 stretch starts 1,200 cycles after the first lost response and runs 4,000 cycles, and the case-2 stretch starts 1,200 cycles after the tenth lost record's retirement and runs 15,000 cycles.
Figures are from seed 1, and seeds 2 and 3 give the same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 6.0
   * - case 1, stretch: match, unmatched events
     - 3,556, 444
     - 4,000, 0
   * - case 1, STATUS in the stretch: window entries, records queued
     - 44, 67
     - 61, 34
   * - case 1, whole run: answered records reported unmatched
     - 583
     - 11
   * - case 2, stretch: responses, match, unmatched events
     - 398, 0, 398
     - 15,000, 15,000, 0
   * - case 2, stretch: cycles with ``exp_ready`` low
     - 14,596
     - 0
   * - case 2, whole run: unmatched events, cycles with ``exp_ready`` low after cycle 200
     - 974, 25,218
     - 0, 20
   * - result
     - FAIL, both cases
     - PASS

The 11 unmatched responses of case 1 come while the 30 dead entries still hold their slots, before they expire, when the window holds 31 live records against a reordering of 36.
No rule of the window can match them, and their records are later retired as stale, which the bench accounts for.

With the loss moved later by 0 to 32 cycles (``+loss_delay``), every response of the stretch still matched, and the last unmatched response came 121 to 329 cycles after the first lost one.
The worst delays, 8 and 12 cycles, make the lost responses the first of a block, so that the hold starts with some 76 records queued and the window stays short while it empties them (design review, R27).

Choice of the limits
====================

The limits were chosen so that a device whose dropped responses leave empty cycles of their own keeps the full rate, since those cycles regain the entries.
The locked testbench's lossy run is such traffic: it loses one response in 80 (every seventh loss a pair), leaves an empty cycle for each dropped response, and requires its 6,000 records to be taken in 6,000 cycles.
A probe bound into the testbench for this record alone (not kept) counted the entries lost in that run at the block's rule, without a hold: at most 3 were lost at once, the count stayed above 0 for at most 229 consecutive cycles, and 83 entries were lost and 83 regained.
The run was then made with the unit at several limits, in its first version, which counted a loss whenever the queue presented a record (below); the final count gives the same 3 entries and 229 cycles in the lossy run.

.. list-table::
   :header-rows: 1

   * - Entries, cycles before the hold
     - Lossy run
     - ``refill_tb``
   * - 2, 512
     - FAIL, 6,000 records took 6,012 cycles
     - PASS
   * - 3, 512
     - PASS
     - PASS
   * - 4, 256
     - PASS
     - PASS
   * - 4, 512
     - PASS
     - PASS
   * - no entry limit, 512
     - PASS
     - PASS, with 3,958 responses in the case-1 stretch

A limit of 4 entries leaves one entry of margin over the lossy run, and 512 cycles more than twice its longest run.
Without the entry limit, case 1 waits 512 cycles with 31 live records and loses matches at the start of the stretch.
A first version, with no entry limit and a wait of 256 cycles that restarted at every regained entry, never held in case 1, because the unmatched responses themselves regain entries while their records add new dead ones.

The first version counted a loss whenever the queue presented a record at its head.
While records flow through a window with free slots the head holds a record in every cycle, so the refill also counted stale retirements that took nothing from the window, and in case 2 it held ``exp_ready`` for 86 cycles with the window at 5 entries in the stretch.
Counting only while the queue holds more than the 3 records in transit brought that to 20 cycles and 47 entries (design review, R29).

Checks
======

The locked testbench passes every run at both grades, and ``make cycle-identity`` finds every port at every edge of its 28 runs equal to release 3.1's, so the hold never rises in them.
The reference model keeps the same rule, and its closed-loop test of a burst of 20 lost responses (each record answered 100 cycles after its transfer) has the window back at 61 entries with records queued by cycle 800, after a hold of 63 cycles, and fails without the refill.
Sign-off's bench, coverage and mutants groups pass (``make bench``).
Its draw now holds three mutants in the new unit, which survive the locked testbench because its traffic never raises the hold:

.. code-block:: text

   survivor 10 (all): rtl/window_refill.sv:59: u_window_refill.wait_count[6] stuck at 0
   survivor 97 (control): rtl/window_refill.sv:36: 'appended & ~retired_hit' stuck at 1, in the logic of u_window_refill.regained
   survivor 101 (control): rtl/window_refill.sv:20: u_window_refill.waiting stuck at 0

Each was applied by hand to a copy of the RTL, and ``refill_tb`` failed on each: the first two in case 2 (1,063 and 1,060 unmatched events), the third in both cases.
The counts stand at 29 of 30 and 18 of 20, above the bars of 26 and 14.
The gate mutant that survived in releases 4.0 to 5.0 is no longer drawn.

Not run: a device whose round trip is longer than the 512-cycle wait, for which the hold can rise before the responses that it removes come back, and which then gives up more cycles than the entries need.
