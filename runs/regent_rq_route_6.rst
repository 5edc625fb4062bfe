regent_rq route 6: the top on the new RTL
=========================================

Route 6 is the committed top flow on the RTL with ``req_open``, the sprayer's
deficit unit and the 32-bit plane sequence (commit 2b7c3e6), built by
``make signoff`` on eight threads over the partition's route 5. Synthesis
started at 21:17, the clock tree ended at 21:56 and the global route with
its slew repair at 22:45 (49 minutes). That build was stopped during
the detailed route. The next ``make signoff``, at commit 6c7f542, whose changes
after 2b7c3e6 are documents and run records, kept every stage through the
global route, since their inputs' content was unchanged, and ran the
detailed route and the finish stage again from 23:07.

The first build of this RTL (commit 1b62a7a) was stopped after its clock
tree, because its two worst setup paths at SS were new with the deficit
unit: the splitter's scaled cost (``u_request.offset`` to ``pkt_cost``,
-74.7 ps) and the unit compare that clears the deficits (from
``u_sprayer.weight_seen`` into ``deficit``, -73.9 ps). Commit 2b7c3e6
registers the unit and scales a new packet's two candidate costs before
``fits`` chooses; the build was started again from synthesis.

Results through the clock tree
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (earlier RTL)
     - Route 6
   * - Setup after the tree's repair (the flow's figure)
     - -46.1 ps, 660 endpoints
     - -73.4 ps, 459 endpoints
   * - Hold buffers
     - 2,392
     - 2,906
   * - ``make regent_rq-timing TOP_TIMING_STAGE=4_cts``, SS
     - not run
     - setup -73.6 ps (TNS -4,536 ps), hold +16.0 ps
   * - The same, FF
     - not run
     - setup +131.0 ps, hold +2.5 ps
   * - Synthesis (top only)
     - not recorded here
     - 36,103 cells, 45,393 um2 with macros

.. code-block:: text

   -73.6 u_request.length[2]   -> u_request.pkt_cost[11]
   -63.9 u_request.length[2]   -> u_request.pkt_cost[12]
   -54.3 u_request.length[2]   -> u_request.pkt_cost[10]
   -34.1 host_rsp_ready        -> u_output.host_rsp_data[221]
   -32.8 u_request.offset[4]   -> u_request.pkt_cost[7]

The unit compare is gone from the list. The scaled cost still leads it: a
new packet's end (``offset + length - 1``) feeds the 5 by 8 bit multiplier
of the fitting cost, about 800 ps of logic, and the capturing register's
clock arrives 78 ps before the launching one. The flow's repair could not
close it. Taking the multiplier off the packet path needs a change of
structure, for example deficits kept in flits with a fractional part and
each quantum divided by the unit when a weight changes, or the first
packet's end computed when the read is accepted; neither was tried.

Global route
------------

.. code-block:: text

   Total         11438941       3717327           32.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2319080 um
   post_groute: 2568 pins over their slew or capacitance limit on the global route
   post_groute: 71 pins over their slew or capacitance limit after the repair
   post_groute: worst setup -223.4 ps, worst hold -52.9 ps at both corners
   post_groute: 1534 setup endpoints missing, listed in 5_1_grt_setup_endpoints.txt

.. list-table::
   :header-rows: 1

   * - At the end of the global route stage
     - Route 5 (earlier RTL)
     - Route 6
   * - Overflow after layer assignment
     - 0
     - 0
   * - Wire length of the global route
     - 3,088,762 um
     - 2,319,080 um
   * - Worst setup, worst hold (``post_groute.tcl``, both corners)
     - -260.3 ps, -67.8 ps
     - -223.4 ps, -52.9 ps

