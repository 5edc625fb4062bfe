regent_rq route 5: the committed flow with the clock H-tree held low
====================================================================

Route 5 is the committed top flow after the clock H-tree was held below
y = 150 um (``CLOCK_TRUNK_REGION``, ``c11`` in *regent_rq global route 8*),
built by ``make signoff`` on eight threads: the stages from synthesis to
placement were kept from route 4 (their inputs' content was unchanged), and
the tree and global route came out as ``c11``'s to the last digit (setup
after the tree's repair -46.1 ps on 660 endpoints, 2,392 hold buffers, no
overflow, 3,088,762 um, -260.3 ps setup and -67.8 ps hold at the stage's
end). The final views were copied aside when the finish stage passed, before
the ECO that follows in ``make signoff`` could edit them, and timed there.

.. image:: img/regent_rq_route_5.png

The routed top (``flow/regent_rq/image.tcl`` on the copied ``6_final.odb``,
M1 to M7).

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40731.
   [INFO DRT-0199]   Number of violations = 10987.
   [INFO DRT-0199]   Number of violations = 9716.
   [INFO DRT-0199]   Number of violations = 580.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 62749 um^2 53% utilization.
   Elapsed time: 1:48:04[h:]min:sec. CPU time: user 45856.45 sys 2435.98 (744%). Peak memory: 36342608KB.

Clean after six iterations (route 4: nine) in 1 hour 48 minutes at
36.3 GB. The finish stage took 8 minutes. The project's detour report on
the routed wires (``flow/lib/detour_report.tcl`` on the copied
``5_route.odb``) still fails:

.. code-block:: text

   detour: 40252 nets measured (40252 from wires, 0 from guides), 0 without either, 74 over 3.0 times, 0 exempt
   u_banks.g_macro\[5\].u_sram.rdata\[87\],37.4,214.4,5.72

37 of the 74 are reorder macro read data (34 of them macro 5's), 36 are
buffer and read-column nets and one a read chain net. No clock net is among
them (route 4: ``clk_trunk_45_out`` at 3.3 times).

Timing
------

``signoff run --only slack,clocks,electrical`` (version 1.6d) on a copy of the
top's configuration whose files point at the copied views (partitions by
their abstract views, macros by their typical views, so every figure is an
estimate):

.. code-block:: text

   fail setup/func/SS: -0.34538 ns (at least 0), u_crossbar.owned[46]$_SDFF_PN0_/QN to u_banks.g_macro[14].u_sram.u_macro/wd_in[138]; 3950 of 19127 endpoints miss, by 350 ns in all
   fail output_setup/func/SS: -0.10716 ns (at least 0), u_sprayer.req_slot[22]$_DFF_P_/QN to scan_out[0]; 22 of 1123 endpoints miss, by 0.7283 ns in all
   fail setup/func/TT: -0.099096 ns (at least 0), ...; 178 of 19127 endpoints miss, by 4.394 ns in all
   fail hold/func/FF: -0.073223 ns (at least 0), u_output.g_entry[0].word[44]$_DFF_P_/QN to u_output.g_entry[0].word[520]$_DFF_P_/SI; 1008 of 19124 endpoints miss, by 26.27 ns in all
   fail output_hold/func/FF: -0.003154 ns (at least 0), u_plane1/link_tx_flit[66] to plane1_tx_flit[66]; 24 of 1123 endpoints miss, by 0.02978 ns in all
   fail port_skew/func/SS/clk: 0.059731 ns (at most 0.04445), u_request.tag[3]$_DFFE_PP_/CLK at 0.5281, mean 0.5878; 53 of 665 port registers over
   fail slew/func/TT: 207.69 ps (at most 60), u_crossbar.g_plane[3].u_register.held_event$_DFF_P_/CLK; 22 of 6510 pins over
   fail slew/func/SS: 2264 pins over; worst place33866/A 0.4814 ns (at most 0.32), _36611_/B1 0.4601 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _56006_/Y 25.97 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4 (trunk net detoured)
     - Route 5 (H-tree held low)
   * - Setup at SS
     - -509.2 ps, 3,114 endpoints
     - -345.4 ps, 3,950 endpoints
   * - Setup at TT
     - not read
     - -99.1 ps, 178 endpoints
   * - Hold at FF
     - -240.0 ps, 2,654 endpoints
     - -73.2 ps, 1,008 endpoints
   * - Port registers of ``clk`` off the mean at SS
     - 200.0 ps, 495 of 665 over
     - 59.7 ps, 53 of 665 over (limit 44.45 ps)
   * - Clock pins over 60 ps at TT
     - 28 (worst 148.5 ps)
     - 22 (worst 207.7 ps)
   * - Pins over the slew limit at SS
     - 2,130 (worst 0.64 ns)
     - 2,264 (worst 0.48 ns)
   * - Nets over three times their span
     - 82
     - 74

