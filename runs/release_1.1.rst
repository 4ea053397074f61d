===========
Release 1.1
===========

Release 1.1 is the design of commit 7b661cb: release 1.0's RTL with spare cells in the base layers and the hold fix on the ``res_ready`` branches (`spare cells <spares.rst>`_, `branches of res_ready <res_ready.rst>`_).
Its figures stand in runs/signoff.csv since the whole sign-off run with ``--record`` on that commit, which gave SIGNOFF PASS (29 passed).
The commits after it up to the release changed documents, run records, the README picture and tools/README.rst only.

Release run
===========

``signoff run signoff/dunker_rm.toml --release`` on commit 6268511, with signoff/pending empty, gave SIGNOFF PASS in 17 minutes, and every recorded figure lay within its bound::

   PASS  slack        54 of 54 items passed, 161 s
   PASS  sdc          30 of 30 items passed, 969 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults

   figures: ... cell_area_um2=7096.5 ... power_mw=180.11 period_ns=1.111 setup_slack_ns=0.10319
            hold_slack_ns=0.008154 timed_endpoints=63700 ...

Clean rebuild
=============

``make signoff`` then ran in a new clone of commit 318ddd0 with no build folder, and rebuilt synthesis, the flow to GDS with the spare stage, the whole sign-off, the project's own checks and the hand-off views in 23.3 minutes, with exit status 0::

   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   utilization: PASS 57.3% at the floorplan (3_spares.def), target 56 +- 2%
   scan shift: PASS, 853 bits through each of 16 chains (9862 flops, longest 653) at 10 ns, every bit out intact after its chain's length
   clock tree tt: PASS, skew over flops and macros 73.2 ps on clk_core and 0.6 ps on clk_reg, macro clock-pin slew 42.8 ps
   ir drop mbist: PASS worst 2.34% of 0.70 V (VDD, fakeregfile_64x64), limit 3% per rail
   spares: PASS

The clone has no lock folder beside it, so the ``lock`` check had nothing to compare there; it passed in the record and release runs.
Its final DEF and GDS are byte for byte those of the build that the record and release runs judged, and of the 115 figures in sign-off's report only the RTL simulation's own run time differed (0.80 s against 0.55 s).
All 20 hand-off checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean rebuild
   * - setup slack at SS, func and mbist; shift
     - +103.2 ps; +5,713.6 ps
     - +103.2 ps; +5,713.6 ps
   * - hold slack at FF; at SS
     - +8.2 ps; +26.8 ps
     - +8.2 ps; +26.8 ps
   * - port-register skew, register clock-pin slew at TT
     - 12.2 ps, 27.4 ps
     - 12.2 ps, 27.4 ps
   * - macro clock-pin slew at TT
     - 42.8 ps
     - 42.8 ps
   * - accepted and matched a cycle, latency, BIST cycles
     - 1.0, 1.0, 7, 4,498
     - 1.0, 1.0, 7, 4,498
   * - cells after synthesis, placed; cell area
     - 35,222, 45,467; 7,096.5 um2
     - 35,222, 45,467; 7,096.5 um2
   * - die, utilization at the floorplan with and without spares, SLVT share
     - 21,219 um2, 57.3% and 56.5%, 0.3%
     - 21,219 um2, 57.3% and 56.5%, 0.3%
   * - scan chains, longest, flops
     - 16, 653, 9,862
     - 16, 653, 9,862
   * - static drop, func VDD and VSS; BIST; shift
     - 2.16%, 2.51%; 2.34%; 1.06%
     - 2.16%, 2.51%; 2.34%; 1.06%
   * - power at TT
     - 180.1 mW
     - 180.1 mW
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - lines and branches covered, mutants caught
     - 99.6%, 99.1%, 30 of 30 and 20 of 20
     - 99.6%, 99.1%, 30 of 30 and 20 of 20
   * - spares, farthest row point from a spare flop and from a spare NAND
     - 1,250 and 144 ties, 27.7 um, 25.6 um
     - 1,250 and 144 ties, 27.7 um, 25.6 um

What the release leaves open is listed in the README and in the sign-off record: the abstract memories behind every macro figure, the sampled DRC windows, the assumed 50 um feed lattice, the hold slack of +8.2 ps at FF under the flow's margin, the reach of the spares along the wires, and the metal-only change steps, which have not been run.
