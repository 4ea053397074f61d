===============
Sign-off record
===============

dunker-rm release 6.1, whose design and layouts are release 6.0's, is signed off as one flat block in ASAP7, in two layouts of the same netlist: the 2:1 layout (level ``dunker_rm``) and the square layout (level ``dunker_rm_square``).
Each layout is signed off in both speed grades, 1 GHz and 900 MHz, which differ only in the ``clk_core`` period of ``func`` and ``mbist`` and in the added power of the macros (specification, Speed grades).
The power of each layout at 1 GHz is signed off at half load and with no traffic as well, on the same layout and at the same limits, with the macros' added power charged by their access rate.
That gives eight sign-off configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Grade
     - Power check
   * - ``dunker_rm_1g``
     - 2:1
     - 1 GHz
     - whole ``workload`` run, 3.34 mW a macro
   * - ``dunker_rm``
     - 2:1
     - 900 MHz
     - whole ``workload`` run, 3.0 mW a macro
   * - ``dunker_rm_square_1g``
     - square
     - 1 GHz
     - whole ``workload`` run, 3.34 mW a macro
   * - ``dunker_rm_square``
     - square
     - 900 MHz
     - whole ``workload`` run, 3.0 mW a macro
   * - ``dunker_rm_1g_half``
     - 2:1
     - 1 GHz
     - ``load_half`` steady window, 1.67 mW a register file, 3.34 mW the log RAM
   * - ``dunker_rm_1g_idle``
     - 2:1
     - 1 GHz
     - ``idle`` steady window, no added power for a register file, 3.34 mW the log RAM
   * - ``dunker_rm_square_1g_half``
     - square
     - 1 GHz
     - as ``dunker_rm_1g_half``
   * - ``dunker_rm_square_1g_idle``
     - square
     - 1 GHz
     - as ``dunker_rm_1g_idle``

Both layouts are those of runs/release_6.0_checksums.txt.
Every figure below comes from one of these runs, and the tables name it:

- the whole sign-off of each configuration with ``--record`` on the layouts of runs/release_6.0_checksums.txt at commit ead4ba8,
- the project's own checks on each final database (``make checks``, the drop check in BIST and shift in both grades, and the drop check against sign-off's in both grades),
- ``make handoff`` of each layout, which writes the views of both grades and checks them against the database,
- ``make power-sheet``, sign-off's power check at four workloads in both grades (runs/power_sheet.rst).

