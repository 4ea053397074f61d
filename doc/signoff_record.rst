===============
Sign-off record
===============

dunker-rm release 3.1 is signed off as one flat block in ASAP7, in two layouts of the same netlist: the 2:1 layout (level ``dunker_rm``) and the square layout (level ``dunker_rm_square``).
Each layout is signed off in both speed grades, 1 GHz and 900 MHz, which differ only in the ``clk_core`` period of ``func`` and ``mbist`` and in the added power of the macros (specification, Speed grades).
That gives four sign-off configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Grade
   * - ``dunker_rm_1g``
     - 2:1
     - 1 GHz
   * - ``dunker_rm``
     - 2:1
     - 900 MHz
   * - ``dunker_rm_square_1g``
     - square
     - 1 GHz
   * - ``dunker_rm_square``
     - square
     - 900 MHz

Both layouts are those of release 3.0, byte for byte (runs/release_3.0_checksums.txt).
Every figure below comes from one of these runs, and the tables name it:

- ``make signoff`` in a fresh clone with an empty build folder (Release 3.1 in the README names the commit), which ran each configuration whole with ``--release`` in the ``func``, ``mbist`` and ``shift`` modes at SS, TT and FF, and passed with nothing pending,
- the project's own checks in the same run (``make checks`` and the drop check in both grades, on each final database),
- ``make handoff`` of each layout, which writes the views of both grades and checks them against the database,
- ``make power-sheet``, sign-off's power check at four workloads (power data sheet in the README).

The release runs::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check has nothing to compare in a clone outside the project's folder, so it reads N/A there; in the project's folder it passes (CI).

Targets that depend on the configuration
========================================

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``dunker_rm_1g``
     - ``dunker_rm``
     - ``dunker_rm_square_1g``
     - ``dunker_rm_square``
     - Run
   * - core clock at SS (0.63 V, 100 C), ``func`` and ``mbist``
     - 1.000 ns or 1.111 ns, 33 ps setup uncertainty, 5% OCV, 10% on the macros
     - +55.0 ps
     - +166.0 ps
     - +54.6 ps
     - +165.6 ps
     - sign-off, slack
   * - scan shift at SS
     - 10 ns on both clocks
     - +5,708.7 ps
     - +5,708.7 ps
     - +5,646.2 ps
     - +5,646.2 ps
     - sign-off, slack
   * - hold at FF; at SS, every mode
     - 8 ps hold uncertainty
     - +12.5 ps; +26.2 ps
     - +12.5 ps; +26.2 ps
     - +12.4 ps; +16.9 ps
     - +12.4 ps; +16.9 ps
     - sign-off, slack
   * - port registers' clock arrival
     - within 5% of the period of their mean
     - 10.1 ps
     - 10.1 ps
     - 8.6 ps
     - 8.6 ps
     - sign-off, clocks
   * - register clock-pin slew at TT
     - 60 ps
     - 28.2 ps
     - 28.2 ps
     - 26.3 ps
     - 26.3 ps
     - sign-off, clocks
   * - static IR drop, ``func``, VDD; VSS
     - 3% per rail, each macro at 3.34 mW or 3.0 mW
     - 2.43%; 2.78%
     - 2.19%; 2.50%
     - 2.58%; 2.56%
     - 2.32%; 2.30%
     - sign-off, ir
   * - static IR drop, BIST, VDD; VSS
     - 3% per rail
     - 2.59%; 2.59%
     - 2.33%; 2.34%
     - 2.87%; 2.48%
     - 2.59%; 2.23%
     - own drop check
   * - static IR drop, shift, VDD; VSS
     - 3% per rail
     - 1.04%; 1.15%
     - 0.96%; 1.06%
     - 1.18%; 1.07%
     - 1.08%; 0.99%
     - own drop check
   * - power at TT, whole workload run; leakage
     - none (estimate)
     - 200.4 mW; 2.48 mW
     - 180.5 mW; 2.48 mW
     - 199.9 mW; 2.49 mW
     - 180.1 mW; 2.49 mW
     - sign-off, power
   * - BIST run time
     - under 8,000 core cycles
     - 4,498 cycles, 4.5 us
     - 4,498 cycles, 5.0 us
     - 4,498 cycles, 4.5 us
     - 4,498 cycles, 5.0 us
     - sign-off, bench (mbist)

The own drop check was held against sign-off's ``func`` drop with sign-off's own power for every instance (``make check-ir-calibration``), and read no lower on either rail: +0.19 and +0.02 points on the 2:1 layout, +0.41 and +0.09 points on the square, at 1 GHz.
Its BIST and shift figures are therefore taken as upper bounds of what sign-off would find for the same power.

