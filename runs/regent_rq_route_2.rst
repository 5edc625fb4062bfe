regent_rq route 2: the first clean detailed route of the top
============================================================

Route 2 ran the committed flow's detailed route on placement 9's clock tree
and 30-iteration global route (108 gcell edges over capacity,
``runs/regent_rq_place_9.rst``), to the router's own end, on 14 threads:

.. code-block:: text

   make regent_rq-do-5_2_route NUM_CORES=14

It then ran the flow's fill, final report and GDS merge
(``regent_rq-do-5_3_fillcell``, ``regent_rq-do-finish``,
``regent_rq-do-gds``). No setting changed from route 1, which had stopped
after two iterations: the two runs agree, count for count, up to there.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52409.
   [INFO DRT-0199]   Number of violations = 19233.
   [INFO DRT-0199]   Number of violations = 18503.
   [INFO DRT-0199]   Number of violations = 2343.
   [INFO DRT-0199]   Number of violations = 565.
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0195] Start 7th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0195] Start 9th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Took 11170 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   Elapsed time: 3:07:41[h:]min:sec. CPU time: user 113810.77 sys 2910.23 (1036%). Peak memory: 35929732KB.
   Total wire length = 1969792 um.
   Total number of vias = 1050228.
   [INFO ANT-0002] Found 0 net violations.

The third iteration did the work (18,503 to 2,343 in 27 minutes); the
first three took 2 hours of the 3. The design area after the final report
is 60,844 um2 (54% of the core).

.. image:: img/regent_rq_route_2.png

Timing
------

``signoff run signoff/regent_rq.toml --only slack,corners,clocks,electrical,parasitics``
on this database (the partitions timed by their abstract views):

.. code-block:: text

   fail setup/func/SS: -1.0485 ns (at least 0), u_crossbar.g_plane[0].u_register.held_data[170]$_DFF_P_/QN to u_banks.g_macro[13].u_sram.u_macro/wd_in[170]; 2633 of 18521 endpoints miss, by 296.7 ns in all
   fail hold/func/SS: -0.048921 ns (at least 0), plane2_rx_flit[122] to u_plane2/link_rx_flit[122]; 163 of 18518 endpoints miss, by 5.845 ns in all
   fail setup/func/FF: -0.63996 ns (at least 0), ...; 139 of 18521 endpoints miss, by 16.24 ns in all
   fail hold/func/FF: -0.11515 ns (at least 0), plane2_rx_valid to u_plane2/link_rx_valid; 452 of 18518 endpoints miss, by 27.85 ns in all
   fail slew/func/SS: 3140 pins over; worst _36208_/A2 2.25 ns (at most 0.32), place33086/A 1.825 ns (at most 0.32)
   fail capacitance/func/SS: 20 pins over; worst _37201_/Y 87.75 fF (at most 46.08), _37177_/Y 74.69 fF (at most 46.08)

``corners`` and ``parasitics`` pass their items. ``clocks`` (1,293 s):

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052347 ns (at most 0.04445), u_output.host_rsp_data[247]$_DFFE_PP_/CLK at 0.6931, mean 0.6408; 62 of 666 port registers over
   fail slew/func/TT: 203.59 ps (at most 60), u_settings.u_node.out_data[3]$_SDFF_PN0_/CLK; 12 of 6510 pins over

``make port-clock PORT_CLOCK_LEVELS=regent_rq`` agrees at SS (52.3 ps, 62
over) and passes at TT (37.8 ps); ``ring_clk`` passes.
A second ``--only`` run took ``placement``, ``macros``, ``grid``,
``antenna``, ``power``, ``lvs``, ``structure`` and ``crossings``: each
passes every item but the pending rows that this route made stale, which
were removed. ``routing`` (1,316 s) passes. ``ir`` (911 s) misses:

.. code-block:: text

   fail drop/VDD: 3.4793 % (at most 2), 24.4 mV at u_plane0 (46.224, 44.097)
   fail drop/VSS: 4.0266 % (at most 2), 28.2 mV at u_plane1 (138.672, 43.713)
   figures: die_area_um2=1.1326e+05 core_area_um2=1.1177e+05 cell_area_um2=8039.1 wire_length_um=1.9698e+06 power_mw=299.72

