===========
Worst paths
===========

The worst paths of the routed design of commit 86b39eb (the RTL of commit 763d647), by mode, with setup at SS and hold at FF.
Slacks in the first table are sign-off's, from its whole run with ``--record`` (`whole sign-off, closure <signoff_closure.rst>`_).
The paths come from ``make worst-paths`` (scripts/worst_paths.tcl), which times the final database in the layout tool with the mode's constraints and the hand-off SPEF, extracted with sign-off's rules and equal to sign-off's parasitics.
That timer reads setup 2.8 ps better and hold 0.1 ps better than sign-off on the same paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Worst setup path
     - Hold at FF
     - Worst hold path
   * - func
     - +54.4 ps
     - ``res_ready`` to ``u_reporter.fifo_count[3]``
     - +9.3 ps
     - ``reg_addr[2]`` to ``u_reg_front.link_addr[0]``
   * - mbist
     - +54.4 ps
     - the same path, which case analysis leaves timed in mbist
     - +9.3 ps
     - the same path
   * - shift
     - +5,678.6 ps
     - ``u_rsp_ingress.signature[12]`` to ``scan_out[2]``
     - +9.3 ps
     - the same path as in func

Setup in func and mbist
=======================

The result-ready input gets 500 ps of the 1,111 ps cycle outside the block.
Within the block it decides the pop of the result FIFO, which fans out to the count and to the select of every output bit::

   500.0  812.2 v input external delay
    86.0  899.4 v input4566/Y (HB3xp67_ASAP7_75t_R)
    24.4  967.1 ^ _37893_/Y (OR2x6_ASAP7_75t_SL)
    24.5 1025.3 v _37908_/Y (INVx8_ASAP7_75t_R)          fanout 24
    48.8 1074.1 v rebuffer1587/Y (BUFx12f_ASAP7_75t_R)   fanout 44
    56.8 1130.9 ^ _60921_/CON (FAx1_ASAP7_75t_R)
    60.9 1236.1 ^ _60926_/Y (XOR2x2_ASAP7_75t_R)
   -22.7 1322.4   library setup time
          57.2   slack (MET)

The port's own buffer is a delay cell (86 ps), put there by hold repair for the short path from ``res_ready`` to ``res_valid``, whose minimum delay of zero counts from the mean clock arrival.
That delay sits on every path from the port, the long ones too.
Hold repair on the short branch alone, after the port buffer, would give those 86 ps back to setup, and is what would be tried next.
The slack of this path moves with placement: it read +51.9 ps at commit 1d808d2 and +104.0 ps at commit 86888b6, when the port buffer was a plain one.

In mbist the BIST paths come next: ``u_mbist_ctrl.access_data`` through four levels of buffers, with 27 to 41 loads each, to ``wdata_in[58]`` of payload lane 6, at +301.9 ps.
Into the macros in func the worst is +133.4 ps (the write address of payload lane 3 from the slot pool's free map), and out of the macros +812.0 ps, so the 70 ps by which the macros are clocked early binds nowhere.

Setup in shift
==============

Every path has a 10 ns cycle.
The worst ends at a scan output, whose budget takes 40% of the cycle outside the block, and still keeps 5.7 ns.

Hold in every mode
==================

The worst hold path is the same in the three modes, a register-port address bit into the ``clk_reg`` request holding register::

    41.3   41.3   clock network delay (propagated)
     0.0   41.3 v input external delay
    14.9   56.5 v input4540/Y (HB1xp67_ASAP7_75t_R)
    14.6   71.1 v _62716_/Y (AO32x1_ASAP7_75t_R)
    48.9   48.9   clock network delay (propagated)
     8.0   56.9   clock uncertainty
     4.8   61.7   library hold time
           9.4   slack (MET)

The minimum input delay is zero from the mean arrival of the small ``clk_reg`` tree, and the capture register sits 7.6 ps after that mean.
The flow's hold margin is 10 ps, and the slack at sign-off is 9.3 ps.
A larger hold margin in the flow would raise it at the cost of more hold cells; at commit 86888b6 a margin of 13 ps added 400 hold cells and left the worst path of that design where it was (`hold cells <hold_cells.rst>`_).

Interfaces in func
==================

Each interface's worst path in func, in the layout tool's timing with sign-off's parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Setup at SS
     - Path
     - Hold at FF
     - Path
   * - rsp
     - in
     - +195.8
     - ``rsp_valid`` to the clock-gate enable of stage 0, lane 3
     - +25.3
     - ``rsp_data[488]`` to ``lane_q[40]`` of stage 0, lane 7
   * - exp
     - in
     - +107.5
     - ``exp_valid`` to the enable of the input clock gate
     - +24.5
     - ``exp_data[246]`` to ``push_data[246]``
   * - exp
     - out
     - +292.5
     - ``exp_ready`` register to its port
     - +50.3
     - the same
   * - res
     - in
     - +57.2
     - ``res_ready`` to ``fifo_count[3]``
     - +32.9
     - ``res_ready`` to ``res_valid``
   * - res
     - out
     - +330.0
     - ``res_data[62]`` register to its port
     - +36.6
     - ``res_data[30]`` register to its port
   * - reg
     - in
     - +2,629.1
     - ``reg_req`` to ``link_request``
     - +9.4
     - ``reg_addr[2]`` to ``link_addr[0]``
   * - reg
     - out
     - +2,697.1
     - ``reg_rdata[5]`` register to its port
     - +51.7
     - ``reg_ack`` register to its port

The valid inputs of the response and expected interfaces end at clock-gate enables, whose clock arrives well before the registers' (the expected input gate at 74 ps at SS against a register mean of 290 ps), so their 445 and 555 ps budgets leave them 108 to 196 ps.

All paths into and out of the macros rest on their typical-only views with 10% derate, so those slacks are estimates.