Targets common to the configurations
====================================

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 2:1 layout
     - Square layout
     - Run
   * - register port clock, asynchronous
     - 5.0 ns
     - met; 6 crossings into synchronizers and 59 qualified crossings, each listed with its reason
     - the same
     - sign-off, slack and crossings
   * - port budgets
     - response in 445 ps, expected in and out 555 ps, result out and in 500 ps, register port 2.0 ns
     - met in every mode and corner
     - met in every mode and corner
     - sign-off, slack
   * - macro clock-pin slew at TT
     - 60 ps
     - 43.7 ps
     - 38.8 ps
     - own clock-tree check
   * - sustained rate
     - one expected record and one response every cycle
     - 1.0 accepted and 1.0 matched a cycle
     - the same
     - sign-off, bench (workload)
   * - latency, response input flop to report output flop
     - at most 8 cycles without back-pressure
     - 7 cycles
     - the same
     - sign-off, bench (workload)
   * - window depth
     - 40 to 64
     - 61 records searchable at the sustained rate
     - the same
     - sign-off, bench; reference model tests
   * - outline
     - about 2:1, or the square derivative; fixed at RTL freeze
     - die 204.66 x 103.68 um, 21,219 um2
     - die 145.58 x 145.53 um, 21,187 um2
     - sign-off, goals
   * - pins, pin order and outline
     - fixed at each outline's first floorplan
     - rebuilt view equal to signoff/pins_outline.txt
     - rebuilt view equal to signoff/pins_outline_square.txt
     - sign-off, rebuilt
   * - starting utilization
     - 56%
     - 57.5% at the floorplan with taps and spare cells
     - 57.3% at the floorplan with taps and spare cells
     - own utilization check
   * - cells
     - about 49,000 with scan and BIST (an estimate)
     - 35,364 after synthesis, 44,668 placed, 7,098.5 um2
     - 35,364 after synthesis, 44,444 placed, 7,043.0 um2
     - sign-off, size and placement
   * - layers
     - signals on M1 to M7, M8 and M9 for power
     - no signal above M7, no supply above M9
     - the same
     - sign-off, routing
   * - Vt mix
     - SLVT at most 25% of cells
     - 0.7%
     - 2.1%
     - own SLVT check
   * - scan
     - every flop scanned, 16 chains, none over 720 flops
     - 9,877 flops, longest chain 654
     - 9,853 flops, longest chain 652
     - own scan-shift check; hand-off scan check
   * - MBIST
     - all 19 macros, March at speed, started and read through the register port
     - March C- on three groups; setup and hold met in ``mbist`` in both grades
     - the same
     - sign-off, bench (mbist) and slack
   * - BIST failure report
     - names the failing macro and address
     - three planted faults reported at their macro and word, on the RTL and on the synthesized and final netlists
     - the same
     - sign-off, bench and gatesim (mbist_fault); hand-off BIST check
   * - BIST muxes on macro inputs only, nothing but wire from read data to capture flop
     - as required
     - 1,216 read-data pins drive flop data pins alone
     - the same
     - own macro-output check
   * - reset
     - control outputs known after reset
     - ``exp_ready``, ``res_valid`` and ``reg_ack`` known on the synthesized and final netlists
     - the same
     - own reset check
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 DRC violations in the sampled windows, LVS clean
     - the same
     - sign-off, routing, drc and lvs
   * - equivalence
     - proved
     - final netlist equal to the synthesized one; placed and final netlists equal to the RTL
     - the same
     - sign-off, equiv and rtl; ``make equiv-layout equiv-final``
   * - spare cells
     - a change of up to 8 flops and about 50 gates within 30 um anywhere in the standard-cell area, and two changes of 7 flops and 75 gates beside the register block
     - 18 clusters, 1,406 spares; every row point within 28.4 um of a spare of each kind
     - 15 clusters, 1,187 spares; every row point within 28.7 um of a spare of each kind
     - own spare check
   * - coverage and mutants
     - lines and branches at least 90%; 85% and 70% of mutants
     - 99.62% of lines, 99.10% of branches; 30 of 30 and 20 of 20 mutants caught
     - the same sources
     - sign-off, coverage and mutants

Workloads
=========

The testbench has four workloads with a steady window, each printing ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` around it: ``workload`` (one record and one response every cycle, 20,000 cycles), ``load_half`` and ``load_quarter`` (records and responses in seeded random bursts at half and a quarter of that rate, 8,000 cycles, responses reordered across the whole window, every response matched, latency held to 8 cycles) and ``idle`` (resets released, clocks running, no traffic and no register access, 5,000 cycles).
The bench allows twelve runs, so ``load_half`` is the twelfth run of the design description and is judged by every sign-off run, while ``load_quarter`` and ``idle`` run by their plusargs in the power check of ``make power-sheet`` alone.
The power figure of each configuration itself stays the whole run of ``workload``.

Not run, and estimates
======================

- The macros are the kit's abstract memories (fakeram and fakeregfile), with a LEF, a typical Liberty view and no layout. The drop, the power and every path into and out of a macro rest on these views and on the flat 3.34 mW or 3.0 mW per macro, so they are estimates.
- The macros have a typical view only. Setup and hold at SS and FF time them with that view and 10% derate.
- The DRC deck ran on 47 of the 2:1 die's 231 windows of 10 um and on 45 of the square's 225. The rest of each die was not checked by the deck.
- DRC and LVS take the macros as black boxes with their LEF pins, and LVS traces metal and vias to the pins without extracting devices, since the kit has no LVS deck.
- The kit has no antenna rules, so no antenna check was run.
- Power and drop take their activity from the bench's runs without cell delays, so glitch power is left out.
- ``load_quarter`` and ``idle`` are not among the bench runs that sign-off judges on the RTL and the netlists; they run in the power check alone.
- The grid was sized and the drop computed for supply feeds on a 50 um lattice for each rail over the block, which the chip must provide (integration notes, Supply). The chip's own bumps and grid were not analysed.
- Current density and dynamic drop were not checked.
- Equivalence and gate-level simulation run with ``scan_en`` and ``test_mode`` low, so the scan outputs are compared by neither. No ATPG was run, and the chains were only shifted through.
- The timing models were not compared with flat timing of the chip.
