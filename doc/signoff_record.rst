=================
Sign-off record
=================

dunker-rm release 2.0 was signed off as one flat block, ``dunker_rm``, in ASAP7, from the layout of commit 2fdbab5.
The one database is signed off in two speed grades, 1 GHz and 900 MHz, which differ only in the ``clk_core`` period of ``func`` and ``mbist`` and in the power of the macros (specification, Speed grades).

Every figure below comes from one of these runs on that database, and the table names it:

- the whole sign-off run with ``--record`` of each grade, signoff/dunker_rm_1g.toml (level dunker_rm_1g) and signoff/dunker_rm.toml (level dunker_rm), in the ``func``, ``mbist`` and ``shift`` modes at SS, TT and FF,
- ``make handoff``, which writes the views of both grades and checks them against the database,
- the project's own checks (``make checks``, ``make hold-census``).

Both sign-off runs passed::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Targets that depend on the grade
================================

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 1 GHz
     - 900 MHz
     - Run
   * - core clock at SS (0.63 V, 100 C), ``func`` and ``mbist``
     - 1.000 ns or 1.111 ns, 33 ps setup uncertainty, 5% OCV, 10% on the macros
     - setup slack +55.0 ps
     - setup slack +166.0 ps
     - sign-off, slack
   * - port registers' clock arrival
     - within 5% of the period of their mean (50 ps or 55.5 ps)
     - 10.1 ps
     - 10.1 ps
     - sign-off, clocks
   * - static IR drop, ``func``
     - 3% per rail, each macro at 3.34 mW or 3.0 mW
     - 2.43% on VDD, 2.78% on VSS
     - 2.19% on VDD, 2.50% on VSS
     - sign-off, ir
   * - static IR drop, BIST and shift
     - 3% per rail
     - 2.59% in BIST, 1.15% in shift
     - not run apart
     - own drop check
   * - power at TT, bench workload
     - none (estimate)
     - 200.4 mW, of which 2.48 mW leakage and 166.2 mW in the macros
     - 180.5 mW, of which 2.48 mW leakage and 149.7 mW in the macros
     - sign-off, power
   * - BIST run time
     - under 8,000 core cycles
     - 4,498 cycles, 4.5 us
     - 4,498 cycles, 5.0 us
     - sign-off, bench (mbist)

The worst setup path is the same in both grades, from ``u_slot_pool.free[1]`` into ``u_pending_queue.count[7]``.
The sign-off power of release 1.2 was 180.1 mW, with 2.48 mW of leakage.

Targets common to both grades
=============================

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Measured
     - Run
   * - hold at FF and SS, every mode
     - 8 ps hold uncertainty
     - +12.5 ps at FF, +26.2 ps at SS
     - sign-off, slack
   * - scan shift
     - 10 ns on both clocks
     - setup slack +5,708.7 ps at SS, hold +12.5 ps at FF
     - sign-off, slack
   * - register port clock, asynchronous
     - 5.0 ns
     - met; 6 crossings into synchronizers and 59 qualified crossings, each listed with its reason
     - sign-off, slack and crossings
   * - port budgets
     - response in 445 ps, expected in and out 555 ps, result out and in 500 ps, register port 2.0 ns
     - met in every mode and corner
     - sign-off, slack
   * - clock-pin slew
     - 60 ps at TT
     - 28.2 ps at register clock pins, 43.7 ps at macro clock pins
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
   * - pins, pin order and outline
     - those of release 1.2
     - the view rebuilt from the layout equals the one from the release 1.2 LEF
     - sign-off, rebuilt; hand-off LEF check
   * - starting utilization
     - 56%
     - 57.5% at the floorplan with taps and spare cells, 56.6% without the spare cells
     - own utilization check
   * - cells
     - about 49,000 with scan and BIST (an estimate)
     - 35,364 after synthesis, 44,668 placed, 7,098.5 um2
     - sign-off, size and placement
   * - layers
     - signals on M1 to M7, M8 and M9 for power
     - no signal above M7, no supply above M9
     - sign-off, routing
   * - Vt mix
     - SLVT at most 25% of cells
     - 0.7% (308 of 44,668 cells)
     - own SLVT check
   * - scan
     - every flop scanned, 16 chains, none over 720 flops
     - 9,877 flops on 16 chains, the 160 spare flops among them, longest 654
     - own scan-shift check; hand-off scan check
   * - MBIST
     - all 19 macros, March at speed, started and read through the register port
     - March C- on three groups; setup and hold met in ``mbist`` in both grades
     - sign-off, bench (mbist) and slack
   * - BIST failure report
     - names the failing macro and address
     - three planted faults reported at their macro and word, on the RTL and on the synthesized and final netlists
     - sign-off, bench and gatesim (mbist_fault); hand-off BIST check
   * - BIST muxes on macro inputs only, nothing but wire from read data to capture flop
     - as required
     - 1,216 read-data pins of 19 macros drive flop data pins alone
     - own macro-output check
   * - reset
     - control outputs known after reset
     - ``exp_ready``, ``res_valid`` and ``reg_ack`` known on the synthesized and final netlists
     - own reset check
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 DRC violations in the sampled windows, LVS clean
     - sign-off, routing, drc and lvs
   * - equivalence
     - proved
     - final netlist equal to the synthesized one; synthesized and final netlists equal to the RTL
     - sign-off, equiv and rtl; ``make equiv-final``
   * - spare cells
     - a change of up to 8 flops and about 50 gates within 30 um anywhere in the standard-cell area, and two changes of 7 flops and 75 gates beside the register block; inputs tied, outputs open, flops scanned on ungated clocks
     - 18 clusters as planned, 1,406 spares and 144 tie cells; every point of the rows within 28.4 um of a spare of each kind in a straight line, and every ``clk_reg`` flop within 9.3 um of a ``clk_reg`` spare; unused within 30 um of the register block 38 flops and 337 gates (at least 14 and 150), 55 of them two-way selects; every tied input within 10 um of a tie cell of its cluster
     - own spare check
   * - coverage and mutants
     - lines and branches at least 90%; 85% and 70% of mutants
     - 99.62% of lines, 99.10% of branches; 30 of 30 and 20 of 20 mutants caught
     - sign-off, coverage and mutants

