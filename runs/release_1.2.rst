===========
Release 1.2
===========

Release 1.2 adds ``WINDOW_PEAK`` to release 1.1 by a change in metal alone (specification, Release 1.2 change).
Its figures come from the design of commit 4300192: the frozen sources of release 1.1, the patches in eco/, and the ECO stage of eco/flow.mk on the database that the unchanged flow rebuilds.
The whole sign-off runs with ``--record`` on that design gave SIGNOFF PASS for both configurations, dunker_rm (the 1.1 base, 29 passed) and dunker_rm_eco (30 passed, with ``frozen`` among them).

The base
========

Release 1.1 was built from its tag, commit 8fd49f2, in a clone of its own with an empty build folder, by ``make final``.
Its final DEF and GDS were byte for byte those that the release 1.1 runs had judged, and their checksums stand in runs/release_1.1_checksums.txt.
The ECO stage compares the rebuilt base with them before it starts, and a clean clone of main passed that comparison in CI and in ``make signoff``.

The change
==========

The patched RTL synthesized to 35,354 cells without the macros, 132 more than the frozen netlist's 35,222 and 7 of them flops.
``make eco-cones`` compares the two netlists register by register, by the registers and ports that each register's logic reads (runs/eco_cones.txt)::

   registers: 9710 before, 9717 after, 14 changed, 0 gone
   u_csr.access_rdata[0]: reads u_csr.window_peak[0]; 62 cells; from u_csr.access_rdata[0] u_csr.enable ...
   u_csr.window_peak[0]: new; 35 cells; from rst_core_n test_mode u_core_reset.u_sync.stage2 u_csr.window_peak[0] ...
   cells in the changed cones: 169

The changed logic, written once more between the nets of the 1.1 layout (eco/window_peak_delta.sv), was mapped onto the spares' masters three times.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Farthest from its place
     - Result
   * - every spare master
     - 7 flops, 60 gates, among them 10 ``OAI22`` and 3 ``AOI22``
     - 39.8 um, 4 cells beyond 30 um
     - not used: each cluster has two ``OAI22`` and two ``AOI22``
   * - without ``AOI22`` and ``OAI22``
     - 7 flops, 73 gates
     - 26.4 um
     - signed off, but the read select drove 7 gates over 74.5 um from one ``NAND2x1``, with 302.9 ps of slew at SS against the limit of 320 ps
   * - as above, with a fanout of at most 4
     - 7 flops, 75 gates (8 ``AOI21``, 24 ``INV``, 13 ``NAND2``, 11 ``NOR2``, 19 ``OAI21``)
     - 30.0 um
     - release 1.2

The change is larger than the spare plan's 8 flops and about 50 gates, and it fits the planned reach of 30 um only without the two-way selects, which is a finding against the plan's mix: a register loaded by a select needs more ``OAI22`` and ``AOI22`` in one place than a cluster holds.
The 82 spares stand in r0c3 (22), r0c4 (13), r1c2 (2), r1c3 (38) and r1c4 (7), and eco/record.csv gives each with its function and nets.

The first ECO took the occupancy bits from the count registers' own outputs.
The flow then read a worst setup slack of +61.9 ps at SS, on ``u_match_window.count[0]`` into the window's entries, where the base reads +99.0 ps: the register, an ``SDFHx1``, drove 11.8 fF with 152.6 ps of slew.
Taken from the buffered copies that already carry the bits across the die (eco/binding.txt), the change left the flow's worst slacks at +99.0 ps setup and +8.2 ps hold, as in the base.

The ECO stage
=============

The stage reconnects 89 rows of pins and touches 136 nets, 75 of them new, then routes them incrementally, in under a minute::

   ECO: 89 record rows, 136 nets touched
   router violations: 0, antenna violations: 0
   worst slack max 99.0
   worst slack min 8.2

The first sign-off run of the ECO failed ``frozen`` on every layer from M1 to M7 and V1 to V6, because ``[frozen] layers`` names the layers that must stay unchanged.
The configuration therefore names V0 and every layer from V7 up, and ``base_layers`` holds the cells, fill and taps.

The equivalence checker could not pair the spare flops with the registers they implement (INCONCLUSIVE, exit 2, 124 registers of the golden unknown); with the ECO record's pairs as names in its copy of the netlist it proved the routed netlist equal to the patched RTL (tools/README.rst, Equivalence).
Sign-off's ``equiv`` and ``rtl`` proved the same without any renaming.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (dunker_rm)
     - 1.2 (dunker_rm_eco)
   * - setup at SS, func and mbist; shift
     - +103.2 ps; +5,713.6 ps
     - +101.5 ps; +5,711.8 ps
   * - hold at FF; at SS
     - +8.2 ps; +26.8 ps
     - +8.1 ps; +26.9 ps
   * - port-register skew; register clock-pin slew at TT
     - 12.2 ps; 27.4 ps
     - 12.2 ps; 27.4 ps
   * - worst slew, SS
     - 233.8 ps (``_46214_/A``)
     - 233.8 ps (``_46214_/A``)
   * - static drop, func VDD and VSS (estimates)
     - 2.16%, 2.51%
     - 2.16%, 2.51%
   * - power at TT, workload (estimate)
     - 180.1 mW
     - 180.1 mW
   * - signal wire length
     - 341,494 um
     - 343,223 um
   * - coverage, lines and branches
     - 99.61%, 99.06%
     - 99.62%, 99.08%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - frozen
     - not applicable
     - passed: 0 cells added, removed, resized or moved; 216 nets rerouted

