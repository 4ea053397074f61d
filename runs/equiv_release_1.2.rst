===================================
Release 2.0 RTL against release 1.2
===================================

Release 2.0 must act at its ports cycle for cycle as release 1.2 does, and its RTL changes only restructure logic within a cycle.
Two modules have changed, both in commit 7f96b05:

- ``reporter``: the result FIFO's next count, pointers, output load and output data are prepared once for a free and once for a held output register from registered state alone, and ``res_ready`` selects between the two last, in front of the flops.
- ``exp_ingress``: the input register has one clock gate for each 64-bit lane and one for the issue time, in place of one gate for all 585 input flops.

Comparison
==========

The synthesized netlist of the release 2.0 RTL (commit 7f96b05) was proved equal to the RTL of release 1.2, which is the RTL of tag v1.2 with that tag's RTL patch applied and equals the RTL of commit b24ac51.
The proof is register by register: every flop of the netlist must pair with the release 1.2 register of the same name and be proven equal to it at its data and enable from any state, and every port must be equal.
Clock gates are compared as the enables of their flops, because release 2.0 gates the input register in ten groups where release 1.2 gated it in one.
How the registers are made to pair is described in the tools document (tools, Equivalence).

The command, with 4 threads::

   make equiv-release

It took 16.6 s, of which the proof took 12.8 s with a peak of 1.4 GB.
A later call finds the extracted release 1.2 RTL up to date and does not extract it again.

Result
======

::

   all 9717 registers pair with release 1.2's and are proven equal
   clock gates, which stand for the enables of their flops: 49 in release 1.2, 58 in the netlist

.. list-table::
   :header-rows: 1

   * - Block
     - Registers paired and proven equal
     - Clock gates, release 1.2
     - Clock gates, release 2.0
   * - ``u_reporter``
     - 1,127
     - 0
     - 0
   * - ``u_exp_ingress``
     - 587
     - 1
     - 10
   * - the other blocks
     - 8,003
     - 48
     - 48
   * - total
     - 9,717
     - 49
     - 58

No register is unpaired and none is paired under another name.
The flops of the input register keep their names inside the new generate loop (``u_exp_ingress.push_data[0]`` to ``[575]`` and ``push_time[0]`` to ``[8]``), because synthesis names each flop after its register and not after the loop's scope, so no rename map was needed.

Failing case
============

The case tests/cases/equiv_release/ten_events.patch makes the result FIFO of release 1.2 nine entries deep (a row ``fifo_entries[8]``, and 4-bit pointers that wrap after 8), so that with the output register it holds ten events instead of nine.
``make equiv-release-selftest`` runs the comparison against release 1.2 with this patch, which must fail and name each of the 71 registers listed beside the patch.
It failed as required in 1 min 33 s and named 83 registers:

.. list-table::
   :header-rows: 1

   * - Kind
     - Registers
     - Count
   * - unpaired, release 1.2 only
     - ``u_reporter.fifo_entries[8][0]`` to ``[63]``, ``fifo_read_pointer[3]``, ``fifo_write_pointer[3]``
     - 66
   * - differs
     - ``u_reporter.fifo_count[0]`` to ``[3]``, ``result_drop_late``
     - 5
   * - mispaired
     - six of ``u_mbist_ctrl``, ``head_valid`` and ``ahead_valid`` of ``u_pending_queue``, ``free[0]`` to ``[2]`` of ``u_slot_pool``, ``append_valid`` of ``u_window_loader``
     - 12

Lines of its summary and of the selftest::

   release 1.2 comparison failed: 83 registers and ports named below
   differs    u_reporter.fifo_count[0]
   differs    u_reporter.result_drop_late[0]
   mispaired  u_slot_pool.free[0]  (paired with u_pending_queue.head_valid[0] of the netlist)
   unpaired   u_reporter.fifo_read_pointer[3]  (release 1.2 only)
   unpaired   u_reporter.fifo_entries[8][0]  (release 1.2 only)
   equiv-release-selftest: PASS, the deeper queue fails with its 71 changed registers named

The 12 mispaired registers did not change.
Once the pairing has failed, the checker pairs some registers of like behaviour (flags of the BIST controller, and valid flags beside the slot pool's free flags) by behaviour alone, so the selftest requires the changed registers to be named and does not forbid others.
A further run, not kept as a case, moved only the FIFO's full threshold to seven entries, which keeps every register, and named ``fifo_count``, ``fifo_write_pointer``, ``result_drop_late`` and the rows of ``fifo_entries`` as differing.

Bench runs
==========

The locked testbench's runs that exercise the two changed modules are these:

.. list-table::
   :header-rows: 1

   * - Run
     - ``exp_ingress``
     - ``reporter``, output free
     - ``reporter``, output held
   * - workload
     - every record
     - yes
     - no
   * - lossy
     - every record
     - yes
     - no
   * - queue_full
     - every record, and ``exp_valid`` held while ``exp_ready`` is low
     - yes
     - no
   * - directed
     - every record
     - yes
     - no
   * - backpressure
     - every record
     - yes
     - sustained overload, and long stalls that leave nine events held
   * - resets
     - every record, and ``exp_valid`` driven during reset
     - yes
     - no
   * - registers
     - every record
     - yes
     - result drops at a stalled result port
   * - mbist
     - records before the BIST, and records offered during it that must not be taken
     - yes
     - no

The three mbist_fault runs issue no records.

Not checked
===========

- Glitches on clocks and resets are not looked for, and the clock gates are compared as enables, so the gates themselves are left to timing and to sign-off's crossing check.
- The netlist compared is the synthesized one, before scan. The placed and routed netlists are compared with the release 2.0 RTL by the flow's own equivalence checks, not with release 1.2.
- The proof rests on the restated model of the QN flop, whose pins act as the kit's.
- The bench runs listed above were not run for this record.
