====
Runs
====

One row for each run of the flow that decided something.
WNS and TNS are setup figures at SS in the flow's own timing (ideal clocks before the clock tree), in ps; hold is the worst hold slack where the stage times it.
Area is standard-cell area in um2 (macros add 5,337 um2).
Figures rest on the abstract SRAM models and are estimates.
The runs of the clock tree and routing stages that led to R7 are in their own record, as are the runs that cut the hold cells (`hold cells <hold_cells.rst>`_), the mutants runs in theirs (`mutants <mutants.rst>`_), and the first whole sign-off run, which failed on crossings and static drop, in `first whole sign-off <signoff_first.rst>`_.
The spare-cell runs of release 1.1 are in `spare cells <spares.rst>`_, the two branches of ``res_ready`` before and after its hold fix in `branches of res_ready <res_ready.rst>`_, and the release runs in `release 1.1 <release_1.1.rst>`_.
The ECO runs of release 1.2 and its release runs are in `release 1.2 <release_1.2.rst>`_; their WNS and hold are the flow's after the incremental route, or sign-off's where so marked.
The runs of release 2.0 are in `the 1 GHz grade <timing_1ghz.rst>`_, `hold cells of release 2.0 <hold_2.0.rst>`_ and `release 2.0 RTL against release 1.2 <equiv_release_1.2.rst>`_, and their sign-off figures are those of the 1 GHz configuration, dunker_rm_1g, unless a row names the 900 MHz one.
The runs of the square layout of release 3.0 are in `floorplan of the square <square_floorplan.rst>`_ and `closure of the square <square_closure.rst>`_; their sign-off figures are those of dunker_rm_square_1g.
Release 3.1 changed no layout; its runs are in `drop estimate at placement <ir_estimate.rst>`_, the `power data sheet of release 3.1 <power_sheet_3.1.rst>`_ and `release 3.1 <release_3.1.rst>`_.
The runs of release 4.0, with its macro clock gates, are in `release 4.0 <release_4.0.rst>`_, the `enable budget <gate_budget.rst>`_, `worst paths by stage <worst_paths.rst>`_, `release 4.0 against release 3.1 <equiv_release_4.0.rst>`_ and the `power data sheet <power_sheet.rst>`_.
Release 4.1 changed no layout; its runs are in `release 4.1 <release_4.1.rst>`_, `own drop check against sign-off <ir_calibration.rst>`_ and `clock tree of the square <square_clock_tree.rst>`_, whose trials stopped at the clock-tree stage.
The runs of release 5.0, which laid both layouts out again, are in `rail stacks <rail_stacks.rst>`_, `release 5.0 <release_5.0.rst>`_, whose clock-tree attempts are listed there, and the `power data sheet <power_sheet.rst>`_ beside `release 4.0's <power_sheet_4.0.rst>`_; sign-off figures of its rows are those of dunker_rm_1g and dunker_rm_square_1g.
The runs of release 6.0, which added the window refill and laid both layouts out again, are in `window refill <window_refill.rst>`_ and `release 6.0 <release_6.0.rst>`_; sign-off figures of its rows are those of dunker_rm_1g and dunker_rm_square_1g.
Release 6.1 changed only the build; its release run is in `release 6.1 <release_6.1.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - `first synthesis <first_synthesis.rst>`_
     - a317802
     - synthesis
     - -122 (estimate)
     - -27,715 (estimate)
     - not timed
     - 
     - 
     - 35,143
     - 5,386
   * - `first placement <first_placement.rst>`_
     - 46ef89f
     - detailed placement
     - -63
     - -84
     - not timed
     - 0
     - not routed
     - not recorded
     - not recorded
   * - `hash partials registered <hash_partials.rst>`_
     - 4e2e568
     - detailed placement
     - +82
     - 0
     - not timed
     - 0
     - not routed
     - 38,631
     - 6,520
   * - `clock tree and routing, R7 <clock_tree_and_route.rst>`_
     - 1ebf6ef
     - GDS
     - +73 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 46,605
     - 7,113
   * - `whole sign-off, pass <signoff_pass.rst>`_
     - 1d808d2
     - GDS, SIGNOFF PASS
     - +52 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 46,641
     - 7,098
   * - `hold cells, A1 <hold_cells.rst>`_
     - b8fb05d and changes
     - GDS
     - +66 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 5,287 hold cells
     - not recorded
   * - `hold cells, A3 <hold_cells.rst>`_
     - b8fb05d and changes
     - GDS
     - +74 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 3,746 hold cells
     - not recorded
   * - `hold cells, A5 <hold_cells.rst>`_
     - 86888b6, hold margin 13 ps
     - GDS
     - +67 (flow)
     - 0
     - +6.7 (layout tool, sign-off parasitics)
     - 0
     - 0
     - 4,162 hold cells
     - not recorded
   * - `whole sign-off, closure <signoff_closure.rst>`_
     - 86888b6
     - GDS, SIGNOFF PASS
     - +104 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 43,901
     - 6,874
   * - `whole sign-off, closure <signoff_closure.rst>`_
     - 86b39eb, event log capture gated
     - GDS, SIGNOFF PASS
     - +54 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 43,974
     - 6,916
   * - `DRC draws <drc_draws.rst>`_
     - 86b39eb
     - drc only, nine seeds
     - 
     - 
     - 
     - 
     - 0 judged
     - 
     - 
   * - `release 1.0 <release.rst>`_
     - 15a11e7 (release run), 6ef916b (clean rebuild)
     - GDS, SIGNOFF PASS with --release
     - +54 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 43,974
     - 6,916
   * - `spare cells, S1 <spares.rst>`_
     - 9a94a62, tie nets not yet renamed
     - GDS, sign-off could not read the netlist
     - +85 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 1,214 spares
     - not recorded
   * - `spare cells, S2 <spares.rst>`_
     - df07ec7
     - GDS, sign-off passed all but record
     - +99 (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0
     - 1,214 spares
     - 7,077
   * - `spare cells, S3 <spares.rst>`_
     - 8689163
     - GDS
     - +74 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - 1,214 spares
     - not recorded
   * - `spare cells, S4 <spares.rst>`_
     - 1604c03
     - GDS, sign-off failed electrical
     - +100 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0
     - 1,394 spares and ties
     - not recorded
   * - `whole sign-off, release 1.1 design <spares.rst>`_
     - 7b661cb
     - GDS, SIGNOFF PASS with --record
     - +103 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 45,467
     - 7,097
   * - `release 1.1 <release_1.1.rst>`_
     - 6268511 (release run), 318ddd0 (clean rebuild)
     - GDS, SIGNOFF PASS with --release
     - +103 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 45,467
     - 7,097
   * - `ECO, occupancy from the count registers <release_1.2.rst>`_
     - bb29d62 (before its binding)
     - ECO route, 0 router violations
     - +61.9 (count[0] into the window)
     - 0
     - +8.2
     - 0
     - 0
     - 45,467
     - 7,097
   * - `ECO, buffered occupancy, no fanout bound <release_1.2.rst>`_
     - bb29d62
     - GDS, SIGNOFF PASS with --record; slew 302.9 ps on the read select
     - +102 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 45,467
     - 7,097
   * - `ECO, fanout of at most 4, release 1.2 design <release_1.2.rst>`_
     - 4300192
     - GDS, SIGNOFF PASS with --record, frozen passed
     - +101.5 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 45,467
     - 7,097
   * - `first run at 1.0 ns <timing_1ghz.rst>`_
     - becc5e8
     - GDS, sign-off of slack, electrical and clocks
     - -36.5 (detailed placement, ideal clocks); +60.9 (sign-off, SS)
     - -36.5 (detailed placement); 0 (sign-off)
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 35,485 after synthesis
     - not recorded
   * - `RTL changes, res_ready and exp_valid <timing_1ghz.rst>`_
     - 7f96b05
     - GDS, sign-off of slack
     - +70.6 (detailed placement, ideal clocks); +66.1 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - not recorded
     - not recorded
   * - `spare plan of release 2.0, first record run <hold_2.0.rst>`_
     - b1ba78b
     - GDS, whole sign-off with --record; power and ir stopped on a configuration error (the power workload named no bench run)
     - +64.4 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 4,951 hold cells
     - 7,201
   * - `hold trials <hold_2.0.rst>`_
     - b1ba78b placement and changes
     - routed hold repair, flow only
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - 4,487 to 2,245 hold cells
     - not recorded
   * - `release 2.0 layout <release_2.0.rst>`_
     - 2fdbab5
     - GDS, SIGNOFF PASS with --record in both grades
     - +55.0 (sign-off, SS); +166.0 (900 MHz)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0
     - 44,668
     - 7,098.5
   * - `first square floorplan, lattice A <square_floorplan.rst>`_
     - before b6d9a6f, uncommitted
     - GDS, whole sign-off of dunker_rm_square_1g; failed on VSS drop (5.19%) and the record
     - +47.8 (detailed placement, ideal clocks); +57.7 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF)
     - 1 edge at placement
     - 0
     - 44,231
     - 7,038.9
   * - `feed lattices B and C <square_floorplan.rst>`_
     - b6d9a6f layout
     - GDS, sign-off of power and ir
     - +50.5 (flow, routed)
     - 0
     - +12.5 (flow, routed)
     - 1 edge at placement
     - 0
     - not recorded
     - not recorded
   * - `square with its final spare plan <square_closure.rst>`_
     - ab38776
     - GDS, hand-off, own checks, worst paths
     - +60.6 (detailed placement, ideal clocks); +52.8 (flow, routed); +56.5 (worst paths, hand-off SPEF)
     - 0
     - +12.4 (flow and worst paths, FF)
     - 11 edges at placement, 2 after global route repair
     - 0
     - 2,436 hold cells
     - not recorded
   * - `release 3.0, both layouts <release_3.0.rst>`_
     - f637fd9
     - GDS of both layouts, SIGNOFF PASS with --record and --release in all four configurations
     - +54.6 (square, sign-off, SS); +55.0 (2:1)
     - 0
     - +12.4 (square, sign-off, FF); +12.5 (2:1)
     - 0
     - 0
     - 44,444 (square); 44,668 (2:1)
     - 7,043.0 (square); 7,098.5 (2:1)
   * - `drop estimate at placement <ir_estimate.rst>`_
     - 58a8455
     - drop estimate on the placed databases of both layouts (2:1 2.44%/2.74% against sign-off's 2.43%/2.78%, square D 2.70%/2.58% against 2.58%/2.56%); sign-off's power and ir on the routed square with lattices A, B and C
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - unchanged
   * - `power data sheet of release 3.1 <power_sheet_3.1.rst>`_
     - 35083c0
     - sign-off's power check, 16 runs (two layouts, two grades, four workloads); 2:1 at 1 GHz 201.0 mW at full rate, 176.2 mW idle
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - unchanged
   * - `release 3.1 <release_3.1.rst>`_
     - 40e2403
     - GDS of both layouts equal to release 3.0's, SIGNOFF PASS with --release in all four configurations
     - +54.6 (square, sign-off, SS); +55.0 (2:1)
     - 0
     - +12.4 (square, sign-off, FF); +12.5 (2:1)
     - 0
     - 0
     - 44,444 (square); 44,668 (2:1)
     - 7,043.0 (square); 7,098.5 (2:1)
   * - `enable budget of the macro clock gates <gate_budget.rst>`_
     - 19bd7f7
     - release 3.1's slack at each macro enable pin against this release's at each gate's enable, SS, func and mbist, both grades, both layouts
     - +89.7 (2:1, gate enables, 1 GHz); +94.8 (square)
     - 0
     - not reported
     - 0
     - 0
     - unchanged
     - unchanged
   * - `worst paths by stage <worst_paths.rst>`_
     - 19bd7f7
     - placement, clock tree and routed, every mode, both grades, both layouts, beside release 3.1's
     - +59.6 (2:1, routed, 1 GHz); +65.9 (square)
     - 0
     - +9.6 (2:1, routed, FF); +12.4 (square)
     - 0
     - 0
     - unchanged
     - unchanged
   * - `release 4.0 against release 3.1 <equiv_release_4.0.rst>`_
     - 96b13da
     - equivalence of the synthesized, placed and final netlists with the gates made wires against release 3.1's RTL, and the gates' structure
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 35,090 (synthesis)
     - unchanged
   * - `power data sheet <power_sheet.rst>`_
     - 19bd7f7
     - sign-off's power check, 16 runs, beside release 3.1's; 2:1 at 1 GHz 198.6 mW at full rate, 76.3 mW idle
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - unchanged
   * - `release 4.0 <release_4.0.rst>`_
     - 19bd7f7
     - both layouts laid out again with the macro clock gates; SIGNOFF PASS with --record in six configurations, the two idle ones open, since their limits charged the register files 0.00 mW, which the power check refuses
     - +66.1 (square, sign-off, SS); +59.6 (2:1)
     - 0
     - +11.8 (square, sign-off, FF); +10.3 (2:1)
     - 0
     - 0
     - 44,366 (square); 44,507 (2:1)
     - 7,090.2 (square); 7,117.7 (2:1)
   * - `own drop check against sign-off <ir_calibration.rst>`_
     - 3a696e1
     - both drop solvers side by side on sign-off's copy of the 2:1 database; gap in the follow-pin rails, own check unchanged
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - unchanged
   * - `clock tree of the square <square_clock_tree.rst>`_
     - 5187e75
     - clock tree, trials on the release 4.0 placed square; capture gates at their registers: 2,002 hold cells at the stage against 2,367
     - +58.3 with the capture gates moved; +42.7 as built (flow, SS)
     - not read
     - not read
     - not run
     - not run
     - not counted
     - not counted
   * - `release 4.1 <release_4.1.rst>`_
     - 5187e75
     - the release 4.0 layouts signed off in all eight configurations with --release; idle 16.2 mW (2:1) and 16.3 mW (square)
     - +66.1 (square, sign-off, SS); +59.6 (2:1)
     - 0
     - +11.8 (square, sign-off, FF); +10.3 (2:1)
     - 0
     - 0
     - 44,366 (square); 44,507 (2:1)
     - 7,090.2 (square); 7,117.7 (2:1)
   * - `rail stacks <rail_stacks.rst>`_
     - 5187e75
     - rail stack check on the release 4.1 layouts: one rail of each row beside a macro row with stacks 27 um apart; fails on both
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - unchanged
     - unchanged
   * - `grid halo trial <rail_stacks.rst>`_
     - f83b442
     - both layouts routed with the core grid 0.54 um from the macros above and below and straps at 5.4 um; 2:1 sign-off drop 2.35/2.72%, own check 0.03 points below it on VSS
     - not read
     - not read
     - not read
     - 0
     - 0
     - not counted
     - not counted
   * - `clock-tree attempts <release_5.0.rst>`_
     - b7fd4e9
     - clock tree, seven trials of capture-gate placement, lane bound and tap weighting on both layouts; two routed
     - +58.2 (2:1, flow, routed)
     - not read
     - +12.5 (2:1, flow, routed)
     - 0
     - 0
     - not counted
     - not counted
   * - `release 5.0 <release_5.0.rst>`_
     - a2e0a9f
     - both layouts laid out again with M5 straps every 2.7 um and the repaired clock tree; SIGNOFF PASS with --record in all eight configurations
     - +73.7 (square, sign-off, SS); +59.0 (2:1)
     - 0
     - +11.5 (square, sign-off, FF); +12.1 (2:1)
     - 0
     - 0
     - 44,041 (square); 44,469 (2:1)
     - 7,071.4 (square); 7,103.2 (2:1)
   * - `window refill <window_refill.rst>`_
     - 75b84a1
     - RTL: the refill unit bench's two cases fail on release 5.0 and pass; the hold's limits of 4 entries and 512 cycles against the lossy run
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 35,574 (synthesis)
     - not counted
   * - `first layouts of the refill <release_6.0.rst>`_
     - 75b84a1
     - both layouts routed at release 5.0's clock-tree settings; 2:1 tree with leaves of 64 registers, 39.1 ps of skew and 3,204 hold cells at the stage
     - +59.2 (2:1, flow, routed); +54.5 (square)
     - not read
     - +12.4 (2:1, flow, routed); +12.6 (square)
     - 0
     - 0
     - not counted
     - not counted
   * - `leaf limit trials <release_6.0.rst>`_
     - 75b84a1
     - clock-tree stage on the placed databases: slew cap of 45 ps and 32 registers a leaf on the 2:1 layout, 32 a leaf on the square
     - not read
     - not read
     - not read
     - not run
     - not run
     - not counted
     - not counted
   * - `release 6.0 <release_6.0.rst>`_
     - ead4ba8
     - both layouts laid out again with 32 registers a leaf; SIGNOFF PASS with --record in all eight configurations
     - +113.0 (square, sign-off, SS); +61.3 (2:1)
     - 0
     - +12.3 (square, sign-off, FF); +12.5 (2:1)
     - 0
     - 0
     - 44,321 (square); 45,365 (2:1)
     - 7,075.9 (square); 7,155.6 (2:1)
   * - `release 6.1 <release_6.1.rst>`_
     - 2b77dad
     - make signoff in a fresh clone without tags; layouts equal to release 6.0's; SIGNOFF PASS with --release in all eight configurations
     - +113.0 (square, sign-off, SS); +61.3 (2:1)
     - 0
     - +12.3 (square, sign-off, FF); +12.5 (2:1)
     - 0
     - 0
     - 44,321 (square); 45,365 (2:1)
     - 7,075.9 (square); 7,155.6 (2:1)
