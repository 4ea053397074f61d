=================
Sign-off record
=================

dunker-rm release 1.2 was signed off as one flat block, ``dunker_rm``, in ASAP7, from the design of commit 4300192: release 1.1's base layers, with the register ``WINDOW_PEAK`` made in metal alone from spare cells.
Every figure below comes from the whole sign-off run with ``--record`` of signoff/dunker_rm_eco.toml on that design (SIGNOFF PASS in the ``func``, ``mbist`` and ``shift`` modes at SS, TT and FF, ``frozen`` passed) or from the project's own checks on the same ECO database, and the run that gave it is named; where release 1.1 read otherwise, its figure follows in parentheses.
The release 1.1 base, signoff/dunker_rm.toml, gave SIGNOFF PASS again in its own whole run, and both release runs with ``--release`` gave SIGNOFF PASS with nothing open; ``make signoff`` from a clean checkout reproduced the figures (run record, Release 1.2).

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Measured
     - Run
   * - core clock at SS (0.63 V, 100 C), ``func`` and ``mbist``
     - 1.111 ns, 33 ps setup uncertainty, 5% OCV, 10% on the macros
     - setup slack +101.5 ps (1.1: +103.2 ps)
     - sign-off, slack
   * - hold at FF and SS, every mode
     - 8 ps hold uncertainty
     - +8.1 ps at FF, +26.9 ps at SS (1.1: +8.2 ps, +26.8 ps)
     - sign-off, slack
   * - register port clock, asynchronous
     - 5.0 ns
     - met; 6 crossings into synchronizers and 59 qualified crossings, each listed with its reason
     - sign-off, slack and crossings
   * - scan shift
     - 10 ns on both clocks
     - setup slack +5,711.8 ps at SS, hold +8.1 ps at FF
     - sign-off, slack
   * - port budgets
     - response in 445 ps, expected in and out 555 ps, result out and in 500 ps, register port 2.0 ns
     - met in every mode and corner; port registers within 12.2 ps of their mean (limit 55.5 ps)
     - sign-off, slack and clocks
   * - clock-pin slew
     - 60 ps at TT
     - 27.4 ps at register clock pins, 42.8 ps at macro clock pins
     - sign-off, clocks; own clock-tree check
   * - sustained rate
     - one expected record and one response every cycle
     - 1.0 accepted and 1.0 matched a cycle
     - sign-off, bench (workload)
   * - latency, response input flop to report output flop
     - at most 8 cycles without back-pressure
     - 7 cycles
     - sign-off, bench (workload)
   * - window depth
     - 40 to 64
     - 61 records searchable at the sustained rate
     - sign-off, bench; reference model tests
   * - outline
     - about 2:1, fixed at RTL freeze, die at most 21,220 um2
     - die 204.66 x 103.68 um, 21,219 um2; core 202.50 x 101.52 um
     - sign-off, goals
   * - starting utilization
     - 56%
     - 57.3% at the floorplan with taps and spare cells, 56.5% without the spare cells
     - own utilization check
   * - cells
     - about 49,000 with scan and BIST (an estimate)
     - 35,354 after synthesis of the patched RTL (1.1: 35,222), 45,467 placed, 7,096.5 um2, the spare cells included, none added by the change
     - sign-off, size and power
   * - pin edges
     - response west, expected north, result east, register port and test pins south
     - as required
     - CI floorplan check; hand-off LEF check
   * - layers
     - signals on M1 to M7, M8 and M9 for power
     - no signal above M7, no supply above M9
     - sign-off, routing
   * - Vt mix
     - SLVT at most 25% of cells
     - 0.3% (150 of 45,467 cells)
     - own SLVT check
   * - static IR drop, ``func``
     - 3% per rail, 3 mW for each macro
     - 2.16% on VDD, 2.51% on VSS (estimates)
     - sign-off, ir
   * - static IR drop, BIST and shift
     - 3% per rail
     - 2.34% in BIST, 1.06% in shift (estimates)
     - own drop check
   * - scan
     - every flop scanned, 16 chains, none over 720 flops
     - 9,862 flops on 16 chains, the 152 spare flops among them, longest 653; a pattern shifted through every chain comes out intact
     - own scan-shift check
   * - MBIST
     - all 19 macros, March at 900 MHz, started and read through the register port, under 8,000 core cycles
     - March C- on three groups, 4,498 core cycles; setup and hold met in ``mbist``
     - sign-off, bench (mbist) and slack
   * - BIST failure report
     - names the failing macro and address
     - three planted faults reported at their macro and word, on the RTL and on the final netlist
     - sign-off, bench and gatesim (mbist_fault); hand-off BIST check
   * - BIST muxes on macro inputs only, nothing but wire from read data to capture flop
     - as required
     - 1,216 read-data pins of 19 macros drive flop data pins alone
     - own macro-output check
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 DRC violations in the sampled windows, LVS clean
     - sign-off, routing, drc and lvs
   * - equivalence
     - proved
     - synthesized and final netlists equal to the RTL; the patched synthesis and the ECO's routed netlist equal to the patched RTL
     - sign-off, rtl and equiv; CI
   * - spare cells
     - a change of up to 8 flops and about 50 gates within 30 um anywhere in the standard-cell area; inputs tied, outputs open, flops scanned on ungated clocks, untouched by optimization
     - 18 clusters as planned, 1,250 spares and 144 tie cells, 169.8 um2; every row point within 27.7 um of each type in a straight line (38 um along the wires); 152 spare flops on the chains; 1,168 left after the change
     - own spare check
   * - coverage and mutants
     - lines and branches at least 90%; 85% and 70% of mutants
     - 99.6% of lines, 99.1% of branches; 30 of 30 and 20 of 20 mutants caught; the new register's own 19 mutants caught
     - sign-off, coverage and mutants; own mutation run
   * - metal-only change (release 1.2)
     - every cell, fill cell and tap in place with its master; M8, M9, pins and outline unchanged; changes on M1 to M7 and V1 to V6 only
     - 0 cells added, removed, resized or moved; 216 nets rerouted; base layers, placement, pins, pin order, outline, ports, clock tree and every layer from V7 up unchanged; masks M1 to M7 and V1 to V6 differ
     - sign-off, frozen and goals; own mask comparison
   * - spares used (release 1.2)
     - within the planned reach of 30 um
     - 82 spares (7 flops, 75 gates) in 5 clusters, each within 30.0 um of its cell's place; every pin on the net of the ECO record, no used input tied, the 7 used flops on chain 9, which shifts intact
     - own spare check and scan shift