Failing setup endpoints grouped by launching and capturing register (from
``5_1_grt_setup_endpoints.txt``, worst slack in brackets): 525 from the
crossbar's owner registers into the macros' write data (-223.4 ps), 512 from
``host_rsp_ready`` into the output registers (-81.2 ps), 152 from the
sprayer's registered weights into the plane request and descriptor registers
(-51.7 ps), 78 from the read stage into the drain register (-137.8 ps), 38
from the completion map into the window's head select and read tag
(-89.5 ps), and 16 on the splitter's scaled cost (-106.8 ps). The flow's
own figure at the stage's end, -378.2 ps, is taken before the
``post_groute.tcl`` repair. The wire is a quarter shorter than route 5's at
the same stage; why was not analysed.

Detailed route
--------------

.. image:: img/regent_rq_route_6.png

The routed top after its ECO (``make regent_rq-route-image`` on
``6_final.odb``, M1 to M7).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36932.
   [INFO DRT-0199]   Number of violations = 11347.
   [INFO DRT-0199]   Number of violations = 10308.
   [INFO DRT-0199]   Number of violations = 617.
   [INFO DRT-0199]   Number of violations = 61.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Design area 61996 um^2 53% utilization.
   Elapsed time: 1:46:59[h:]min:sec. CPU time: user 44250.46 sys 2500.77 (728%). Peak memory: 34868896KB.

Clean after 27 iterations in 1 hour 47 minutes at 34.9 GB; one violation
stood from the ninth to the 26th. The finish stage took 8 minutes. The
detour report on the routed wires (``make regent_rq-detour
DETOUR_STAGE=5_route``) still fails the floorplan's bar:

.. code-block:: text

   detour: 29751 nets measured (29751 from wires, 0 from guides), 0 without either, 60 over 3.0 times, 0 exempt

Of the 60 nets, 35 are buffer nets, 14 read column nets, 6 read chain nets,
2 reorder macro read data (route 5: 37), 2 write data bits and one a logic
net. No clock net is among them. The report measures nets over 10 um, so
its count of nets differs from route 5's.

Sign-off before the ECO
-----------------------

``make signoff`` was stopped when it started the ECO, and the steps that it
runs after the ECO were run by hand on the routed views: ``signoff run
signoff/regent_rq.toml -j 8`` (version 1.6d, 37 minutes), ``make
flat-timing`` and ``make scan-shift LEVEL=regent_rq``. The partition's run
in the same ``make signoff`` gave SIGNOFF PASS (29 checks, 15 minutes).

