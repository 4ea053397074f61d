===================================
Release 4.0 against release 3.1
===================================

Release 4.0 changes one thing: each of the 37 macro clock pins (``rclk`` and ``wclk`` of the 18 register files, ``clk`` of the log RAM) is driven by a clock gate of its own, ``macro_clock_gate`` (rtl/macro_clock_gate.sv, one ``ICGx8DC_ASAP7_75t_SL``), enabled by the port's own enable after the BIST mux (``macro_read``, ``macro_write``, ``macro_enable``), with ``scan_en`` on its test enable.
Release 3.1 (tag v3.1) clocks the macros with ``clk`` directly.

What is proved, and how
=======================

Two checks together give: release 4.0 is release 3.1 with each macro clock pin gated by that port's own enable.

``make equiv-release``
   A copy of the synthesized netlist in which each of the 37 gates is a plain connection of its CLK to its GCLK (``EQUIV_TRANSPARENT`` of tools/equiv.sh, which also requires that there are exactly 37) is proved equal to the RTL of tag v3.1, register by register in the checker's strict mode: every register pairs with release 3.1's and is equal at its data and enable from any state, and every output port bit and every input pin of the 19 macros, clock pins included, is equal.
   So apart from the gates nothing changed, down to the enable, address and data pins of the macros.
``make check-macro-gates``
   scripts/macro_gates.py reads the netlist and the cell libraries and checks that every macro clock pin is driven by one ``ICGx8DC_ASAP7_75t_SL`` that drives nothing else; that its CLK comes from the port ``clk_core`` and its SE from the port ``scan_en`` through buffers and inverters alone, with an even number of inverters; that its ENA is the same signal as the macro's enable pin of that port (``ren_in`` for ``rclk``, ``wen_in`` for ``wclk``, ``ce_in`` for ``clk``): the same net, or nets joined only by buffers and inverters, with as many inverters on either way; and that there are 37 such gates and no other instance of the cell.
   It also checks that every sequential cell beneath each enable is clocked from ``clk_core``, so no gate samples an enable from the register clock's domain.
   An enable that moves to an earlier signal that covers the port's enable fails the check, with a note that it is a difference to prove on its own.

The equivalence cannot see the gates, since they are made wires; the structural check does not look at anything but the gates.
The first says that every macro pin of release 4.0 carries release 3.1's signal but for the clock, and the second that each clock pin carries ``clk_core`` gated by the signal on the enable pin of its port.
``make equiv-synth`` proves the same netlist, gates as they are, equal to the release 4.0 RTL, so the statement holds of the RTL too.

The placed and final netlists have the same pair: ``make equiv-layout-release`` and ``make equiv-final-release`` prove the placed and the final netlist, gates made wires, equal to release 3.1 with ``scan_en`` held at 0 and registers free (as ``equiv-layout`` does against the release 4.0 RTL), and ``check-macro-gates`` checks the gates of the synthesized netlist and of each of ``5_detail_place.v`` and ``final.v`` that exists.
``make signoff`` runs ``equiv-final-release`` and ``check-macro-gates`` for each layout and ``equiv-release`` and ``equiv-release-1.2`` once, and ``make ci`` runs ``check-macro-gates`` and its selftest after placement.

Results
=======