The spare plan was also tried with the change of release 1.2: mapped with every spare master and assigned twice on the layout of commit 20a6660, the second copy on the spares that the first left, it took 69 spares each time and placed its farthest cell 22.0 um and 28.6 um from its place (``make eco-trial``).

BIST and scan shift
===================

The testbench's ``mbist`` run starts BIST through the register port, waits for ``BIST_STATUS.DONE`` and reads ``BIST_CYCLES``: 4,498 core cycles and no failure, at the period of each grade, on the RTL and on the synthesized and final netlists, the netlists each from three random start states and from all ones (sign-off, bench and gatesim).
Three ``mbist_fault`` runs each plant one stuck bit in one memory model (pending lane 7 word 100, payload lane 3 word 17, event log word 200), and each is reported with ``FAIL_MACRO`` 7, 12 and 18 and ``FAIL_ADDRESS`` 100, 17 and 200 after the same 4,498 cycles.
``make handoff`` runs the same four tests on the final netlist again for the BIST description, with the same results.
The register sequence and the meaning of each field are in the integration notes (Memory BIST).

The scan-shift check simulates the final netlist at gate level with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, shifts a random pattern 854 bits long into all 16 chains at once, and finds every bit at its chain's output exactly a chain length later, inverted where the chain inverts.

Hold cells
==========

``make hold-census`` sorts the hold buffers of the final database by the endpoint that they serve.
Release 1.2 added no cell to release 1.1, so their census is the same.

.. list-table::
   :header-rows: 1

   * - Class
     - Releases 1.1 and 1.2, cells (um2)
     - Release 2.0, cells (um2)
   * - input ports
     - 1,681 (146.1)
     - 1,451 (133.3)
   * - macro input pins
     - 101 (5.9)
     - 0
   * - flop to flop, one clock
     - 1,410 (82.4)
     - 429 (25.2)
   * - scan shift paths
     - 569 (34.0)
     - 709 (41.9)
   * - output ports
     - 1 (0.1)
     - 0
   * - total
     - 3,762 (268.4)
     - 2,589 (200.3)

The causes and the trials behind the release 2.0 figures are in the run record (Hold cells of release 2.0).

Not run, and estimates
======================

- The macros are the kit's abstract memories (fakeram and fakeregfile), with a LEF, a typical Liberty view and no layout. The drop, the power and every path into and out of a macro rest on these views and on the flat 3.34 mW or 3.0 mW per macro, so they are estimates.
- The macros have a typical view only. Setup and hold at SS and FF time them with that view and 10% derate.
- The DRC deck ran on 47 of the die's 231 windows of 10 um in each sign-off run. The rest of the die was not checked by the deck. 116,367 markers of 14 rules that stock blocks break as well were not judged.
- DRC and LVS take the macros as black boxes with their LEF pins, and LVS traces metal and vias to the pins without extracting devices, since the kit has no LVS deck.
- The kit has no antenna rules, so no antenna check was run.
- Power and drop take their activity from the bench's workload run without cell delays, so glitch power is left out.
- The drop in BIST and shift was computed with the 1 GHz grade's constraints and macro power only.
- The grid was sized and the drop computed for supply feeds on a 50 um lattice for each rail over the block, which the chip must provide (integration notes, Supply). The chip's own bumps and grid were not analysed.
- Current density and dynamic drop were not checked.
- Sign-off's comparison with the RTL proved 9,588 of the 9,747 next states and left 159 compare points, bits of the response signature, to 20,000 random cycles. ``make equiv-final`` proves the whole final netlist equal to the RTL.
- Equivalence and gate-level simulation run with ``scan_en`` and ``test_mode`` low, so the scan outputs are compared by neither. No ATPG was run, and the chains were only shifted through.
- The timing models were not compared with flat timing of the chip.