The drop is an estimate (the SRAMs' power is the specification's figure).
At 299.7 mW over 0.113 mm2 the top draws 2.6 W/mm2, and its worst points lie
over the partitions, which the mesh feeds only through M7. ``make
check-targets`` sums it with the partition's: 4.31% on VDD and 4.92% on VSS,
against 3%. Its other items pass on this route: SLVT 8.6% of all cells
(16.0% of the top's), the channels between partitions 10.37 um, the south
pin order (1,970 pins).

A third ``--only`` run took ``gatesim``, ``equiv``, ``rtl``, ``size``,
``sdc``, ``constrained`` and ``exceptions``: all pass their items (the
first three but for stale pending rows, removed). ``equiv`` and ``rtl``
compare with ``scan_en`` and the partitions' scan inputs held low, as
``[[inserted]]`` states.

These ``--only`` runs were followed by a whole run (below). ``make
scan-shift LEVEL=regent_rq`` on the routed netlist shifted through the six
chains (23,546 scan flops) and passed in 1,963 s; a first try had been
stopped by a 25-minute time-out of its own before a verdict.

.. code-block:: text

   scan-shift: scan_out[0]: 6508 bits returned after exactly 6444 cycles
   scan-shift: regent_rq 6_final: 6 chains, 0 failed checks, 1963 s: PASS

``make flat-timing`` on
this route and the partition's ECO'd final views:

.. list-table::
   :header-rows: 1

   * - Context
     - Setup WNS (TNS), ps
     - Hold WNS (TNS), ps
   * - func, SS
     - -1,048.5 (-308,345.8)
     - -105.9 (-16,902.1)
   * - func, FF
     - -640.0 (-16,235.0)
     - -119.3 (-37,166.6)
   * - shift, SS
     - +552.7 (0)
     - -100.9 (-15,879.9)
   * - shift, FF
     - +728.4 (0)
     - -121.2 (-37,674.0)

Each partition port's worst instance, with its setup and hold slack, is in
``runs/flat_ports/regent_rq_route_2_MODE_CORNER.csv``: copies of the files
that ``make flat-timing`` (``flow/lib/flat_timing.tcl``) wrote for this
route, kept for the rebudget of the partition's ports. They carry the
detours and the clock wiring described below.

Signoff run 1 of the top
------------------------

``signoff run signoff/regent_rq.toml -j 3 --record`` ran every check in
both modes on this route, in 2 hours 50 minutes, most of it in ``drc``
(10,185 s) and ``mutants`` (8,307 s):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10185 s
           fail pending/*: nothing fails under the pending row regent_rq:drc: remove the row
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
           note: 177541 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL regent_rq (not signed off): 23 passed; failed: drc, levels, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The deck found no judged marker in the windows that it drew, and the GDS
holds every wire and cell of the database. ``drc``, ``levels`` and
``record`` failed only on their pending rows, which this run made stale and
which were removed; ``runs/signoff.csv`` now holds the top's figures. The
open checks are the misses above, now also at TT: setup -795.7 ps and hold
-90.5 ps (``plane2_rx_flit[106]``), and slew over the limit on 2,088 pins.

Diagnosis: detours at the channel mouths
----------------------------------------

The setup misses are not in the logic. The worst path's ``OAI22x1`` reads
2.25 ns of slew at its input from ``net36423``, a six-load net whose pins
span 130.6 um and whose wire is 681.9 um long. A script that compares each
net's routed length with its pins' half perimeter
(``DETOUR_DB=... openroad detour.tcl``, run from a scratch folder and not
committed) found:

.. code-block:: text

   66084 nets, hpwl sum 1488702 um, routed 1969791 um
   detoured (>3x hpwl+20 and >50 um extra): 247 extra 58664 um
   bank_wdata\[1307\]  2 pins, 43.8 um apart, 505.6 um routed, 482.5 um of it on M2 and M3

All 247 lie in the band's top 30 um and the column channels (y = 135 to
195 um, x = 60 to 340 um), where route 1's 19,233 violations were. The
router cleared its last violations there by sending a few hundred nets round
on M2 and M3.

The hold misses lie on the partitions' link inputs (``plane2_rx_*`` to
``u_plane2/link_rx_*``), behind one port buffer. At FF the SDC counts the
input delays from the register nearest the mean arrival, which was 436.0 ps
on the tree's database with placement parasitics and is 366.2 ps routed,
while ``u_plane2/clk`` moved from 347.6 to 389.5 ps. Its last net,
``clknet_leaf_4_clk``, has 244 of its 253 um on M2 and M3 and adds 169.9 ps
of wire delay with a 510 ps slew. That is general: 895 of the top's 1,056
clock nets have more than half their wire on M2 and M3, and the global
route's guides put them there (``clknet_leaf_4_clk``: 25 guides on M1 to M3,
2 on M4) although the platform sets clock nets to M4 and up
(``MIN_CLK_ROUTING_LAYER``, read by its ``fastroute.tcl``), the floorplan's
database holds that range (``getMinLayerForClock`` 4, ``getMaxLayerForClock``
7), and the global route's log counts the clock nets (``Found 1214 clock
nets``). Why the guides do not follow it was not found in this pass. On the tree's
database these paths read -3.2 and -3.0 ps with the partition's present
views, after a repair that ended at +10 ps with the views of its time.

What follows
------------

* Clock nets on M4 to M7, with the tree's non-default rule, checked in the
  global route's guides before a detailed route starts.
* Room at the channel mouths, judged at placement and global route: the
  detours cannot be repaired by buffering alone.
* The timing ECO on the routed database (``make regent_rq-eco``, written in
  this pass and not yet run) repairs hold and setup with extracted
  parasitics and routes the changed nets again, after their wires are taken
  off, since the router keeps the wires it reads (route 1's record).
* A global route of the same tree with M2 and M3 held freer (``make
  regent_rq-groute GROUTE_STAGE=4_cts GROUTE_ITERATIONS=30
  GROUTE_ADJUSTMENTS="M2 0.5 M3 0.35 M4-M7 0.25"``) ran beside this route on
  one thread. After 30 iterations in about 4 hours it started a second series
  without printing its overflow, and was stopped with no figure. It read no
  constraints, so it found no clock nets (GRT-0019), and it is no judge of
  the clock layers.