The worst paths of the design stay where they were: setup on ``res_ready`` into ``u_reporter.res_data[30]``, hold at FF on ``reg_addr[8]`` into ``u_reg_front.link_addr[6]``.

New paths
=========

``make eco-paths`` times every path into, out of and through the used spares and into the read data, at SS for setup and FF for hold, with the hand-off SPEF (runs/eco_paths.txt)::

   worst setup path of the change: 139.9 ps in func at ss, through spare_r0c3_invx1_13/Y
   worst hold path of the change: 29.5 ps in func at ff, out of spare_r1c3_sdfhx1_clk_core_3/QN
   eco paths wires: PASS, 136 nets (75 new, 28 that gained a pin, 26 that lost one, 7 both),
     1618.6 um more wire on them in all, longest new net eco_066 70.9 um

The read data's setup slack at SS fell from 313 to 449 ps in 1.1 to 140 to 338 ps, and its hold slack at FF went from 29.3 to 54.1 ps to 29.5 to 76.2 ps.
The worst new hold path is a spare flop's scan output, which now also carries the change's loads, into the next flop of its chain.
No hold repair was needed, so no spare buffer was used for it.

Own checks
==========

``make eco-checks`` on the ECO database passed: the spare check against the record (runs/eco_spare_check.txt), scan shift through all 16 chains with the 7 used flops on chain 9, the reset check on the patched synthesis and the ECO netlist, utilization 57.3% at the floorplan, SLVT 0.3%, clock skew 73.2 ps at TT with macro clock-pin slew 42.8 ps, the macro outputs, drop of 2.34% in BIST and 1.06% in shift (estimates), and the mask comparison (runs/eco_masks.txt), which finds M1 to M7 and V1 to V6 changed and every other layer equal.
The patched copy's model tests, unit benches, bench runs and own mutation run (19 of 19 caught, one equivalent mutant listed) pass in CI (verification, Window peak).

Release runs
============

With signoff/pending empty, both configurations were run whole with ``--release`` on commit 1e957d1, whose design is that of 4300192, and every recorded figure lay within its bound::

   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       14 of 14 items passed, 202 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dunker_rm_eco: 31 passed; not applicable: antenna, levels, faults

   figures: ... synth_cells=35354 ... cell_area_um2=7096.5 wire_length_um=3.4322e+05 power_mw=180.11
            period_ns=1.111 setup_slack_ns=0.1015 hold_slack_ns=0.008125 timed_endpoints=63721 ...

Each whole run took about 18 minutes.

Clean rebuild
=============

``make signoff`` then ran in a new clone of commit 8adc4b4 with no build folder and no tags, and rebuilt the 1.1 base to GDS, its whole sign-off, own checks and hand-off views, then the patched copy, its synthesis, the ECO stage, the ECO's whole sign-off, own checks, hand-off views and new-path report, in 51.5 minutes with exit status 0::

   build/flow/final.def: OK
   build/flow/final.gds: OK
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_eco: 30 passed; not applicable: lock, antenna, levels, faults
   eco scan shift: PASS, 7 of 7 used spare flops of eco/record.csv shifted through
   masks: PASS, 13 of 48 layers differ, each within M1-M7 V1-V6
   eco paths eco func ss: PASS, ... worst setup slack 139.9 ps through spare_r0c3_invx1_13/Y

The clone has no lock folder beside it, so ``lock`` had nothing to compare there; it passed in the record and release runs.
The ECO record, the ECO's final DEF and GDS, and the base's final DEF and GDS are byte for byte those of the build that the record and release runs judged.
Of the 115 figures of the base's report and the 120 of the ECO's, only the RTL simulation's own run time differed.
The commits after 8adc4b4 up to the release changed documents and a comment of eco/binding.txt only.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean rebuild
   * - setup at SS, func and mbist; shift
     - +101.5 ps; +5,711.8 ps
     - +101.5 ps; +5,711.8 ps
   * - hold at FF; at SS
     - +8.1 ps; +26.9 ps
     - +8.1 ps; +26.9 ps
   * - cells after synthesis; placed; cell area
     - 35,354; 45,467; 7,096.5 um2
     - 35,354; 45,467; 7,096.5 um2
   * - power; drop func VDD, VSS
     - 180.1 mW; 2.16%, 2.51%
     - 180.1 mW; 2.16%, 2.51%
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 216
     - 0, 0, 0, 0; 216
   * - spares used, masks changed
     - 82; M1 to M7, V1 to V6
     - 82; M1 to M7, V1 to V6
   * - worst new path, setup at SS; hold at FF
     - +139.9 ps; +29.5 ps
     - +139.9 ps; +29.5 ps
   * - drop in BIST, shift
     - 2.34%, 1.06%
     - 2.34%, 1.06%

Not checked
===========

- Gate-level simulation ran every bench run on the patched synthesis and the ECO netlist in sign-off, but no ATPG was run.
- The DRC deck sampled 47 of the 231 windows of the ECO layout, as on release 1.1.
- The reach of the spares left after the change is reported but held to no limit (36.6 um for ``OAI21x1`` near the register block).
- Figures of drop, power and macro paths rest on the abstract SRAM models and are estimates.
