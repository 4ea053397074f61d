===========
Release 3.1
===========

Release 3.1 keeps the layouts, RTL and constraints of release 3.0.
It adds three tests to the testbench, measures power at four workloads, corrects the flow's drop estimate at placement, holds the own drop check in BIST and shift against sign-off, and writes the record of figures met again.

The empty record
================

The release 3.0 commit deleted every line of doc/signoff_record.rst.
The version before it held release 2.0's record alone, and the square's section was never committed: the rewrite that was to add it had left the file empty in the working tree, and the release commit took every tracked change with it.
Nothing read the documents, so the release landed that way.
``make docs-check`` now reads the README, and fails when a document that it names is missing or empty, or when the record leaves out one of the configurations that have locked limits.
It runs in CI and first in ``make signoff``, and fails on tests/cases/docs_check with all three reasons::

   docs-check: 3 documents named in the README, configurations dunker_rm, dunker_rm_1g, dunker_rm_square, dunker_rm_square_1g
     doc/specification.rst is named in the README but missing
     doc/integration.rst is named in the README but empty
     doc/signoff_record.rst leaves out configuration dunker_rm_square
   docs-check: FAIL, 3 faults

On the v3.0 checkout itself it reports the empty record and all four configurations missing from it.

Sign-off
========

``make signoff`` ran in a fresh clone of commit 40e2403 with an empty build folder and an empty home folder, and took 100.0 minutes; it exited 0.
It checked the documents, built both layouts, found both equal to release 3.0's checksums, and ran the four configurations whole with ``--release`` against the committed record of figures, with signoff/pending empty::

   SIGNOFF PASS dunker_rm_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS dunker_rm_square: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   build/flow/final.def: OK
   build/flow/final.gds: OK
   build/flow_square/final.def: OK
   build/flow_square/final.gds: OK

The lock check has nothing to compare in a clone outside the project's folder and so read N/A; in the project's folder it passes (CI, which passed in a fresh clone of commit 40e2403 in 704 seconds).
Sign-off's figures equal release 3.0's: setup +55.0, +166.0, +54.6 and +165.6 ps, hold at FF +12.5 and +12.4 ps, power 200.4, 180.5, 199.9 and 180.1 mW, drop in func 2.43/2.78%, 2.19/2.50%, 2.58/2.56% and 2.32/2.30%.
Coverage is 99.62% of lines and 99.10% of branches, and 30 of 30 and 20 of 20 mutants are caught, with the twelve runs.

It then ran the own checks of each layout, the own drop check in BIST and shift in the 900 MHz grade as well, the drop check against sign-off's, the drop estimate at placement, the equivalence runs and the hand-off of each layout, and the equivalence run against release 1.2.

A first clean run, on commit 42a0018, failed the record check of dunker_rm_1g: the bench's new figures (the steady windows, the whole run and the load rates) were not yet in runs/signoff.csv, and ``make signoff`` no longer renews the record before ``--release``.
``signoff run --only bench --record`` of each configuration added them (commit fa53aed), and the clean run was started again.

Drop in BIST and shift, both grades
===================================

In the clean run, the own drop check given sign-off's ``func`` power for every instance read no lower than sign-off on either rail of either layout, at 1 GHz (``make check-ir-calibration``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Own check, VDD; VSS
     - Sign-off, VDD; VSS
   * - 2:1
     - 2.62%; 2.80%
     - 2.43%; 2.78%
   * - square
     - 2.99%; 2.65%
     - 2.58%; 2.56%

Its figures in BIST and shift in the same clean run (``make check-ir-modes``, with ``IR_GRADE=900mhz`` for the slower grade), worst window, each rail:

.. list-table::
   :header-rows: 1

   * - Configuration
     - BIST, VDD; VSS
     - Shift, VDD; VSS
   * - ``dunker_rm_1g``
     - 2.59%; 2.59%
     - 1.04%; 1.15%
   * - ``dunker_rm``
     - 2.33%; 2.34%
     - 0.96%; 1.06%
   * - ``dunker_rm_square_1g``
     - 2.87%; 2.48%
     - 1.18%; 1.07%
   * - ``dunker_rm_square``
     - 2.59%; 2.23%
     - 1.08%; 0.99%

None is over the specification's 3%, so the square's grid and feeds were not changed.

Not run
=======

- ``load_quarter`` and ``idle`` are not among the bench's runs (it allows twelve), so sign-off judges them on neither the RTL nor the netlists; they run in the power check of ``make power-sheet``.
- The power data sheet was made on the project's working build, with the same layouts and netlists, and not in the clean run.
- The remedies for idle power were estimated from the power figures and not built.