The record runs::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g_half: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g_half: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_square_1g_idle: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` of release 6.1 (commit 2b77dad) in a fresh clone without tags gave SIGNOFF PASS with ``--release`` and 30 checks passed in each of the eight configurations, on layouts equal to runs/release_6.0_checksums.txt (runs/release_6.1.rst).

In the idle configurations the register files have no entry in the added macro power, so each is charged its Liberty power alone, and the log RAM keeps its 3.34 mW.

Targets that depend on the configuration
========================================

The half-load and idle configurations read the same layouts at the same limits as ``dunker_rm_1g`` and ``dunker_rm_square_1g``, and their timing, layout and bench figures equal those configurations' in their record runs.
Only their power and the drop that follows from it differ (Power, below).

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
     - +61.3 ps
     - +172.3 ps
     - +113.0 ps
     - +224.0 ps
     - sign-off, slack
   * - scan shift at SS
     - 10 ns on both clocks
     - +5,705.3 ps
     - +5,705.3 ps
     - +5,694.8 ps
     - +5,694.8 ps
     - sign-off, slack
   * - hold at FF; at SS, every mode
     - 8 ps hold uncertainty, and the flow's 10 ps margin at FF
     - +12.5 ps; +29.2 ps
     - +12.5 ps; +29.2 ps
     - +12.3 ps; +20.6 ps
     - +12.3 ps; +20.6 ps
     - sign-off, slack
   * - port registers' clock arrival
     - within 5% of the period or 30 ps of their mean, whichever is less (30 ps in both grades)
     - 11.4 ps
     - 11.4 ps
     - 7.9 ps
     - 7.9 ps
     - sign-off, clocks
   * - register clock-pin slew at TT
     - 60 ps
     - 26.3 ps
     - 26.3 ps
     - 25.6 ps
     - 25.6 ps
     - sign-off, clocks
   * - static IR drop, ``func``, worst rail
     - 3% per rail, each macro at 3.34 mW or 3.0 mW
     - 2.46%
     - 2.22%
     - 2.51%
     - 2.27%
     - sign-off, ir
   * - static IR drop, BIST, worst rail
     - 3% per rail
     - 1.77%
     - 1.59%
     - 1.76%
     - 1.59%
     - own drop check
   * - static IR drop, shift, worst rail
     - 3% per rail
     - 1.14%
     - 1.05%
     - 1.18%
     - 1.08%
     - own drop check
   * - power at TT, whole workload run; leakage
     - no higher than release 3.1's: 200.4, 180.5, 199.9 and 180.1 mW (estimate)
     - 195.7 mW; 2.48 mW
     - 176.4 mW; 2.48 mW
     - 195.4 mW; 2.50 mW
     - 176.1 mW; 2.50 mW
     - sign-off, power and goals
   * - BIST run time
     - under 8,000 core cycles
     - 4,498 cycles, 4.5 us
     - 4,498 cycles, 5.0 us
     - 4,498 cycles, 4.5 us
     - 4,498 cycles, 5.0 us
     - sign-off, bench (mbist)

The own drop check was held against sign-off's ``func`` drop with sign-off's own power for every instance (``make check-ir-calibration``), in both grades, and read no lower on either rail (VDD/VSS):

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - Own check
     - Sign-off
   * - 2:1, 1 GHz
     - 2.36/2.67%
     - 2.21/2.46%
   * - 2:1, 900 MHz
     - 2.13/2.40%
     - 1.99/2.22%
   * - square, 1 GHz
     - 2.58/2.55%
     - 2.42/2.51%
   * - square, 900 MHz
     - 2.32/2.30%
     - 2.18/2.27%

Every worst point of both analyses lies on a macro, and every cell stands within 2.7 um of a via stack to its rails (``make check-rail-stacks``).
The own BIST and shift figures therefore stand as upper bounds of what sign-off would find for the same power, with 0.04 points to spare on VSS of the square.

Power
=====

.. list-table::
   :header-rows: 1

   * - Configuration
     - Workload, window
     - Power goal
     - Power
     - Static drop, VDD; VSS (at most 3%)
     - Run
   * - ``dunker_rm_1g_half``
     - ``load_half``, steady
     - at most 112 mW
     - 107.4 mW
     - 1.17%; 1.31%
     - sign-off, power, ir and goals
   * - ``dunker_rm_square_1g_half``
     - ``load_half``, steady
     - at most 112 mW
     - 107.3 mW
     - 1.35%; 1.30%
     - sign-off, power, ir and goals
   * - ``dunker_rm_1g_idle``
     - ``idle``, steady
     - at most 19 mW
     - 16.4 mW
     - 0.60%; 0.64%
     - sign-off, power, ir and goals
   * - ``dunker_rm_square_1g_idle``
     - ``idle``, steady
     - at most 19 mW
     - 16.4 mW
     - 0.42%; 0.38%
     - sign-off, power, ir and goals

All are estimates on the abstract SRAM models.
The power at each workload in both grades, by kind, by unit, and for each macro clock pin against its enable rate, is in the power data sheet (runs/power_sheet.rst), which was made on release 5.0's layouts and was not run again on these; sign-off's power of each of the eight configurations differs from release 5.0's by at most 0.12 mW.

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
     - met; crossings each listed with its reason
     - the same
     - sign-off, slack and crossings
   * - port budgets
     - response in 445 ps, expected in and out 555 ps, result out and in 500 ps, register port 2.0 ns
     - met in every mode and corner
     - met in every mode and corner
     - sign-off, slack
   * - macro clock-pin slew at TT
     - 60 ps
     - 20.2 ps
     - 19.7 ps
     - own clock-tree check
   * - macro clock gates
     - one on each of the 37 macro clock pins, enabled by its port's enable, test enable on ``scan_en``
     - 37 of 37 in the synthesized, placed and final netlists; every pin's edges equal its port's enabled cycles in every testbench run
     - the same
     - ``make check-macro-gates``, ``make cycle-identity``
   * - function at the ports
     - cycle-identical to release 3.1 wherever the window refill holds nothing
     - every port equal at every edge in the 14 testbench runs at both periods
     - the same RTL
     - ``make cycle-identity``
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
     - 61 records searchable at the sustained rate, 57 once lost records are retired and 61 again when the refill ends
     - the same RTL
     - sign-off, bench; refill unit bench; reference model tests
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
     - 57.7% at the floorplan with taps and spare cells
     - 57.5% at the floorplan with taps and spare cells
     - own utilization check
   * - cells
     - about 49,000 with scan and BIST (an estimate)
     - 35,574 after synthesis, 45,365 placed, 7,155.6 um2
     - 35,574 after synthesis, 44,321 placed, 7,075.9 um2
     - sign-off, size and placement
   * - layers
     - signals on M1 to M7, M8 and M9 for power
     - no signal above M7, no supply above M9
     - the same
     - sign-off, routing
   * - Vt mix
     - SLVT at most 25% of cells
     - 0.7%
     - 3.4%
     - own SLVT check
   * - scan
     - every flop scanned, 16 chains, none over 720 flops
     - 9,895 flops, longest chain 655
     - 9,871 flops, longest chain 654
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
     - final netlist equal to the synthesized one; placed and final netlists equal to the RTL, and with the gates made wires to release 3.1's RTL with the window refill applied
     - the same
     - sign-off, equiv and rtl; ``make equiv-layout equiv-final equiv-final-release``
   * - spare cells
     - a change of up to 8 flops and about 50 gates within 30 um anywhere in the standard-cell area, and two changes of 7 flops and 75 gates beside the register block
     - every cluster holds its planned cells within reach
     - the same
     - own spare check
   * - coverage and mutants
     - lines and branches at least 90%; 85% and 70% of mutants
     - 99.63% of lines, 98.71% of branches; 29 of 30 and 17 of 20 mutants caught; the four survivors lie in the window refill, and the refill unit bench catches each (``make refill-mutants``)
     - the same sources
     - sign-off, coverage and mutants; ``make refill-mutants``

Workloads
=========

The testbench has four workloads with a steady window, each printing ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` around it: ``workload`` (one record and one response every cycle, 20,000 cycles), ``load_half`` and ``load_quarter`` (records and responses in seeded random bursts at half and a quarter of that rate, 8,000 cycles) and ``idle`` (resets released, clocks running, no traffic and no register access, 5,000 cycles).
The bench allows twelve runs, so ``load_half`` is the twelfth run of the design description and is judged by every sign-off run, while ``load_quarter`` and ``idle`` run by their plusargs in the power check alone and in the own cycle-identity check.
The power figure of each full-rate configuration stays the whole run of ``workload``.