Holding the tree low took the clock back: hold at FF from -240.0 to
-73.2 ps, port register skew from 200.0 to 59.7 ps and worst setup from
-509.2 to -345.4 ps. Setup now misses on more endpoints, since the registers
that the detoured net had clocked late no longer gain from it.

Setup by path group
-------------------

The failing endpoints at SS, grouped by a diagnostic session on the copied
views with their SPEF (one path an endpoint, by the launching and capturing
cells; that session counts 4,078 failing endpoints against signoff's 3,950,
so the counts are indicative):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Worst (ps)
   * - Crossbar owner registers (``u_crossbar.owned``) to the macros' write data
     - 1,583
     - -345.4
   * - Read stage to the drain register
     - 451
     - -337.8
   * - Plane 3 register to the write data
     - 521
     - -310.9
   * - Window head select
     - 209
     - -310.6
   * - Plane 2 register to the write data
     - 178
     - -308.1
   * - Window ``read_use`` to the owner registers
     - 50
     - -273.8
   * - Partitions 2 and 3's ``wr_valid`` to their plane registers' clock gates
     - 64
     - -237.9
   * - Planes 0 and 1 to the write data
     - 149
     - -203.8
   * - ``host_rsp_ready`` to the host response registers
     - 507
     - -162.0

The write side holds most of the misses: each owner register selects one
plane for one macro and drives that macro's 256 write gates, and each plane
register drives its bus to all 16 macros from its partition's end of the
die. Where the write gates stand on route 5 was not measured.

Layout checks
-------------

``signoff run --only drc,lvs,ir,routing,antenna,placement`` on the same copy,
four jobs, beside the ECO:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  routing      6 of 6 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 2954 s
           note: the deck ran on 250 of the die's 1247 windows; --seed draws others
           note: 375646 markers lie in 16 rules that stock blocks break too, and are not judged

The static drop reads 1.55% (VDD) and 1.56% (VSS) against the top's 2%
(10.8 and 10.9 mV), as on route 3, from the SRAM power of the
specification: estimates. LVS traces the metal and vias to the cells' pins,
takes the macros as their LEF pins and the partitions to their pins, as the
notes of the check say. The DRC deck ran on a sample of 250 windows, as
its note says.

ECO
---

``make signoff`` went on to the ECO (``make regent_rq-eco``) on the routed
database:

.. code-block:: text

   eco: routed setup WNS -345.4 ps, TNS -333001.1 ps, worst at u_banks.g_macro[14].u_sram.u_macro/wd_in[138]
   eco: routed hold WNS -88.6 ps, TNS -36618.6 ps, worst at u_plane2/link_rx_flit[4]
   [INFO RSZ-0038] Inserted 369 buffers in 506 nets.
       final |       0 |    2976 |        0 |      0 |     0 |    +0.0% | -239.516 |   -20154.9 |   -37375.0 |   1320 | u_crossbar.g_plane\[3\].u_register.u_gate.u_icg_clone_18/ENA
   [INFO RSZ-0051] Resized 2976 instances: 826 up, 1 up match, 0 down, 2149 VT
   [INFO RSZ-0046] Found 1331 endpoints with hold violations.
   [ERROR DPL-0036] Detailed placement failed.
   eco: detailed placement with unchanged cells locked failed (DPL-0036), placing again with every cell free
   eco: 4626 instances new, resized or moved; wires taken off 6935 nets
   eco: 9015 nets without wires before the detailed route
   Out of memory: Killed process 20038 (openroad.bin) total-vm:26367968kB, anon-rss:25598192kB

