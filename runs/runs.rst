Runs
====

One row for each run that decided something. Slack is setup at SS (5% OCV,
ideal clocks before the tree) and hold at FF, from the project's timing
report target on the run's database. Area is standard-cell area without
macros. Overflow is the global router's total over all layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - rq_plane placement 1
     - rq_plane
     - placement, then clock tree
     - +96.3 placed, +11.4 after the tree
     - 0
     - -11.8 placed, +1.5 after the tree
     - not routed
     - not run
     - 2,765 placed
     - rq_plane_place_1.rst
   * - rq_plane placement 2
     - rq_plane
     - placement, then clock tree
     - +103.4 placed, +43.8 after the tree
     - 0
     - -12.0 placed, +2.3 after the tree
     - not routed
     - not run
     - 2,808 placed
     - rq_plane_place_2.rst
   * - regent_rq placement 1
     - regent_rq
     - placement, global route
     - -191.4
     - -4,330.4
     - -3.9
     - 102,432
     - not run
     - 6,010 before placement
     - regent_rq_place_1.rst
   * - workload rate
     - regent_rq (bench)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - workload_rate.rst
   * - regent_rq placement 2
     - regent_rq
     - placement (scratch RTL, not taken)
     - -199.2
     - -5,375.7
     - -7.5
     - not routed
     - not run
     - not recorded
     - regent_rq_place_2.rst
   * - regent_rq placement 3
     - regent_rq
     - placement with repair, global route
     - -7.2
     - -53.4
     - +0.2
     - 4,931
     - not run
     - not recorded
     - regent_rq_place_3.rst
   * - regent_rq placement 4
     - regent_rq
     - placement with repair, global route (positional read tree, not taken)
     - -111.6
     - -320.3
     - -0.2
     - 27,938
     - not run
     - not recorded
     - regent_rq_place_4.rst
   * - regent_rq placement 5
     - regent_rq
     - placement with repair, global route
     - -59.5
     - -67.1
     - +0.1
     - 5,132
     - not run
     - not recorded
     - regent_rq_place_5.rst
   * - regent_rq placement 6
     - regent_rq
     - placement with repair (partition chains end on a top flop)
     - -6.7
     - -20.6
     - not measured
     - not routed
     - not run
     - not recorded
     - regent_rq_place_5.rst
   * - regent_rq placement 7
     - regent_rq
     - placement with repair, global route; clock tree stopped
     - -66.0
     - -231.2
     - +0.1
     - 1,105
     - not run
     - not recorded
     - regent_rq_place_7.rst
   * - rq_plane route 1
     - rq_plane
     - GDS, full signoff (run 2: all but clocks)
     - +54.1
     - 0
     - +6.7
     - 0
     - 0 (router); drc passes
     - 3,037.8
     - rq_plane_route_1.rst
   * - rq_plane route 2
     - rq_plane
     - GDS at the freeze outline (83.16 um), SIGNOFF PASS
     - +46.1
     - 0
     - +2.4
     - 0
     - 0 (router); drc passes
     - 3,056.4
     - rq_plane_route_2.rst
   * - regent_rq placement 8
     - regent_rq
     - placement with repair (scan tail flops midway to their pins)
     - -84.2
     - -88.9
     - -0.3
     - not routed
     - not run
     - not recorded
     - regent_rq_place_8.rst
   * - regent_rq clock tree 1
     - regent_rq
     - clock tree with repair, on placement 8
     - -61.5 after the tree's repair
     - -120.8
     - +10.0 (repair's own, with its 10 ps margin)
     - not routed
     - not run
     - 60,295 with macros (flow's design area)
     - regent_rq_cts_1.rst
   * - regent_rq placement 9
     - regent_rq
     - placement, clock tree with repair, global route
     - +0.3 after the tree's repair
     - 0
     - +10.0 (repair's own)
     - 108 after 30 iterations
     - not run
     - 60,410 with macros (flow's design area)
     - regent_rq_place_9.rst
   * - rq_plane ECO 1
     - rq_plane
     - threshold-swap ECO on the routed database, GDS, full signoff (run 3: SIGNOFF PASS)
     - +50.1
     - 0
     - +7.1
     - not rerouted
     - 0 (drc passes)
     - 3,037.8
     - rq_plane_eco_1.rst
   * - regent_rq route 1
     - regent_rq
     - detailed route stopped after two iterations, final database and SPEF
     - -1,070.1 in flat timing (func, SS), from unfinished routes
     - -312,336.2
     - -106.2 (flat, func, SS)
     - 108 (global route)
     - 19,233 (router)
     - not recorded
     - regent_rq_route_1.rst
   * - regent_rq route 2
     - regent_rq
     - detailed route to the router's end (10 iterations, 3 h 7 min on 14 threads), fill, final report, GDS; signoff --only runs, then signoff run 1 of the top (every check, both modes)
     - -1,048.5 (signoff, func, SS)
     - -296,700 (signoff, func, SS)
     - -115.2 (signoff, func, FF)
     - 108 (global route)
     - 0 (router); 0 judged markers in 227 of 1,134 windows (signoff drc)
     - 60,844 with macros (flow's design area)
     - regent_rq_route_2.rst
   * - regent_rq ECO 1
     - regent_rq
     - timing ECO trial on route 2: resize-only setup repair, hold repair, legalization, incremental global route; detailed route killed at 10% for lack of memory
     - -741.3 (repair's estimate, SS and FF)
     - -77,579 (repair's estimate)
     - -39.9 (repair's estimate)
     - not measured
     - not routed
     - +0.2% (repair)
     - regent_rq_eco_1.rst
   * - regent_rq global route 3
     - regent_rq
     - clock tree of placement 9 with the long clock leaves buffered; global route with and without layer adjustments (no database written)
     - +0.2 after the tree's repair
     - 0 after the tree's repair
     - not measured
     - 1 after 30 iterations, 292 after layer assignment (M4 290)
     - not routed
     - as placement 9
     - regent_rq_groute_3.rst
   * - regent_rq IR study 1
     - regent_rq
     - M8 and M9 mesh replaced on copies of route 2, signoff --only ir
     - not timed
     - not timed
     - not timed
     - not routed again
     - deck's M7 to M9 rules only
     - as route 2
     - regent_rq_ir_study_1.rst
   * - regent_rq floorplan 2
     - regent_rq
     - placement, clock tree, global route (variant fp2)
     - +2.1 placed; -720.1 after the tree; -573.8 at global route
     - -183,026 at global route
     - +0.1 placed (FF); -23.4 at global route
     - 0
     - not routed
     - 7,346 placed
     - regent_rq_floorplan_2.rst
   * - regent_rq clock tree 2
     - regent_rq
     - clock tree trials on floorplan 2's placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as floorplan 2
     - regent_rq_cts_2.rst
   * - regent_rq placement 10
     - regent_rq
     - placement, clock tree 3 (own trunk), global route started
     - +0.0 placed; -12.7 after the tree's repair
     - not recorded
     - met after the tree's repair (2,661 hold buffers)
     - 1,625 at iteration 20 of 30 (not finished)
     - not routed
     - 8,512 placed
     - regent_rq_place_10.rst
   * - regent_rq placement 11
     - regent_rq
     - placement (weights capped), clock tree 3; five-iteration global route of the placed design
     - +1.3 placed; 0.0 after the tree's repair
     - not recorded
     - met after the tree's repair (2,908 hold buffers)
     - 993 after five iterations (placement 10: 8,518; fp2: 1,219)
     - not routed
     - 7,111 placed
     - regent_rq_place_11.rst
   * - rq_plane route 3
     - rq_plane
     - GDS, rebuilt from an empty build folder; ``signoff`` 1.6d
     - +46.1 (``signoff``)
     - 0
     - +2.4 (``signoff``)
     - 0
     - passed (``signoff``, 36 of 81 windows)
     - 3,056
     - rq_plane_route_3.rst
   * - regent_rq early 1
     - regent_rq
     - placement, clock tree 3 (old and new balance), global route, on the partition's tree-stage views
     - -11.2 placed; -34.2 after the tree's repair (flow's figure)
     - -11.2 placed
     - met after the tree's repair (3,359 and 2,449 hold buffers)
     - 360 after 30 iterations and layer assignment (306 on M4)
     - not routed
     - not counted
     - regent_rq_early_1.rst
   * - regent_rq placement 12
     - regent_rq
     - placement, clock tree 3 with the new balance step, on rq_plane route 3's views
     - -6.2 placed; -106.3 after the tree's repair
     - -6.5 placed; -10,243 after the tree's repair
     - met after the tree's repair (877 hold buffers)
     - see the record
     - not routed
     - not counted
     - regent_rq_place_12.rst
   * - regent_rq global route 4
     - regent_rq
     - placement 13 (link port buffers under the partitions) with clock tree 3, the flow's 30-iteration global route
     - -107.7 after the tree's repair; -862.0 at global route (flow's report, a detoured clock trunk net)
     - -15,601 after the tree's repair (endpoints)
     - -591.6 at global route (flow's report)
     - 0 after layer assignment; 239 nets over three times their pins' half perimeter
     - not routed
     - not counted
     - regent_rq_groute_4.rst
   * - regent_rq clock tree 4
     - regent_rq
     - placement 13, clock tree 4 (gate copies beside their registers) and five other tree variants
     - -43.3 after the tree's repair (flow's figure)
     - -7,627 after the tree's repair (endpoints)
     - met after the tree's repair (1,715 hold buffers)
     - see regent_rq global route 5
     - not routed
     - not counted
     - regent_rq_cts_4.rst
   * - regent_rq global route 5
     - regent_rq
     - placement 13 with clock tree 4, the flow's 30-iteration global route (``gc5``: clock nets on M4 to M7; ``gc6``: on M5 to M7)
     - -857.4 at global route (flow's report, ``gc5``)
     - -326,585 at global route (flow's report, ``gc5``)
     - -117.9 at global route (ring_clk, flow's report, ``gc5``)
     - ``gc5``: 0 after layer assignment, 184 nets over three times their pins' half perimeter; ``gc6``: 440 after layer assignment (416 on M6), stage stopped
     - not routed
     - not counted
     - regent_rq_groute_5.rst
   * - regent_rq placement 14
     - regent_rq
     - trials of cells held during global placement (``s1`` to ``s7``), placement; global route to its fifth to tenth iteration without the tree
     - ``s1`` -111.9, ``s3`` -69.8, ``s5`` +0.017, ``s6`` +0.721, ``s7`` -40.3 after placement repair (flow's line)
     - not taken
     - met at placement
     - at iteration 5: ``s1`` 5,319, ``s5`` 25,322, ``s6`` 14,444, ``s7`` 1,839, against 1,744 for placement 13
     - not routed
     - not counted
     - regent_rq_place_14.rst
   * - regent_rq clock tree 5
     - regent_rq
     - tree with the ring clock's partition branch (``r1``, placement 13) and gate copies along the scan chain (``s7c``)
     - ``r1`` -43.3, ``s7c`` -16.7 after the tree's repair (flow's line)
     - ``r1`` -7,626.9 (endpoints)
     - met after the tree's repair (``r1`` 1,561 hold buffers against 1,715 for clock tree 4)
     - see regent_rq global route 6
     - not routed
     - not counted
     - regent_rq_cts_5.rst
   * - regent_rq global route 6
     - regent_rq
     - the flow's 30-iteration global route of placement 13 with clock tree 5 (``r1``), and of placement 13 and ``s7`` without a tree
     - -1,098.3 at global route (flow's report, ``r1``)
     - -218,699 at global route (flow's report, ``r1``)
     - -86.8 (clk) and -36.4 (ring_clk) at global route (flow's report, ``r1``)
     - ``r1``: 0 after layer assignment, 205 nets over three times their pins' half perimeter; ``s7p``: 8 after layer assignment, stage stopped
     - not routed
     - not counted
     - regent_rq_groute_6.rst
   * - regent_rq clock tree 6
     - regent_rq
     - the committed tree on placement 13 (``c7``): gate copies along the scan chain and the branch roots trimmed by size; global route with the stock repair
     - -42.2 after the tree's repair (flow's line); -477.4 at global route after ``repair_design`` (flow's line)
     - -6,353.2 (endpoints) after the tree's repair
     - met after the tree's repair (1,826 hold buffers)
     - 0 after layer assignment
     - not routed
     - not counted
     - regent_rq_cts_6.rst
   * - regent_rq route 3
     - regent_rq
     - detailed route of ``r1`` (placement 13, clock tree 5), trial, 2 h 19 min on 12 threads
     - -894.4 (``signoff``, func/SS)
     - -457,000 (``signoff``, 4,172 endpoints)
     - -82.9 at FF (``signoff``)
     - routed; 202 nets over three times their pins' half perimeter
     - 0 (router)
     - 62,258 design area (final report)
     - regent_rq_route_3.rst
   * - regent_rq global route 7
     - regent_rq
     - global route of clock tree 6 with 12 registers a gate copy (``c9``): stopped on EST-0005; with M4 0.10 and M5 to M7 0.05 (``g3``) routed, 160 nets over three times their span
     - -710.7 at global route, no repair (``g3``, flow's report)
     - not read
     - not read
     - 185 after layer assignment (``c9``); 0 (``g3``)
     - not routed
     - 62,422 design area (``g3``, flow's report)
     - regent_rq_groute_7.rst
   * - rq_plane route 4
     - rq_plane
     - GDS, rebuilt from an empty build folder on a faster machine; detailed route 39 min 44 s; ``signoff`` 1.6d
     - +46.1 (``signoff``)
     - 0
     - +2.4 (``signoff``)
     - 0
     - passed (``signoff``)
     - 3,056
     - rq_plane_route_4.rst
   * - regent_rq global route 8
     - regent_rq
     - the committed global route with ``post_groute.tcl``, run to its end (``make signoff``); ``s8``: drain and head held over the spine, stopped on EST-0005
     - -710.7 before and -479.3 after the slew repair (flow's line)
     - not read
     - -220.7 at the stage's end, behind a detoured clock trunk net
     - 0 after layer assignment; 74 nets over three times their span; ``s8``: 168
     - not routed
     - not counted
     - regent_rq_groute_8.rst
   * - regent_rq route 4
     - regent_rq
     - detailed route of the committed flow by ``make signoff`` (clock tree 6, 12 registers a copy, global route 8), 1 h 41 min on eight threads
     - -509.2 (``signoff``, func/SS)
     - -312,300 (``signoff``, 3,114 endpoints)
     - -240.0 at FF (``signoff``)
     - routed; 82 nets over three times their pins' half perimeter
     - 0 (router)
     - 62,722 design area (final report)
     - regent_rq_route_4.rst
   * - regent_rq placement 15
     - regent_rq
     - placement, tree and global route with the plane registers' word held nearer the array's middle (``pr1`` to ``pr5``)
     - -89.7 to +0.09 after the tree's repair (flow's line, placement parasitics); pr5 -631.7 at global route
     - not read
     - pr5 -365.2 at global route
     - 34 to 171 after layer assignment, at column 3's channel mouth (``c11``: 0)
     - not routed
     - not counted
     - regent_rq_place_15.rst
   * - regent_rq route 5
     - regent_rq
     - detailed route of the committed flow with the H-tree held below y = 150 um (``c11``) by ``make signoff``, 1 h 48 min on eight threads
     - -345.4 (``signoff``, func/SS)
     - -350,000 (``signoff``, 3,950 endpoints)
     - -73.2 at FF (``signoff``)
     - routed; 74 nets over three times their pins' half perimeter
     - 0 (router)
     - 62,749 design area (final report)
     - regent_rq_route_5.rst
   * - rq_plane route 5
     - rq_plane
     - GDS on the RTL with ``req_open`` and the 32-bit sequence, rebuilt by ``make signoff`` from an empty build folder; detailed route 47 min 9 s; ``signoff`` 1.6d
     - +42.9 (``signoff``)
     - 0
     - +8.2 (``signoff``)
     - 0
     - passed (``signoff``)
     - 3,154
     - rq_plane_route_5.rst
   * - regent_rq route 6
     - regent_rq
     - GDS on the current RTL (commit 2b7c3e6) by ``make signoff``, detailed route 1 h 47 min on eight threads, then the ECO (100 min); ``signoff`` 1.6d before and after the ECO
     - -240.2 before the ECO, -654.1 after it (``signoff``, func/SS); -223.4 at global route, -73.6 after the tree
     - -123,300 before the ECO (2,164 endpoints), -93,820 after it (1,660 endpoints)
     - -61.0 at FF before the ECO, -18.7 after it (``signoff``)
     - 0 after layer assignment; 60 nets over three times their pins' half perimeter
     - passed (``signoff``, 250 windows), before and after the ECO
     - 61,996 design area (final report, before the ECO)
     - regent_rq_route_6.rst
   * - regent_rq ECO 2
     - regent_rq
     - route 6's views after the mended ECO (commit 21ae5d5) by ``make signoff``, 85 min on eight threads; its check passed; ``signoff`` 1.6d
     - -132.9 (``signoff``, func/SS), met at TT and FF; -130.0 placed
     - -13,490 (575 endpoints)
     - -12.3 at FF (``signoff``, 91 endpoints, host request inputs)
     - 57 nets over three times their pins' half perimeter (60 before the ECO)
     - passed (``signoff``, 250 windows)
     - not read
     - regent_rq_eco_2.rst
   * - regent_rq ECO 3
     - regent_rq
     - route 6's views after the ECO that also buffers the routed nets over the slew or capacitance limit (commit 722e196) by ``make signoff``, 147 min on eight threads; its check passed; ``signoff`` 1.6d; not adopted, since setup and hold came out worse than after ECO 2
     - -141.9 (``signoff``, func/SS), -7.2 at TT; -130.0 placed
     - -13,950 (611 endpoints)
     - -12.7 at FF (``signoff``, 81 endpoints, host request inputs)
     - 59 nets over three times their pins' half perimeter (57 after ECO 2)
     - passed (``signoff``, 250 windows)
     - not read
     - regent_rq_eco_3.rst
