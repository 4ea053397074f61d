===========
Spare cells
===========

The spare cells of release 1.1 (specification, Spare cells) were inserted as a flow stage after scan replacement, and the design was taken through the flow and sign-off after each change to the plan.
Each flow run below went from the floorplan to GDS with no router or DRC violation; WNS and hold are the flow's own figures after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Spares
     - Flow WNS, hold
     - Found
   * - S1, first insertion
     - 9a94a62, before its tie nets were renamed
     - 1,214 cells, 159.3 um2, grid on the channel centres
     - +85.4 ps, +8.9 ps
     - sign-off could not read the final netlist, since each tie cell and its net had one name
   * - S2, tie nets renamed
     - df07ec7
     - the same
     - +87.7 ps, +9.2 ps
     - every check passed but ``record``; the own check found the east edge 30.4 um from the nearest spare flop
   * - S3, grid shifted
     - 8689163
     - the same, columns 3.56 um east of the channel centres
     - +73.9 ps, +7.5 ps
     - every type within 27.5 um; the review of the plan found the spare clock gate's test enable tied and too few inverters
   * - S4, review fixes
     - 1604c03
     - 1,394 cells, 169.8 um2, clock gates on the tree and ``scan_en``
     - +99.9 ps, +8.3 ps
     - sign-off's electrical check failed: setup repair after the tree had removed the buffer of ``exp_valid``
   * - S5, port nets held
     - 7b661cb
     - the same
     - +99.0 ps, +8.2 ps
     - the release design; its sign-off is in the release record

S1
==

The whole sign-off run stopped in every check that reads the netlist::

   ERROR rtl          0 of 1 items passed
         error run: yosys exited with 1: .../final.v:171620: ERROR: Cannot add cell `\spare_r0c0_tie_0'
         because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
         fail SS: 144 of 46609 loaded nets have no or partial parasitics (unrouted or open?): spare_r0c0_tie_0, ...

A Verilog netlist cannot give a cell and a net one name, so the tie nets became ``spare_<cluster>_tied_<n>``.

S2
==

Sign-off passed every check but ``record``, which compares with the figures of release 1.0 (setup +99.3 ps against +54.4 ps, cell area 7,077 um2 against 6,916.1 um2).
Structure found nothing to list among the spares, and equivalence compared every register of the synthesized netlist, the spare flops aside.

The own spare check then measured the farthest point of the rows from each spare type::

   sdfhx1_clk_core    SDFHx1_ASAP7_75t_L  ...  144    144   30.4 um  row (203.6, 32.0)
   icgx1              ICGx1_ASAP7_75t_R   ...   18     18   30.1 um  row (203.6, 32.0)
   spares: FAIL, 146 faults: misnamed tie net 144, type out of reach 2

The grid on the channel centres leaves 13 um to the west edge of the core and 25 um to the east edge, and the point on the east edge midway between two cluster rows lies beyond 30 um.
The tie-net faults came from the check's first version, which expected the old names.

S3
==

The columns moved east by as much as the channels' rows leave room for the widest cluster, 3.56 um, and every type came within 27.5 um.
In the first run of this change a cluster could take any row that was wide enough, and cluster r0c3 went 15 um north into the middle band, which the check reported as 142 cells away from their cluster; a cluster now takes only rows within its own height of its grid point.
The flow's hold slack after routing fell to +7.5 ps on a path from ``scan_in[15]``, since the spares moved the register front's chain; a hold margin of 13 ps in place of 10 ps did not raise it (+4.6 ps, with 640 more delay cells) and was not kept.

The review of the plan (design review, P1 to P7) then showed that a change using the spare clock gate would break its chain in shift, because the gate's test enable was tied low, and that one cluster could not hold an 8-bit counter.

S4
==

The spare clock gate's test enable went to ``scan_en``.
The first run of that change stopped at global placement, since a gate with a tied clock leaves its test enable unconstrained::

   Error: global_place.tcl, 32 18 unconstrained endpoints, listed in build/flow/4_unconstrained.rpt

The gate's clock therefore joins ``clk_core`` like a spare flop's, and the tree builder puts it on a leaf.
Each cluster gained 8 inverters and 2 OAI21 cells.
The whole sign-off run with ``--record`` failed one item::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: exp_valid

The buffer that ``buffer_ports`` put on ``exp_valid`` had been replaced during placement repair by one that the flow does not know as a port buffer, and setup repair after the tree removed it.
Release 1.0 had kept it by chance.

S5
==

Every port net is now marked dont_touch once the port buffers are in, so that no later repair takes a buffer away or adds one in front of it.
The final DEF has a buffer or delay cell on every signal port.

Results
=======

From ``make checks`` on the final database of S5 (``check-spares`` and ``check-utilization``)::

   1250 spares and 144 ties in 18 clusters, on a grid of 6 x 3 at 32.92 x 33.88 um, 18 of 18 clusters as planned
   type               master                 west  south middle  north   east  total   plan  farthest  at
   invx1              INVx1_ASAP7_75t_R        48     64     64     80     32    288    288   26.3 um  row (1.1, 102.5)
   nand2x1            NAND2x1_ASAP7_75t_R      24     32     32     40     16    144    144   25.6 um  row (1.1, 102.5)
   sdfhx1_clk_core    SDFHx1_ASAP7_75t_L       24     32     32     40     16    144    144   27.7 um  row (203.6, 32.0)
   sdfhx1_clk_reg     SDFHx1_ASAP7_75t_L        0      8      0      0      0      8      8   12.9 um  flop (140.0, 5.5)
   chains: 16 traced, 9862 flops, longest 653 with a limit of 720, 152 of 152 spare flops on them
   clocks: 170 spare clock pins checked for an ungated branch, 170 scan enable pins for scan_en
   spares: PASS

   stage             cells um2 spares um2  taps um2 macros um2  fill um2  core um2  util % no spares  band %
   3_scan_swap          6170.7        0.0     112.2     5337.0       0.0   20557.8    56.5      56.5     0.2
   3_spares             6340.5      169.8     112.2     5337.0       0.0   20557.8    57.3      56.5     0.9
   final                7096.5      169.8     112.2     5337.0    7057.5   20557.8    61.0      60.2    57.6

The full report is in `spare check <spare_check.txt>`_.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area, um2
   * - ``SDFHx1`` (LVT), 144 on ``clk_core`` and 8 on ``clk_reg``
     - 152
     - 55.4
   * - ``ICGx1``
     - 18
     - 4.7
   * - ``NAND2x1``
     - 144
     - 12.6
   * - ``NOR2x1``
     - 144
     - 12.6
   * - ``INVx1``
     - 288
     - 12.6
   * - ``AOI21x1``
     - 72
     - 8.4
   * - ``OAI21x1``
     - 108
     - 12.6
   * - ``AOI22x1``
     - 36
     - 5.2
   * - ``OAI22x1``
     - 36
     - 5.2
   * - ``XOR2x1``
     - 72
     - 12.6
   * - ``XNOR2x1``
     - 72
     - 12.6
   * - ``BUFx2``
     - 72
     - 5.2
   * - ``BUFx4``
     - 36
     - 3.7
   * - ``TIELOx1``
     - 144
     - 6.3
   * - total
     - 1,394
     - 169.8

The spares raise utilization at the floorplan from 56.5% to 57.3% and take 2.4% of the final cell area.
Not run: no metal-only change has been made with them.
