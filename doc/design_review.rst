=============
Design review
=============

The plan was reviewed against the requirements before design work by reviewers who had no part in it, and again by a second reading of the plan.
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
     - Under uninterrupted traffic, a burst of 30 lost responses leaves 30 expired entries; retiring them beside hits while the loader adds one a cycle leaves 31 live records searchable, below the 40 accepted.
     - serious
     - No fix: the queue and payload macros move one record a cycle, so no retirement rule can refill the window faster. Holding the expired entries (retired only in cycles without a hit) keeps the same 31 live records searchable and delays their stale events without bound. The behaviour is specified, and the window refills in cycles without an expected transfer.
     - reference model test of the searchable depth after a burst of losses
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
