===========
Release 2.0
===========

Release 2.0 is a new layout of the release 1.2 function in the same die, core, pins and pin order, closed at 1.0 ns and signed off in both speed grades.
Its layout comes from commit 2fdbab5; the later commits of the release change documents, run records and the own BIST drop run's clock, and leave the layout as it was.

Sources
=======

The release 1.2 patches were folded into rtl/, the model, the testbench and the unit benches (commit b24ac51), and the testbench then equalled the locked one.
Two RTL changes followed, each for a path of the 1 GHz timing (`the 1 GHz grade <timing_1ghz.rst>`_): a late select on ``res_ready`` in the result FIFO and one input clock gate per expected lane.
The synthesized netlist is proven equal to the release 1.2 RTL with all 9,717 registers paired by name (`equivalence with release 1.2 <equiv_release_1.2.rst>`_).
The locked testbench passes every run at 1.111 ns in dunker_rm and at 1.0 ns in dunker_rm_1g, whose design description build/design_1g.json gives each run ``+period_ns=1.0``.

Release 1.2 was built once from its tag, commit 66f46c2, in a clone of its own with an empty build folder, by ``make eco-final``.
Its base matched runs/release_1.1_checksums.txt in that build, and the checksums of its final ECO DEF and GDS are in runs/release_1.2_checksums.txt.

Sign-off
========

Both configurations ran whole on the layout of commit 2fdbab5, first with ``--record`` (commit 4aaaa3f took their rows into runs/signoff.csv) and then with ``--release`` on commit 2991f89, with signoff/pending empty; the release runs' ``record`` check found all 20 figures of each within 2% of the recorded ones, and their figures below equal the record runs'::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dunker_rm_1g: 30 passed; not applicable: frozen, antenna, levels, faults     (--release)
   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults        (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 900 MHz
     - Release 1.2
   * - setup at SS, func and mbist
     - +55.0 ps
     - +166.0 ps
     - +101.5 ps
   * - setup at SS, shift
     - +5,708.7 ps
     - +5,708.7 ps
     - +5,711.8 ps
   * - hold at FF; at SS
     - +12.5 ps; +26.2 ps
     - +12.5 ps; +26.2 ps
     - +8.1 ps; +26.9 ps
   * - port-register skew; register clock-pin slew at TT
     - 10.1 ps; 28.2 ps
     - 10.1 ps; 28.2 ps
     - 12.2 ps; 27.4 ps
   * - power at TT, workload; leakage (estimates)
     - 200.4 mW; 2.48 mW
     - 180.5 mW; 2.48 mW
     - 180.1 mW; 2.48 mW
   * - drop in func, VDD; VSS (estimates)
     - 2.43%; 2.78%
     - 2.19%; 2.50%
     - 2.16%; 2.51%
   * - cells after synthesis; placed; cell area
     - 35,364; 44,668; 7,098.5 um2
     - the same layout
     - 35,354; 45,467; 7,096.5 um2
   * - wire length
     - 338,719 um
     - the same layout
     - 343,223 um
   * - lines and branches covered; mutants
     - 99.6%, 99.1%; 30 of 30, 20 of 20
     - 99.6%, 99.1%; 30 of 30, 20 of 20
     - 99.6%, 99.1%; 30 of 30, 20 of 20

The worst setup path at SS in the 1 GHz grade runs from the slot pool's free map into the pending queue's count (``u_slot_pool.free[1]`` to ``u_pending_queue.count[7]``), a path that the plan did not list; the plan's paths stand at +79.4 ps (``res_ready``), +64.2 ps (``exp_valid``) and +109.9 ps (window count) in ``make worst-paths``.
The power rose by 11% with the clock, as the plan expected, and the drop on VSS reached 2.78% against the plan's 2.8%, so the upper-layer remedy over the macro rows was not needed.
The SLVT share is 0.7% of cells.

Own checks
==========

``make -k checks`` on the final database passed: scan shift through all 16 chains (9,877 flops, longest 654), the four-state reset of the synthesized and final netlists, utilization 57.5% at the floorplan with spares and taps (56.6% without the spares) against the 56% that set the outline, SLVT 0.7%, the clock tree at SS, TT and FF, drop in BIST 2.59% and in shift 1.15% with the 1 GHz constraints and 3.34 mW a macro, the macro outputs and the spare check (1,406 spares; near the register block 38 unused flops and 337 gates within 30 um).
``make equiv-final`` proved the final netlist equal to the RTL, and CI proves the synthesized and placed netlists.
The hold census is in `hold cells of release 2.0 <hold_2.0.rst>`_ and the spare trial in runs/eco_trial.txt.

Hand-off
========

``make handoff`` wrote and checked every view of both grades (32 checks, all PASS), among them the Liberty models of each mode, grade and corner, the self-contained SDC of each mode and grade, and the scan and BIST descriptions; the LEF's pins and outline equal release 1.2's.

Clean rebuild
=============

``make signoff`` ran in a fresh clone of commit c84aad8 with an empty build folder, outside the shared tree so that the lock check had nothing to compare, and exited 0 after 43.7 minutes.
Its final DEF and GDS were byte for byte those that the release runs judged, and their checksums stand in runs/release_2.0_checksums.txt, which the ECO stage of a later metal-only change checks its rebuilt base against.
Both configurations gave SIGNOFF PASS (29 passed, with ``lock`` not applicable), and of the 115 figures of each run only the RTL simulation time differed from the release runs.
The own checks, ``make equiv-final``, ``make equiv-release`` (all 9,717 registers paired and proven equal) and every hand-off check passed in the same run.