.. code-block:: text

   fail setup/func/SS: -0.24024 ns (at least 0), u_crossbar.owned[55]$_SDFF_PN0_/QN to u_banks.g_macro[7].u_sram.u_macro/wd_in[244]; 2164 of 19280 endpoints miss, by 123.3 ns in all
   fail setup/func/TT: -0.028422 ns (at least 0), ...; 18 of 19280 endpoints miss, by 0.2339 ns in all
   fail hold/func/SS: -0.051212 ns (at least 0), u_plane1/wr_data[137] to u_crossbar.g_plane[1].u_register.held_data[137]$_DFF_P_/D; 524 of 19277 endpoints miss
   fail hold/func/FF: -0.060985 ns (at least 0), u_plane1/wr_data[12] to u_crossbar.g_plane[1].u_register.held_data[12]$_DFF_P_/D; 820 of 19277 endpoints miss, by 22.44 ns in all
   fail port_skew/func/SS/clk: 0.045695 ns (at most 0.04445), u_crossbar.g_plane[3].u_register.held_data[244]$_DFF_P_/CLK at 0.4914, mean 0.5371; 4 of 666 port registers over
   fail slew/func/TT: 86.551 ps (at most 60), u_output.g_entry[4].word[506]$_DFF_P_/CLK; 5 of 6620 pins over
   fail slew/func/SS: 1790 pins over; worst _39029_/B1 0.5765 ns (at most 0.32), _40303_/B1 0.5765 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _40821_/Y 27.66 fF (at most 23.04)
   FAIL  ir           2 of 3 items passed, 778 s
           fail pending/*: nothing fails under the pending row regent_rq:ir: remove the row
   PASS  drc          3 of 3 items passed, 2238 s
   SIGNOFF FAIL regent_rq (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (earlier RTL)
     - Route 6, before the ECO
   * - Setup at SS
     - -345.4 ps, 3,950 endpoints
     - -240.2 ps, 2,164 endpoints
   * - Setup at TT
     - -99.1 ps, 178 endpoints
     - -28.4 ps, 18 endpoints
   * - Hold at FF
     - -73.2 ps, 1,008 endpoints
     - -61.0 ps, 820 endpoints
   * - Output setup and hold
     - -107.2 ps (22 ports), -3.2 ps (24 ports)
     - met
   * - Port registers of ``clk`` off the mean at SS (at most 44.45 ps)
     - 59.7 ps, 53 of 665 over
     - 45.7 ps, 4 of 666 over
   * - Clock pins over 60 ps at TT
     - 22 (worst 207.7 ps)
     - 5 (worst 86.6 ps)
   * - Pins over the slew limit at SS
     - 2,264 (worst 0.48 ns)
     - 1,790 (worst 0.58 ns)
   * - Static IR drop, VDD and VSS (estimates, at most 2%)
     - 1.55%, 1.56%
     - 1.95%, 1.60%
   * - Power at TT with the partitions (estimate)
     - not recorded
     - 304.54 mW
   * - Nets over three times their span
     - 74
     - 60

The route is better than route 5 on every timing figure. The IR check
passes, so its pending row fails as stale and the run's verdict is FAIL
rather than OPEN. ``record`` fails because ``runs/signoff.csv`` still holds
the top's figures of route 2. The drop on VDD rose from 1.55% to 1.95%,
close to the top's 2%; its cause was not analysed. DRC (the sample of 250
windows), LVS, routing, gate-level simulation, mutants and the rest pass.

Setup and hold by path group
----------------------------

A diagnostic ``sta`` session (the flat netlists of both levels with their
SPEF, as ``make flat-timing`` reads them, outside the flow) listed every
failing endpoint with its worst path's start. It counts 2,076 setup
endpoints at func/SS and 869 hold endpoints at func/FF, against 2,164 and
820 in ``signoff``, which times the partitions by their abstract views.

.. list-table::
   :header-rows: 1

   * - Setup at SS, launch to capture
     - Endpoints
     - Worst (ps)
   * - Crossbar owner registers (``u_crossbar.owned``) to the macros' write data
     - 1,129
     - -240.2
   * - ``host_rsp_ready`` to the host response registers
     - 358
     - -64.5
   * - Read stage (``stage_low``, ``stage_high``) to the drain register
     - 208
     - -220.2
   * - Sprayer's registered weights (``weight_seen``) to the plane request registers, their clock gates, the descriptor macro and the unit
     - 152
     - -51.1
   * - Window head select to itself, the read and drain tags and ``read_use``
     - 87
     - -144.6
   * - Plane registers to the macros' write data
     - 74
     - -121.0
   * - Completion map to the head select
     - 16
     - -44.7
   * - Splitter's scaled cost (``length`` to ``pkt_cost``)
     - 8
     - -70.7
   * - ``read_use`` to the macros
     - 7
     - -160.4

.. list-table::
   :header-rows: 1

   * - Hold at FF, launch to capture
     - Endpoints
     - Worst (ps)
   * - Partitions' write data (``u_planeN/wr_data``) to the plane registers
     - 547
     - -73.8
   * - Output FIFO words to their neighbours' scan inputs
     - 103
     - -53.3
   * - Host request inputs to the splitter's registers
     - 96
     - -21.9
   * - Others (drain, reissue and descriptor paths)
     - 123
     - -29.5

The write side still holds most setup misses. The hold misses are on the
partitions' write data into the top's plane registers, where flat timing
reads 12.8 ps worse than ``signoff`` with the abstract (-73.8 against
-61.0 ps).

Flat timing across both levels (``make flat-timing``):

.. code-block:: text

   FAIL  flat func/SS setup: WNS -240.2 ps, TNS -118893.9 ps
   FAIL  flat func/SS hold: WNS -76.8 ps, TNS -21967.7 ps
   PASS  flat func/FF setup: WNS 76.8 ps, TNS 0.0 ps
   FAIL  flat func/FF hold: WNS -73.8 ps, TNS -30052.1 ps
   PASS  flat shift/SS setup: WNS 617.0 ps, TNS 0.0 ps
   FAIL  flat shift/SS hold: WNS -76.8 ps, TNS -21962.8 ps
   PASS  flat shift/FF setup: WNS 746.6 ps, TNS 0.0 ps
   FAIL  flat shift/FF hold: WNS -73.8 ps, TNS -29220.4 ps

Target checks and scan shift
----------------------------

``make check-targets`` (6 minutes) and ``make scan-shift LEVEL=regent_rq``
(25 minutes) on the same views:

.. code-block:: text

   PASS  SLVT share of the whole design (top and 4 partitions) 9.3% of 138600 cells (LVT 125367, RVT 289, SLVT 12944), at most 35%
   FAIL  rq_plane utilization 55.1% (cells and macros over the core), target 54% +- 1
   PASS  channel u_plane0-u_plane1 10.15 um, at most 12 um
   PASS  south pin order of regent_rq against pin_order.csv, 1970 pins
   PASS  static IR drop on VDD 2.75% (rq_plane 0.801% + regent_rq 1.95%), at most 3%
   PASS  static IR drop on VSS 2.42% (rq_plane 0.826% + regent_rq 1.6%), at most 3%
   port_clock: regent_rq SS clk insertion delay 537.1 ps (mean of 6562 registers), skew 117.6 ps
   FAIL  port register clock regent_rq SS clk: worst 45.7 ps off the mean 537.1 ps (u_crossbar.g_plane[3].u_register.held_data[244]$_DFF_P_/CLK at 491.4 ps), 4 of 666 over, at most 44.4 ps
   PASS  port register clock regent_rq TT clk: worst 40.9 ps off the mean 416.5 ps (u_output.host_rsp_data[421]$_DFFE_PP_/CLK at 375.7 ps), 0 of 666 over, at most 44.4 ps
   PASS  port register clock regent_rq FF clk: worst 38.2 ps off the mean 347.5 ps (u_output.host_rsp_data[421]$_DFFE_PP_/CLK at 309.3 ps), 0 of 666 over, at most 44.4 ps
   scan-shift: regent_rq 6_final: 6 chains, 0 failed checks, 1469 s: PASS

The partition's utilization is read on its floorplan: the fixes after the
RTL freeze added 633 cells to the partition, which take it from 53.8% to
55.1% of the freeze outline. The outline stays, since the top is built
around it. The summed drop passes for the first time, and the port
registers of ``clk`` miss only at SS, by 1.3 ps. The worst point of the
top's VDD drop lies in the top cell row at the north edge, near
x = 263 um (``place36954``), not in the grid's middle.

ECO
---

The ECO that ``make signoff`` runs after the finish stage
(``flow/regent_rq/eco.tcl``, the same script and settings on eight
threads) was started by hand at 01:14 with its output in a folder of its
own, so that the checks above could read the unrepaired views while it ran.
When it ended, its database, constraints and marker were copied into the
build, ``make regent_rq-eco-finish`` wrote the final views from them, and
the ECO stage was recorded with the hash that its inputs had when it
started. The next ``make signoff`` keeps every stage of the top through the
ECO.

.. code-block:: text

   eco: routed setup WNS -240.2 ps, TNS -137273.8 ps, worst at u_banks.g_macro[7].u_sram.u_macro/wd_in[244]
   eco: routed hold WNS -61.0 ps, TNS -21875.1 ps, worst at u_crossbar.g_plane[1].u_register.held_data[12]$_DFF_P_/D
   [INFO RSZ-0038] Inserted 181 buffers in 371 nets.
       final |       0 |    1321 |        0 |      0 |     0 |    +0.0% |  -94.263 |   -37354.1 |   -20127.5 |    561 | u_output.host_rsp_data\[221\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 819 endpoints with hold violations.
       final |       1 |     125 |            0 |    +0.1% |   5.045 |   0.000 | u_banks.g_macro[5].u_sram.u_macro/wd_in[174]
   eco: 2219 instances new or resized
   eco: 2219 instances new, resized or moved; wires taken off 4170 nets
   eco: 5238 nets without wires before the detailed route
   [INFO DRT-0199]   Number of violations = 32470.
   [INFO DRT-0199]   Number of violations = 3002.
   [INFO DRT-0199]   Number of violations = 1758.
   [INFO DRT-0199]   Number of violations = 146.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: wrote /var/cache/regent-rq/eco6/6_1_fill.odb in 6028 s

The slew repair buffered 371 nets, the setup repair (sizing and threshold
swaps only) took the worst setup over both corners from -240.2 to -94.3 ps
on the extracted parasitics of the unchanged nets, and the hold repair met
its 5 ps margin. The resizer's summary line counts 125 hold buffers, but
the final netlist holds 887 more cells named ``hold`` than before the ECO
(59,004 top cells against 57,936: 887 hold and 181 slew buffers are new), so
the summary counts only its last pass. With the unchanged cells locked,
detailed placement moved only the 2,219 new and resized cells (at most
28.3 um). The detailed route of the 5,238 unwired nets ran over the whole
die, as a first route does: 30 minutes for its first iteration and 80 in
all, clean after seven iterations, with a peak of 37.5 GB. The ECO took
100 minutes, 34 of them before its detailed route.

Sign-off after the ECO
----------------------

``signoff run signoff/regent_rq.toml -j 8 --record`` at commit 379bcb1
(whose changes after 6c7f542 are the bench's ``weight_change`` case and
documents) on the views that the ECO's finish wrote:

.. code-block:: text

   fail setup/func/SS: -0.65413 ns (at least 0), u_crossbar.g_plane[1].u_register.held_data[249]$_DFF_P_/QN to u_banks.g_macro[3].u_sram.u_macro/wd_in[249]; 1660 of 19280 endpoints miss, by 93.82 ns in all
   fail setup/func/TT: -0.30717 ns (at least 0), u_crossbar.g_plane[3].u_register.held_data[57]$_DFF_P_/QN to u_banks.g_macro[0].u_sram.u_macro/wd_in[57]; 86 of 19280 endpoints miss, by 6.024 ns in all
   fail setup/func/FF: -0.2103 ns (at least 0), ...; 22 of 19280 endpoints miss, by 1.543 ns in all
   fail hold/func/FF: -0.018677 ns (at least 0), host_req_valid to u_request.tag[1]$_DFFE_PP_/D; 91 of 19277 endpoints miss, by 0.6275 ns in all
   fail slew/func/SS: 1067 pins over; worst _36311_/B1 2.185 ns (at most 0.32), hold49392/Y 1.703 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold49392/Y 69.6 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.045877 ns (at most 0.04445), u_crossbar.g_plane[3].u_register.held_data[244]$_DFF_P_/CLK at 0.4903, mean 0.5362; 11 of 666 port registers over
   fail slew/func/TT: 86.506 ps (at most 60), u_output.g_entry[4].word[506]$_DFF_P_/CLK; 4 of 6620 pins over
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 2537 s
   SIGNOFF OPEN regent_rq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6 before the ECO
     - Route 6 after the ECO
   * - Setup at SS
     - -240.2 ps, 2,164 endpoints
     - -654.1 ps, 1,660 endpoints
   * - Setup at TT and FF
     - -28.4 ps (18), met
     - -307.2 ps (86), -210.3 ps (22)
   * - Hold at SS, TT and FF
     - -51.2, -54.7, -61.0 ps (820 at FF)
     - met, -9.8, -18.7 ps (91 at FF)
   * - Port registers of ``clk`` off the mean at SS
     - 45.7 ps, 4 over
     - 45.9 ps, 11 over
   * - Pins over the slew limit at SS
     - 1,790 (worst 0.58 ns)
     - 1,067 (worst 2.19 ns)
   * - Pins over the capacitance limit
     - 1 (27.66 fF)
     - 1 (69.6 fF)
   * - Static IR drop, VDD and VSS (estimates)
     - 1.95%, 1.60%
     - 1.95%, 1.60%

The ECO met hold at SS and took the hold misses at FF from 820 endpoints
to 91 (the worst on host request inputs), but it made setup 414 ps worse. Its hold
repair added delay cells (``HB4xp67``) that drive long wires: the worst,
``hold49392``, drives 69.6 fF into a single OAI22 input at up to 2.2 ns of
slew, and that gate feeds macro 3's write data. The repair timed
each new net by its placement estimate, and the script's slew repair runs
before the hold repair, so nothing caught the load afterwards. A slew and
capacitance repair and a setup check after the hold repair, or hold buffers
placed beside their loads, are the next changes to the ECO; neither was tried,
since another ECO and sign-off run take about two and a half hours.

The run wrote the top's figures to ``runs/signoff.csv`` (``--record``),
which until then held route 2's, so ``record`` is not judged in it. Every
other check passes, DRC on the sample of 250 windows, LVS, routing and
gate-level simulation included, and every miss is on the pending list, so
the verdict is SIGNOFF OPEN. Power is 304.96 mW at TT with the partitions
(an estimate).

Checks after the ECO
--------------------

The steps that ``make signoff`` runs after the top's ``signoff`` run, on
the views after the ECO:

.. code-block:: text

   PASS  SLVT share of the whole design (top and 4 partitions) 9.8% of 139668 cells (LVT 124615, RVT 1330, SLVT 13723), at most 35%
   FAIL  rq_plane utilization 55.1% (cells and macros over the core), target 54% +- 1
   PASS  static IR drop on VDD 2.75% (rq_plane 0.801% + regent_rq 1.95%), at most 3%
   PASS  static IR drop on VSS 2.42% (rq_plane 0.826% + regent_rq 1.6%), at most 3%
   FAIL  port register clock regent_rq SS clk: worst 45.9 ps off the mean 536.2 ps (u_crossbar.g_plane[3].u_register.held_data[244]$_DFF_P_/CLK at 490.3 ps), 11 of 666 over, at most 44.4 ps
   FAIL  flat func/SS setup: WNS -654.1 ps, TNS -90304.3 ps
   FAIL  flat func/SS hold: WNS -4.4 ps, TNS -10.3 ps
   FAIL  flat func/FF setup: WNS -210.3 ps, TNS -1543.1 ps
   FAIL  flat func/FF hold: WNS -25.2 ps, TNS -1491.0 ps
   PASS  flat shift/SS setup: WNS 617.0 ps, TNS 0.0 ps
   PASS  flat shift/SS hold: WNS 4.2 ps, TNS 0.0 ps
   PASS  flat shift/FF setup: WNS 746.6 ps, TNS 0.0 ps
   FAIL  flat shift/FF hold: WNS -17.4 ps, TNS -736.4 ps
   scan-shift: regent_rq 6_final: 6 chains, 0 failed checks, 1403 s: PASS
   detour: 30136 nets measured (30136 from wires, 0 from guides), 0 without either, 93 over 3.0 times, 0 exempt

Flat hold after the ECO misses by 25.2 ps at FF, against 18.7 ps in
``signoff`` with the partition's abstract. The ECO's detailed route added
detours: 93 nets lie over three times their span (60 before it), 64 of
them buffer nets; none is a clock net. The picture at the head of this
record is of the views after the ECO. ``make handoff`` then passed: it wrote
every view, and the flat GDS holds the 4 partitions and 30 macros of the
netlists.

