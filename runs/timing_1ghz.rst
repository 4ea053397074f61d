==================
The 1 GHz grade
==================

The plan took the release 1.2 reports at 1.111 ns, less 111 ps, and expected three paths to miss at 1.0 ns: ``res_ready`` into the result FIFO (about -10 ps), the window count into the window entries (about -12 ps) and ``exp_valid`` into the expected input clock gate (about -4 ps).
Release 1.2 was closed at 1.111 ns, so its repair had stopped at that clock.

First run at 1.0 ns
===================

The release 1.2 sources were synthesized and laid out with the 1 GHz constraints from synthesis on (commits cec0dd9 and becc5e8, constraints/flow_1g.sdc).
Synthesis gave 35,485 cells and met its own estimate with 0 ps to spare.
Detailed placement, with ideal clocks, missed by 36.5 ps on one path, from the response input register through three full-adder cells that synthesis had used as three-input XORs of the signature hash into ``u_rsp_ingress.signature[5]``.
The clock tree and routing stages repaired it, and sign-off of the routed design in the 1 GHz configuration (``--only slack,electrical,clocks``) passed::

    func, mbist at SS   setup +60.9 ps   exp_valid -> u_exp_ingress.u_input_gate.u_icg
    func, mbist at FF   hold   +9.2 ps   u_rsp_ingress.g_stage[2].g_lane[3].lane_q[23] -> g_stage[3]

So none of the planned paths missed once the flow repaired for 1.0 ns.
Two of them carried the least setup slack, and hold stood under the flow's 10 ps margin.

Changes
=======

``res_ready``.
The result FIFO's pop, count, pointers and output data all waited for ``output_free``, which ``res_ready`` decides, and the path ran through eight cells to the output register's enable.
rtl/reporter.sv now prepares each next value for a free and for a held output register from registered state, and ``output_free`` selects last.
The FIFO keeps its eight entries and the output register, so 9 events are stored as before.

``exp_valid``.
One clock gate enabled all 585 flops of the expected input register.
The tree took its clock from high up, 166 ps ahead of the registers' mean at SS, so the enable, which ``exp_valid`` decides, had to arrive that much sooner.
rtl/exp_ingress.sv now has one gate for each 64-bit lane and one for the issue time, each placed with its flops.

The window count into the entries had 107.3 ps at SS and was left as it was.
Both changes stay within the cycle, and all 9,717 registers pair with release 1.2's and are proven equal (`equivalence with release 1.2 <equiv_release_1.2.rst>`_).

Hold at FF, under the margin, was repaired by a stage on the routed database and by the changes in `hold cells of release 2.0 <hold_2.0.rst>`_.

Results
=======

Worst setup slack at SS in func, 1 GHz, from ``make worst-paths`` with the hand-off SPEF, which equals sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Plan, from 1.2
     - First run (becc5e8)
     - RTL changes (7f96b05)
   * - ``res_ready`` into the result FIFO and output register
     - about -10
     - +40.9
     - +97.0
   * - ``exp_valid`` into the expected input clock gates
     - about -4
     - +71.5
     - +86.6
   * - window count into the window entries
     - about -12
     - +107.3
     - +75.0
   * - ``rsp_valid`` into the stage 0 clock gates
     - about +85
     - +157.5
     - +133.2
   * - slot pool into the payload macros
     - about +22
     - +77.5
     - +67.1
   * - worst of the block
     -
     - +40.9
     - +44.1, ``exp_ready`` output

The layout was then rebuilt with the final spare plan and the hold changes (commit 2fdbab5), and its figures are in the release record.
Before routing, its flow timing at SS, with scan, clock gates, 5% OCV and uncertainty in, read +57.9 ps at detailed placement (ideal clocks) and +9.2 ps after the clock tree (propagated clocks), so timing was within 5% of 1.0 ns before routing started; routing and its repairs then gave sign-off's +55.0 ps.
In that layout ``make worst-paths`` reads ``res_ready`` at +79.4 ps, ``exp_valid`` at +64.2 ps, the window count at +109.9 ps and the slot pool into the payload macros at +96.5 ps; the worst path of the block runs from the slot pool's free map into the pending queue's count.
