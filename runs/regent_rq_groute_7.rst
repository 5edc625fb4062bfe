regent_rq global route 7: clock tree 6 with 12 registers a gate copy, and the layer adjustments
============================================================================================

The committed tree, clock tree 6 with ``CLOCK_GATE_SINKS = 12``
(*regent_rq clock tree 6*, variant ``c9``), had been judged only at the tree
step. Its global route is judged here, with four other runs on the same
``4_cts.odb``. Each is the flow's ``do-5_1_grt`` on three threads in a build
variant of its own, beside the ECO's detailed route on route 3 (eight
threads) and each other. Timing figures are the flow's own report at the
end of the stage (global-route parasitics, abstract views): estimates.
Detour figures come from ``flow/lib/detour_report.tcl`` on the stage's
``5_1_grt.odb``, with the scan and ring nets exempt by name, as in
``make regent_rq-detour``.

``c9``: the committed flow
--------------------------

Thirty congestion iterations with the layer adjustments M2 0.45, M3 0.35,
M4 0.15 and M5 to M7 0.10, then ``post_groute.tcl``:

.. code-block:: text

   M2             1308822        608772           46.51%             2 /  0 /  3
   M4             1970904        992583           50.36%             1 /  0 / 151
   M5             2274149       1112149           48.90%             1 /  1 /  8
   M6             2052329        781826           38.09%             2 /  0 / 19
   M7             1703161        502473           29.50%             0 /  1 /  4
   Total         11242317       5121700           45.56%             6 /  2 / 185
   [INFO GRT-0018] Total wirelength: 3189639 um
   [INFO GRT-0303] Global routing runtime = 02:10:01
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Elapsed time: 2:17:34[h:]min:sec.

185 edges stay over capacity after layer assignment, so the stage stops on
``EST-0005`` (as noted for overflowing routes before) and writes no
database; ``post_groute.tcl`` did not run. The edges lie at the lower macro
row's west pin corners, y = 168 to 175 um, at x = 178, 229 and 281 um
(columns 3, 4 and 5), among the macros' read data and the read chains
(``congestion.rpt``: ``u_banks.g_macro[5].u_sram.rdata[...]``,
``u_banks.chain_high[...]``). Clock tree 6 with 24 registers a copy (``c7``)
had routed with no overflow on the same placement and adjustments; the 174
more gate copies of ``c9`` add clock nets on M4 to M7 beside these pins.
The flow's change to 12 registers a copy had been committed before its
global route was run.

Other global routers and settings
---------------------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Setting
     - Result
   * - ``g1``
     - ``-use_cugr`` (the CUGR router) with the flow's adjustments
     - 48,204 nets with overflow, total overflow 128,800, in 2 min 51 s:
       not usable
   * - ``g4``
     - ``-use_cugr`` with no adjustment (M2 to M7 0.0)
     - 39,268 nets with overflow, total overflow 116,506: not usable; CUGR
       is not tried again
   * - ``g2``
     - 30 iterations with ``-critical_nets_percentage 10``
     - stopped at its 23rd extra iteration to keep memory for the ECO's
       detailed route; no figure
   * - ``g3``
     - 30 iterations, M4 0.10 and M5 to M7 0.05 (M2 and M3 as before)
     - no overflow after layer assignment (below); 1 h 49 min

A first ``g3`` was stopped by mistake at its 21st iteration and started
again.

``g3``
------

.. code-block:: text

   M2             1308822        569156           43.49%             0 /  0 /  0
   M3             1932952       1018665           52.70%             0 /  0 /  0
   M4             1979907        991486           50.08%             0 /  0 /  0
   M5             2460613       1115520           45.34%             0 /  0 /  0
   M6             2053071        798532           38.89%             0 /  0 /  0
   M7             1703652        482261           28.31%             0 /  0 /  0
   Total         11439017       4975620           43.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3084715 um
   detour: 39154 nets measured (0 from wires, 39154 from guides), 0 without either, 160 over 3.0 times, 0 exempt
   FAIL: 160 nets detour over 3.0 times their pins' half perimeter
   worst slack max -710.73

No overflow, 3.3% less wire than ``c9`` and 1.4% less than ``r1`` (clock
tree 5, 3,129,753 um), and 160 detoured nets against 205 for ``r1``: the
fewest of any global route of floorplan 2, still over the bar of none. The
stage's worst setup without any repair reads -710.7 ps against -1,098.3 ps
for ``r1``. The flow now leaves M4 0.10 and M5 to M7 0.05 of their capacity
free at global route. The reserve is for the detailed router's access to
the pins, and the detailed route of route 3 cleared the reserve of
0.15 and 0.10 in nine iterations, with 433 violations left after the third;
whether the smaller reserve routes as cleanly is not known until the
committed flow is routed. ``g3`` ran without ``post_groute.tcl``; the
committed global route with it (``c9h``) was started on ``c9``'s tree.

A stronger gate copy
--------------------

A diagnostic session on ``c7``'s ``4_cts.odb`` (24 registers a copy) took
its 453 ``ICGx4_ASAP7_75t_L`` cells to ``ICGx8DC_ASAP7_75t_L`` in place and
counted the clock pins over 60 ps at SS on placement parasitics: 469
against 2,247, but the worst pin went from 144.7 to 240.9 ps, since the
buffers above the copies were left as they were. The tree step with 24
registers a copy of ``ICGx8DC`` (variant ``c10``) gave:

.. code-block:: text

       final |       9 |    1025 |      103 |     28 |    66 |    +0.0% |  -84.495 |    -3345.6 |   -15174.3 |    857 | u_sprayer.req_addr\[224\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3592 hold buffers.

Setup after the tree's repair -84.5 ps (857 endpoints) against -50.8 ps
with 12 ``ICGx4`` registers a copy and -42.2 ps with 24, and 3,592 hold
buffers against 2,328 and 1,826. The flow keeps ``ICGx4`` copies of 12
registers. ``c10``'s global route was stopped after a few minutes for
memory; its clock pin slews were not counted.
