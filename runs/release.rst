===========
Release 1.0
===========

Release 1.0 is the design of commit 86b39eb, whose figures stand in runs/signoff.csv since the closure run (`whole sign-off, closure <signoff_closure.rst>`_).
The commits after it up to the release changed documents, run records and tools/README.rst only.

Release run
===========

``signoff run signoff/dunker_rm.toml --release`` on commit 15a11e7, with signoff/pending empty, gave SIGNOFF PASS in 13.5 minutes.
With the release bars the record check is judged too, and every recorded figure lay within its bound::

   PASS  bench        15 of 15 items passed, 127 s
   PASS  slack        54 of 54 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  drc          3 of 3 items passed, 357 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  sdc          30 of 30 items passed, 806 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults

   record setup_slack_ns | 0.054385, recorded as 0.054385 (within 0.0222)
   record hold_slack_ns  | 0.009283, recorded as 0.009283 (within 0.0222)

Clean rebuild
=============

``make signoff`` then ran in a new clone of commit 6ef916b with no build folder, and rebuilt synthesis, the flow to GDS, the whole sign-off, the project's own checks and the hand-off views in 19.4 minutes, with exit status 0::

   SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   macro outputs: PASS, 1216 read-data pins of 19 macros drive 1216 flop data pins, with nothing but wire between
   clock tree tt: PASS, skew over flops and macros 80.4 ps on clk_core and 1.9 ps on clk_reg, macro clock-pin slew 41.9 ps
   ir drop mbist: PASS worst 2.33% of 0.70 V (VSS, fakeregfile_128x64), limit 3% per rail

Its final DEF and GDS are byte for byte those of the build that the closure and release runs judged, and each figure of the README's table came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean rebuild
   * - setup slack at SS, func and mbist; shift
     - +54.4 ps; +5,678.6 ps
     - +54.4 ps; +5,678.6 ps
   * - hold slack at FF; at SS
     - +9.3 ps; +26.4 ps
     - +9.3 ps; +26.4 ps
   * - port-register skew, register clock-pin slew at TT
     - 7.8 ps, 27.4 ps
     - 7.8 ps, 27.4 ps
   * - macro clock-pin slew at TT
     - 41.9 ps
     - 41.9 ps
   * - accepted and matched a cycle, latency, BIST cycles
     - 1.0, 1.0, 7, 4,498
     - 1.0, 1.0, 7, 4,498
   * - cells after synthesis, placed
     - 35,222, 43,974
     - 35,222, 43,974
   * - die, utilization at the floorplan, SLVT share
     - 21,219 um2, 56.5%, 0.2%
     - 21,219 um2, 56.5%, 0.2%
   * - scan chains, longest, flops
     - 16, 643, 9,710
     - 16, 643, 9,710
   * - static drop, func VDD and VSS; BIST; shift
     - 2.58%, 2.59%; 2.33%; 1.06%
     - 2.58%, 2.59%; 2.33%; 1.06%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - lines and branches covered, mutants caught
     - 99.6%, 99.1%, 30 of 30 and 20 of 20
     - 99.6%, 99.1%, 30 of 30 and 20 of 20

Only the RTL simulation's own run time differed (0.47 s against 0.63 s), which is no figure of the design.
Every hand-off check passed in the rebuild, and CI's ``.ci/run`` passed in a fresh clone of commit 62189ba, which holds the same design and checks.

What the release leaves open is listed in the README and in the sign-off record: the abstract memories behind every macro figure, the sampled DRC windows, the assumed 50 um feed lattice, and the setup path from ``res_ready``, which keeps +54.4 ps.