Synthesized netlist of the working tree with the gates (35,109 cells, 95 clock gates of which 37 are the macros'), the placed and final netlists of the 2:1 layout built from it, and the RTL of tag v3.1 (e86f943); 4 threads.
The table's runs are on the 2:1 layout. On the square, ``equiv-layout``, ``equiv-final``, ``equiv-final-release`` and ``check-macro-gates`` of its placed and final netlists passed as well (37 of 37 gates), on the layouts of runs/release_4.0_checksums.txt.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
     - What was compared
   * - ``make equiv-release``
     - pass: all 9,717 registers pair with release 3.1's and are proven equal
     - 17.4 s (proof 14.1 s, 1.5 GB)
     - 9,717 registers, 115 output port bits, 2,685 macro input pins (all of the 19 macros'), 58 clock gates of flops on each side as enables, 37 macro gates made wires
   * - the same without the gates made wires
     - fail, as it must: the 37 macro clock pins differ, the checker's suspect cell is ``u_pending_queue.u_lane0.u_read_gate.u_icg``
     - 37 s
     - shows that the macro clock pins are compared
   * - ``make equiv-release-1.2`` (release 1.2's RTL, tag v1.2 with its RTL patch)
     - pass: all 9,717 registers pair with release 1.2's
     - 19.2 s (proof 15.2 s)
     - 49 clock gates in release 1.2, 58 in the netlist, as in release 2.0's record
   * - ``make equiv-synth`` with ``EQUIV_THREADS=4``: the netlist, gates as they are, against the release 4.0 RTL
     - pass
     - 9.6 s
     - 9,812 stores on each side: 9,717 registers and 95 clock gate latches
   * - ``make equiv-layout-release``: placed netlist, gates made wires, against release 3.1
     - pass (mode replace, ``scan_en`` = 0)
     - 10.3 s (proof 9.5 s)
     - 99 output port bits (``scan_out`` taken off), 2,685 macro input pins; the netlist's 9,953 stores hold the spare flops
   * - ``make equiv-final-release``: final netlist (routed, after the hold repair), gates made wires, against release 3.1
     - pass (mode replace, ``scan_en`` = 0)
     - 13.0 s (proof 11.4 s)
     - as above
   * - ``make check-macro-gates``
     - pass on ``build/synth/dunker_rm.v``, ``build/flow/5_detail_place.v`` and ``build/flow/final.v``
     - 14.9 s for the three
     - 37 of 37 pins, 5 enable signals, 163 clock pins beneath the enables, all from ``clk_core``; in the final netlist each gate's CLK comes through the 4 buffers of its branch of the tree

The 576 bits of the input register ``u_exp_ingress.push_data`` are paired under the reference's cell names (``_7443_[0]`` as ``u_exp_ingress.push_data[0]`` and so on): release 3.1's RTL writes them in a generate loop as nine 64-bit slices, whose cells the pairing script cannot name bit by bit.
The checker paired them by their logic, and each pair is proven equal.

The placed netlist keeps each ENA on the macro's enable signal through the repair buffers: a gate's ENA and the macro's pin hang on different nets of one buffer tree (for example ``_11260_`` through 1 buffer and through 3 buffers and 2 inverters), and ``scan_en`` reaches the SE pins through the scan enable tree of buffers and inverter pairs.

Failing cases
=============

``make equiv-release-selftest`` synthesizes the release 4.0 RTL with tests/cases/equiv_release/read_enable_tied.patch, which ties the read enable pin of each payload register file high beside its gate (the gate alone would then do the enabling), and compares it with release 3.1, gates made wires.
It must fail and name the nine pins listed in read_enable_tied.ports.
It failed as required in 55 s (synthesis of the copy 5 s, proof 48 s) and named exactly those nine::

   release 3.1 comparison failed: 9 registers and ports named below
   port       u_payload_store.u_lane0.u_macro.ren_in  differs
   ...
   equiv-release-selftest: PASS, the tied read enables fail with their 9 macro pins named

``make equiv-release-1.2-selftest`` keeps release 2.0's case against release 1.2 (ten_events): it failed as required in 99 s and named all 71 changed registers among 101 lines.

``make check-macro-gates-selftest`` writes nine bad copies of the synthesized netlist with tests/cases/macro_gates/cases.py, by instance and pin names, and one unchanged copy, which must pass; each bad copy must fail with the line the case states.
It then synthesizes the release 4.0 RTL with tests/cases/macro_gates/enable_before_mux.patch, which enables the record write gates with the functional ``write`` from before the BIST mux, and the check must fail on all nine write gates.
It passed in 81 s (the same cases on the placed netlist, ``MACRO_GATES_SELFTEST_NETLIST=build/flow/5_detail_place.v``, in 103 s):

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - First line of the check
   * - enable_swapped
     - lane 3's payload read gate takes the lane's write enable
     - ``u_payload_store.u_lane3.u_read_gate.u_icg takes its enable ENA from net _11260_ ... not the same signal``
   * - enable_other_lane
     - lane 5's record write gate takes the write enable of lane 5 of the payload store
     - ``u_pending_queue.u_lane5.u_write_gate.u_icg takes its enable ENA from net _11260_ ...``
   * - gate_missing
     - the log RAM's gate removed, its clock pin on ``clk_core``
     - ``u_event_log.u_log.u_macro/clk is driven by port clk_core, not by a ICGx8DC_ASAP7_75t_SL``
   * - gate_shared
     - lane 2's record read gate also clocks the write port
     - ``... u_read_gate.u_icg drives u_pending_queue.u_lane2.u_macro/wclk ... beside .../rclk``
   * - wrong_cell
     - lane 7's payload write gate is an ICGx4DC
     - ``u_payload_store.u_lane7.u_macro/wclk is driven by ... (ICGx4DC_ASAP7_75t_SL)``
   * - test_enable_tied
     - SE tied low
     - ``... takes its test enable SE from constant 0``
   * - clock_from_gate
     - a gate clocked from the capture gate's output
     - ``... takes its clock CLK from u_pending_queue.u_capture_gate.u_icg/GCLK``
   * - extra_gate
     - a 38th gate of the cell, clocking a register flop
     - ``u_extra_gate.u_icg is a ICGx8DC_ASAP7_75t_SL in front of no macro clock pin``
   * - enable_crossing
     - a payload read enable, pin and gate alike, from a flop of ``clk_reg``
     - ``the enable ... rests on u_reg_front.link_addr[0] ..., whose CLK comes from clk_reg``
   * - enable_before_mux (RTL)
     - record write gates enabled before the BIST mux
     - ``macro clock gates of dunker_rm.v: FAIL, 9 faults``

The payload lanes share one read and one write enable net, and so do the record lanes, so a gate moved to another lane's enable of the same memory and port is the same signal and not a fault; the two enable cases move a gate to another port's or another memory's enable.

The enable_before_mux netlist passes the comparison with release 3.1 (all 9,717 registers paired and proven, 14.6 s): with the gates made wires the comparison cannot see which enable a gate takes, and that is what the structural check is for.

What these leave out
====================

- **That a macro ignores a clock edge while its port enable is low.** Release 3.1's macros see every edge of ``clk_core``, and release 4.0's only the edges where the port's enable is high (or ``scan_en`` is high, when the gate passes every edge and the macro is clocked as in release 3.1).
  The two act alike only if an edge with the enable low changes neither the memory nor the read output.
  That is a property of the macro, not of the netlist; the equivalence compares the macros at their pins and cannot prove it.
  The macros' Liberty states no function.
  The simulation models that the benches and sign-off use (tb/macros/) have it by their code: a write port writes only ``if (wen_in)``, a read port loads ``rdata_out`` only ``if (ren_in)``, and the log RAM acts only ``if (ce_in)``.
  A real memory's data sheet would have to say the same.
- **The gates' timing and glitch-freedom.** Every run above uses ``control_rule: off``, so no pulse on a clock is looked for.
  ``ICGx8DC`` is a latch gate (``latch_posedge_precontrol``), glitch-free when ENA and SE meet its setup and hold to CLK.
  That is left to timing: sign-off's slack check, which times gating checks in every mode at every corner, its clocks check, and the project's clock tree check, which holds the macro clock pins' slew to 60 ps at TT.
  The flow places each gate beside its macro's pin and ends the tree at it (flow/clock_tree.tcl).
- **Clock gating across clocks.** With ``control_rule: off`` the checker does not look at crossings.
  check-macro-gates covers the gates' own part: each gate's clock is ``clk_core``, and every sequential cell beneath its enable (163 clock pins in all) is clocked from ``clk_core``, with no input port beneath.
  Sign-off's crossings check covers the rest of the netlist.
- **Scan capture.** The layout comparisons hold ``scan_en`` at 0, and the synthesized netlist has no scan chains, so what the macros see in a capture cycle of a scan test (gated by enables loaded through the chains) is not compared.
  In shift, SE passes every edge, as in release 3.1.
- **Power-up in four states.** The release comparison is two-valued, from any state of the paired registers, with the gate latches among the free stores.
  How a simulator carries an unknown enable through a gate before reset (an unknown clock edge at the macro, where release 3.1 had a known edge and an unknown enable) is not compared; sign-off's gatesim runs start from random states and from all ones.
- The gates made wires are taken to be the 37 gates that check-macro-gates finds; the comparison itself only counts the instances of the cell.

Covered by simulation elsewhere, with the models above (so none of it tests a real memory):

- sign-off's bench check runs every test of the locked testbench on the release 4.0 RTL, and its gatesim check the bench on the synthesized and final netlists, from three random starts and from all ones; a pass there shows the testbench's exact cycle figures (latency, storage, event cycles, counters) holding with the gated macros as far as its tests reach, the ``mbist`` and ``mbist_fault`` tests with BIST through the gates;
- the unit benches of the pending queue, the payload compare and the control group include the gate (tests/unit/\*.f);
- the cycle-identity simulation being written beside this (release 3.1 against release 4.0 on the locked testbench) compares the two releases cycle by cycle at the ports, which is the closest test of the first point above; it too rests on the models.

None of these simulations uses timing, so they do not cover glitches, and none of them was run for this record.
