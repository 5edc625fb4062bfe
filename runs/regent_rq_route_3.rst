regent_rq route 3: the first detailed route of floorplan 2
==========================================================

Route 3 is a trial: the flow's detailed route of ``r1``, placement 13 with
clock tree 5 as first run (before the gate copies followed the scan chain)
and its 30-iteration global route (*regent_rq global route 6*), in a build
variant of its own (``d1``), on 12 threads. The floorplan's bar for
detailed routing was not met: the global route had no overflow after layer
assignment and setup after the tree's repair was -43.3 ps, within -45 ps,
but 205 nets were guided over three times their pins' half perimeter.
Placements 13 and 14 and clock trees 3 to 5 had missed that bar in turn
(239, 184 and 205 nets; 8 edges over capacity for placement 14's ``s7``),
so the route was run for figures that only a routed top gives.

.. code-block:: text

   make ... FLOW_VARIANT=d1 do-5_2_route                  (NUM_CORES=12)
   make ... FLOW_VARIANT=d1 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39574.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 10121.
   [INFO DRT-0199]   Number of violations = 9157.
   [INFO DRT-0199]   Number of violations = 433.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 10.      (guides tiles)
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.       (8th, stubborn tiles)
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:19:17[h:]min:sec. CPU time: user 86506.93 sys 2250.30 (1061%). Peak memory: 37873928KB.
   Total wire length = 2881378 um.  Total number of vias = 1157463.   (after iteration 0)

The route is clean after nine iterations in 2 hours 19 minutes, against
3 hours 8 minutes on 14 threads for route 2 of the earlier floorplan, with
37.9 GB at its peak. The final report gives 62,258 um2 of design area
(53% utilization). The detour report on the routed wires
(``flow/lib/detour_report.tcl`` on ``6_final.odb``) finds 202 nets over
three times their pins' half perimeter, the global route's nets: the
detailed route follows the guides. Of the 202, 108 are buffer nets, 37
reorder macro read data, 15 read chain and 4 ``bank_wdata`` nets; the worst
is again ``u_banks.g_macro[5].u_sram.rdata[66]`` (572.7 um for 42.6 um).

.. image:: img/regent_rq_route_3.png

Timing
------

``signoff run`` (version 1.6d) with ``--only slack,clocks,electrical`` on a
copy of the top's configuration whose files point at ``d1``; the
partitions are timed by their abstract views and the macros by their
typical views, so every figure is an estimate:

.. code-block:: text

   fail setup/func/SS: -0.89436 ns (at least 0), u_crossbar.g_plane[0].u_register.held_data[124]$_DFF_P_/QN to u_banks.g_macro[15].u_sram.u_macro/wd_in[124]; 4172 of 18787 endpoints miss, by 457 ns in all
   fail output_setup/func/SS: -0.1769 ns (at least 0), u_output.host_rsp_data[488]$_DFFE_PP_/QN to host_rsp_data[488]; 40 of 1123 endpoints miss, by 2.631 ns in all
   fail hold/func/SS: -0.066252 ns (at least 0), u_plane3/evt_valid to u_crossbar.g_plane[3].u_register.held_event$_DFF_P_/D; 281 of 18784 endpoints miss, by 3.385 ns in all
   fail setup/func/FF: -0.58181 ns (at least 0), ...; 198 of 18787 endpoints miss, by 25.92 ns in all
   fail hold/func/FF: -0.082941 ns (at least 0), u_plane3/evt_valid to u_crossbar.g_plane[3].u_register.held_event$_DFF_P_/D; 1011 of 18784 endpoints miss, by 26.13 ns in all
   fail slew/func/SS: 7230 pins over; worst _36707_/B1 2.041 ns (at most 0.32), _37377_/B1 2.038 ns (at most 0.32)
   fail capacitance/func/SS: 21 pins over; worst _56034_/Y 140.9 fF (at most 46.08), _28494_/Y 119 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.069921 ns (at most 0.04445), u_output.host_rsp_data[503]$_DFFE_PP_/CLK at 0.6635, mean 0.5936; 19 of 665 port registers over
   fail slew/func/TT: 234.99 ps (at most 60), u_crossbar.g_plane[3].u_register.held_event$_DFF_P_/CLK; 811 of 6510 pins over

Shift mode gives the same hold figures and meets setup. Against route 2 of
the earlier floorplan: setup -894.4 ps against -1,048.5 ps, but on 4,172
endpoints against 2,633; hold at FF -82.9 ps against -115.2 ps, no longer on
the link inputs but on the partitions' event outputs into the top's plane
registers; port register skew 69.9 ps against 52.3 ps; clock slew over
60 ps on 811 pins against 12.

What the worst path shows. The plane register's bit 124 reaches the write
gates of every macro of its word through a repair buffer tree; one leg,
``place38295`` (``BUFx3``), drives a detoured net of 518.7 um (90.8 fF), so
that the gate ``_38264_`` sees a 1.98 ns slew and takes 0.90 ns:

.. code-block:: text

      4   90.8093    0.0843    0.1441    1.0895 v place38295/Y (BUFx3_ASAP7_75t_L)
      1    1.9054    0.3832    0.9007    1.9901 ^ _38264_/Y (OAI22x1_ASAP7_75t_L)
   ...
                                        -0.8944   slack (VIOLATED)

The flow skips the repair at global route (``SKIP_INCREMENTAL_REPAIR``), so
the buffering that placement chose from its estimate meets the detoured
wires unrepaired. On the committed tree's global route (*regent_rq clock
tree 6*, ``c7``), the stock repair at global route buffered 773 such nets
(1,305 buffers, 24 minutes) and took that stage's worst setup from
-1,098.3 ps (``r1``, no repair) to -477.4 ps.

