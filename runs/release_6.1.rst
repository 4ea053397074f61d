===========
Release 6.1
===========

Release 6.1 changes only the build.
The own checks read releases 1.2, 3.1 and 5.0 from the clone's history by their full commit IDs (scripts/release.mk) and need no tags; a commit missing from the history fails the check that needs it, naming the commit and the release.
``make signoff`` and its own checks each end with one line, PASS or FAIL with the steps that failed, and a selftest whose bad input is rejected prints PASS.
The RTL, constraints, limits and layouts are those of release 6.0 (runs/release_6.0.rst), and drop and power figures rest on the abstract SRAM models and are estimates.

Missing commit
==============

``make cycle-identity-release RELEASE_COMMIT_3.1=1111111111111111111111111111111111111111`` in the workspace exits 2 with::

   cycle-identity: FAIL, commit 1111111111111111111111111111111111111111 of release 3.1 is not in this clone's history; a clone with its history holds it (git fetch --unshallow)

With the real ID it passes.

Release runs
============

``make signoff SIGNOFF_JOBS=4`` ran on commit 2b77dad in a fresh clone with no tags, an empty build folder and an empty HOME, on a machine with no earlier build, in 106 minutes, and exited 0.
It rebuilt both layouts, found them equal to runs/release_6.0_checksums.txt, and ran the eight configurations with ``--release`` against runs/signoff.csv, four side by side.

.. code-block:: text

   dunker_rm_1g: SIGNOFF PASS dunker_rm_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square: SIGNOFF PASS dunker_rm_square: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g: SIGNOFF PASS dunker_rm_square_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm: SIGNOFF PASS dunker_rm: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g_idle: SIGNOFF PASS dunker_rm_square_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_1g_idle: SIGNOFF PASS dunker_rm_1g_idle: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_square_1g_half: SIGNOFF PASS dunker_rm_square_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   dunker_rm_1g_half: SIGNOFF PASS dunker_rm_1g_half: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   own checks: PASS
   ...
   ir_calibration selftest: PASS, its bad input is rejected as expected (ir calibration: the own drop check reads lower than sign-off for the same power)
   make signoff: PASS

At 1 GHz sign-off read the figures of the record runs of release 6.0: setup at SS +61.3 ps (2:1) and +113.0 ps (square), hold at FF +12.5 and +12.3 ps, power 195.7 and 195.4 mW, with 45,365 and 44,321 cells placed.

Beside the sign-off runs the own checks passed: cycle identity with release 3.1 in all 28 runs and the gate-edge selftest, the checks of both final databases with the drop in BIST and shift in both grades, the drop estimate, the equivalence of the placed and final netlists, the macro clock gates, the checks against release 3.1 and release 1.2 with the refill applied, and the hand-off views of both layouts.
After them the rail-stack check passed on both layouts, and the drop check against sign-off passed on both layouts in both grades:

.. list-table::
   :header-rows: 1

   * - Layout, grade
     - VDD, own; sign-off
     - VSS, own; sign-off
   * - 2:1, 1 GHz
     - 2.36%; 2.21%
     - 2.67%; 2.46%
   * - square, 1 GHz
     - 2.58%; 2.42%
     - 2.55%; 2.51%
   * - 2:1, 900 MHz
     - 2.13%; 1.99%
     - 2.40%; 2.22%
   * - square, 900 MHz
     - 2.32%; 2.18%
     - 2.30%; 2.27%

The square's VSS margin is still +0.04 points in both grades, as in release 6.0.

CI (``.ci/run``) passed on commit 2b77dad in a fresh clone with an empty HOME in 13.0 minutes, after the sign-off runs had ended.
The next commit changes the message of the pins-outline selftest, which CI runs, and was run alone (``make pins-outline-selftest``, PASS); later commits change only documents.