BIST simulation and scan shift
==============================

The testbench's ``mbist`` run starts BIST through the register port, waits for ``BIST_STATUS.DONE`` and reads ``BIST_CYCLES``: 4,498 core cycles and no failure, on the RTL and on the synthesized and final netlists, each from three random start states and from all ones (sign-off, bench and gatesim).
Three ``mbist_fault`` runs each plant one stuck bit in one memory model (pending lane 7 word 100, payload lane 3 word 17, event log word 200), and each is reported with ``FAIL_MACRO`` 7, 12 and 18 and ``FAIL_ADDRESS`` 100, 17 and 200 after the same 4,498 cycles.
The register sequence and the meaning of each field are in the integration notes (Memory BIST).

The scan-shift check simulates the final netlist at gate level with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, shifts a random pattern 853 bits long into all 16 chains at once, and finds every bit at its chain's output exactly a chain length later, inverted where the chain inverts.

Not run, and estimates
======================

- The macros are the kit's abstract memories (fakeram and fakeregfile), with a LEF, a typical Liberty view and no layout. The drop, the power and every path into and out of a macro rest on these views and on the flat 3 mW per macro of the drop analysis, so they are estimates.
- The macros have a typical view only. Setup and hold at SS and FF time them with that view and 10% derate.
- DRC ran on sampled windows of 10 um: the sign-off run's 47 of the die's 231, and for release 1.0 also the review draws at further seeds (run record, DRC draws). The rest of the die was not checked by the deck.
- DRC and LVS take the macros as black boxes with their LEF pins, and LVS traces metal and vias to the pins without extracting devices, since the kit has no LVS deck.
- The kit has no antenna rules, so no antenna check was run.
- The grid was sized and the drop computed for supply feeds on a 50 um lattice for each rail over the block, which the chip must provide (integration notes, Supply). The chip's own bumps and grid were not analysed.
- Power and drop take their activity from the testbench's workload run without cell delays, so glitch power is left out.
- No ATPG was run. The scan chains were only shifted through.
- The timing models were not compared with flat timing of the chip.
- Current density and dynamic drop were not checked.
- Sign-off proves of the spares that the ECO netlist equals the patched RTL in functional mode and that nothing below M1 or above M7 changed; the ECO record, the ties of the unused spares, the chains through the used flops and the reach rest on the own checks.
- The reach of the spares left after the change was reported but held to no limit: near the register block an ``OAI21x1`` is now up to 36.6 um from a point of the rows.
- A read or write of ``WINDOW_PEAK`` in the cycle of a rise was tested by the control unit bench alone, since the top-level bench cannot place an access in a given core cycle.