Clock slew. A diagnostic session on the routed database with its SPEF at SS
counted 3,649 clock pins over 60 ps, 3,472 of them on the nets of the clock
gate copies, each an ``ICGx4`` driving up to 24 registers directly (worst
260.1 ps, ``u_crossbar.g_plane[3].u_register.u_gate.u_icg_clone_3``, 15
registers; 163.2 ps on an output FIFO entry's copy of 24). The tree's
estimate after the tree step, on M5 parasitics, had not shown it.

Timing ECO
----------

``flow/regent_rq/eco.tcl`` on route 3 (its own result folder, ten threads)
read the same figures as ``signoff`` (setup -894.4 ps, hold -82.9 ps). The
``repair_design`` that it now runs between its setup and hold repairs
stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire41817/Y' and net 'net41816' at grid (329175, 108585): found route to 1 pins, expected 2
   eco: repair_design failed (RSZ-0074); slew and capacitance left to the sizing

A test session on route 3 (the ECO's reading of the database, its SPEF at SS
and FF and the fillers taken out) then estimated the parasitics from
placement, which makes the resizer build the trees of the nets that it
changes from their pins, read the SPEF over that estimate again, started the
incremental global route and ran ``repair_design`` alone:

.. code-block:: text

   [INFO RSZ-0034] Found 1232 slew violations.
   [INFO RSZ-0036] Found 10 capacitance violations.
   [INFO RSZ-0039] Resized 137 instances.
   [INFO RSZ-0038] Inserted 841 buffers in 1230 nets.
   test: setup WNS -717.1416793738672

``report_check_types`` in that session counted 7,282 pins over their slew
or capacitance limit before and 876 after. The ECO then took those two
steps before its incremental global route and was run again on route 3,
but its ``repair_design`` still stopped on RSZ-0074: there it came after the
setup repair, which had already run with the incremental route started. That
run went on with sizing for setup and 1,026 hold buffers (994 endpoints),
counted 3,256 instances new or resized and 5,731 nets without wires before
its detailed route, and was stopped. The ECO now runs ``repair_design``
first, as the test session did, and was started a third time on route 3
(variant ``d1e``, eight threads):

.. code-block:: text

   [INFO RSZ-0038] Inserted 841 buffers in 1230 nets.
       final |       0 |    3104 |        0 |      0 |     0 |    +0.1% | -448.723 |   -43270.6 |   -45204.6 |    838 | u_banks.drain_data\[286\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 3104 instances: 1012 up, 0 up match, 0 down, 2092 VT
   [INFO RSZ-0032] Inserted 1343 hold buffers.
   eco: 4463 instances new, resized or moved; wires taken off 7086 nets
   eco: 9278 nets without wires before the detailed route
   [INFO DRT-0199]   Number of violations = 96298.     (iteration 0, 1 h 17 min)
       Completing 100% with 5942 violations.         (iteration 1, 1 h 20 min)

``repair_design`` ran this time. The sizing for setup ended at -448.7 ps
(838 endpoints), on the macros' read data into the drain register, the
detoured nets of the eastern columns, which sizing alone cannot shorten.
The 9,278 nets without wires are the 7,086 nets whose wires the ECO took
off, the 841 and 1,343 nets of the new buffers, and 8 more, so the count
of unwired nets has no other cause. The detailed route that follows is not
incremental in its cost: its iteration 0 went over the whole die in
1 h 17 min (39.6 min for the first route's iteration 0 on 12 threads), left
96,298 violations against the first route's 39,574, and held up to 38.8 GB,
so the ECO can't run beside another large run. Its log is written in
blocks, so that it showed the track assignment for over an hour while a
debugger found the threads in the detailed router. The run was in its later
iterations when this record was written; its result is not in this record.

DRC and LVS
-----------

``signoff run`` with ``--only drc,lvs`` on the same copy of the
configuration:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 2697 s
           note: the deck ran on 250 of the die's 1247 windows; --seed draws others
           note: 371723 markers lie in 16 rules that stock blocks break too, and are not judged

Both pass on route 3, with the notes that signoff gives: the macros are
black boxes taken as their LEF pins, the partitions are traced to their pins
and not checked inside, the kit has no LVS deck (metal and vias traced to
the cells' pins), and the DRC deck ran on a sample of 250 windows.

Layout checks
-------------

``signoff run`` with ``--only ir,routing,antenna,placement`` on the same
copy, two jobs, beside the ECO:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  routing      6 of 6 items passed, 2034 s
   PASS  ir           2 of 2 items passed, 2470 s
           drop/VDD: 1.5496 % (at most 2), 10.8 mV at macro_clkbuf_1446637 (22.599, 275.67)
           drop/VSS: 1.5604 % (at most 2), 10.9 mV at u_plane3 (376.812, 43.713)
   figures: die_area_um2=1.19e+05 core_area_um2=1.1748e+05 cell_area_um2=8722.5 wire_length_um=2.883e+06

The committed grid (the uniform M8 and M9 mesh, M7 pairs every 5.4 um,
the spine's straps and the M6 pair over each partition) holds the top's
static drop to 1.55% and 1.56%, within its 2%, where route 2 of the earlier
floorplan read 3.48% and 4.03%. Summed by hand with the partition's route 2
figures (0.865% and 0.826%) that is 2.41% and 2.39%, within 3%; ``make
check-targets`` was not run on this route. The drop rests on the
specification's SRAM power: an estimate.