Its slew repair buffered 506 nets, and its setup repair, by sizing and
threshold swaps only (the ECO does not buffer for setup), took the worst
setup over both corners from -345.4 to -239.5 ps and the failing endpoints
from 3,516 to 1,320, on the extracted parasitics of the unchanged nets. Its
hold repair then worked on 1,331 endpoints. Its detailed route of the 9,015
nets without wires was killed by the kernel at 25.6 GB, 73 minutes in, when
the machine ran out of memory: ``signoff``'s layout checks below had been
started beside it with four jobs. The ECO wrote nothing, so the views that
``make signoff`` went on to check are route 5's.

The rest of ``make signoff``
----------------------------

With the ECO failed, the top's ``signoff run`` was not started; the steps
after it ran on route 5's views:

.. code-block:: text

   FAIL  flat func/SS setup: WNS -345.4 ps, TNS -347259.5 ps
   FAIL  flat func/SS hold: WNS -76.4 ps, TNS -12628.9 ps
   PASS  flat func/FF setup: WNS 24.1 ps, TNS 0.0 ps
   FAIL  flat func/FF hold: WNS -73.2 ps, TNS -35396.8 ps
   PASS  flat shift/SS setup: WNS 495.4 ps, TNS 0.0 ps
   FAIL  flat shift/SS hold: WNS -76.4 ps, TNS -12083.3 ps
   PASS  flat shift/FF setup: WNS 678.3 ps, TNS 0.0 ps
   FAIL  flat shift/FF hold: WNS -73.2 ps, TNS -35483.3 ps
   port_clock: regent_rq SS clk insertion delay 587.8 ps (mean of 6452 registers), skew 222.6 ps
   FAIL  port register clock regent_rq SS clk: worst 59.7 ps off the mean 587.8 ps (u_request.tag[3]$_DFFE_PP_/CLK at 528.1 ps), 53 of 665 over, at most 44.4 ps
   FAIL  port register clock regent_rq TT clk: worst 46.9 ps off the mean 461.0 ps (u_request.tag[3]$_DFFE_PP_/CLK at 414.1 ps), 11 of 665 over, at most 44.4 ps
   PASS  port register clock regent_rq FF clk: worst 39.5 ps off the mean 388.2 ps (u_request.tag[5]$_DFFE_PP_/CLK at 348.7 ps), 0 of 665 over, at most 44.4 ps
   PASS  SLVT share of the whole design (top and 4 partitions) 9.0% of 137409 cells (LVT 124742, RVT 288, SLVT 12379), at most 35%
   FAIL  missing input /work/main/build/signoff/regent_rq/report.json
   check-targets: failed: ir port-clock
   signoff: 9 passed, 3 failed

Flat timing across both levels (``make flat-timing``) agrees with
``signoff``'s top-level figures: setup misses only in ``func`` at SS, and
hold misses by 73 to 76 ps in both modes at both corners. The target
checks pass SLVT share, utilization, orientation, channels and pin order;
the summed IR check fails on its missing input (the top's ``signoff``
report, not written), and the port clock check fails at SS and TT. The
insertion delay of ``clk`` at SS is 587.8 ps on the mean of the top's
registers. The scan shift simulation of the top's chains and ``make
handoff`` passed on route 5's views. The partition's ``signoff run``, beside
the top's build, gave SIGNOFF PASS (29 checks, 8 minutes).