Not run, and estimates
======================

- The macros are the kit's abstract memories (fakeram and fakeregfile), with a LEF, a typical Liberty view and no layout. The drop, the power and every path into and out of a macro rest on these views and on the flat added power per macro, so they are estimates.
- That a macro ignores a clock edge while its port's enable is low is stated only by the simulation models, so the power saved by the gates rests on it as well.
- The macros have a typical view only. Setup and hold at SS and FF time them with that view and 10% derate.
- The DRC deck ran on a sample of the 10 um windows of each die. The rest of each die was not checked by the deck.
- DRC and LVS take the macros as black boxes with their LEF pins, and LVS traces metal and vias to the pins without extracting devices, since the kit has no LVS deck.
- The kit has no antenna rules, so no antenna check was run.
- Power and drop take their activity from the bench's runs without cell delays, so glitch power is left out.
- The grid was sized and the drop computed for supply feeds on each layout's lattice, which the chip must provide (integration notes, Supply). The chip's own bumps and grid were not analysed.
- Current density and dynamic drop were not checked.
- Equivalence and gate-level simulation run with ``scan_en`` and ``test_mode`` low, so the scan outputs are compared by neither. No ATPG was run, and the chains were only shifted through.
- The timing models were not compared with flat timing of the chip.
- The window refill was run on the two cases of its unit bench, the locked testbench and the reference model's closed-loop test; a device whose TIMEOUT barely covers its round trip, which a hold can push past the timeout (design review, R28), was not run.
