regent_rq global route 6: clock tree 5 on placement 13, and placement 14's ``s7``
================================================================================

Three global routes, each the flow's ``do-5_1_grt`` on four threads in a
build variant of its own, beside other runs: 30 congestion iterations,
layer adjustments M2 0.45, M3 0.35, M4 0.15 and M5 to M7 0.10, clock nets on
M4 to M7, no repair at global route.

* ``r1``: placement 13 with the tree step of clock tree 5 as first run (the
  ring clock's partition branch, *regent_rq clock tree 5*), before the gate
  copies were split along the scan chain.
* ``b13p``: placement 13 with no tree (its ``3_place.odb`` taken as
  ``4_cts.odb``), for the congestion figures of the trials without a tree.
* ``s7p``: placement 14's candidate ``s7`` (the drain and head registers
  held in two layers over the spine, *regent_rq placement 14*) with no tree.

Timing figures are the flow's own report at the end of the stage
(``5_global_route.rpt``, both corners loaded, global-route parasitics in the
routing session), on abstract views: estimates. Detour figures come from
``flow/lib/detour_report.tcl`` on ``r1``'s ``5_1_grt.odb`` (scan and ring
nets exempt by name).

``r1``
------

.. code-block:: text

   M2             1309233        591993           45.22%             0 /  0 /  0
   M3             1932952       1061334           54.91%             0 /  0 /  0
   M4             1970904        977078           49.58%             0 /  0 /  0
   M5             2274149       1073227           47.19%             0 /  0 /  0
   M6             2052329        811760           39.55%             0 /  0 /  0
   M7             1703161        513384           30.14%             0 /  0 /  0
   Total         11242728       5028776           44.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3129753 um
   [INFO GRT-0303] Global routing runtime = 02:13:17
   detour: 38901 nets measured (0 from wires, 38901 from guides), 0 without either, 205 over 3.0 times, 0 exempt
   FAIL: 205 nets detour over 3.0 times their pins' half perimeter

No overflow after layer assignment, as with clock trees 3 and 4, and 205
nets over three times their pins' span (184 with clock tree 4): 110 buffer
nets, 38 reorder macro read data nets, 19 read chain nets, 4 ``bank_wdata``
nets and 34 others; the worst, ``u_banks.g_macro[5].u_sram.rdata[66]``,
runs 575.7 um for 42.6 um. Of the 124 that ``detour_where.tcl`` could
place by their pins, 80 lie at x = 280 to 360 um, y = 140 to 180 um, the
same corner as before. The flow's worst setup at this stage is
-1,098.3 ps, again on a plane bus wire into column 5: from
``u_crossbar.g_plane[0]``'s ``held_data[124]`` to macro 5's ``wd_in[124]``,
where one ``BUFx2`` takes 337 ps and the last net to the macro pin has a
340 ps slew. Hold at this stage: -86.8 ps on ``clk`` and -36.4 ps on
``ring_clk`` at FF, against -117.9 ps on ``ring_clk`` with clock tree 4
(``gc5``): the ring branch took 81.5 ps off the ring clock's worst hold.

Congestion by iteration
-----------------------

Total overflow of the router's report after each fifth congestion
iteration, and the result after layer assignment:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``b13p`` (placement 13, no tree)
     - ``r1`` (placement 13, clock tree 5)
     - ``s7p`` (``s7``, no tree)
   * - 5
     - 1,744
     - 1,563
     - 1,839
   * - 10
     - 171
     - 218
     - 446
   * - 15
     - 56
     - 79
     - 310
   * - 25
     - 3
     - not read
     - 15
   * - after layer assignment
     - 0 (3,060,923 um of wire, 2 h 02 min)
     - 0 (3,129,753 um, 2 h 13 min)
     - 8 edges (3 on M2, 1 on M4 and M6 each in the iterations' last report; 2,382,341 um, 1 h 56 min); the stage stopped on EST-0005 and wrote no database

``s7`` took the eastern corner's overflow away (x = 280 to 340 um,
y = 140 to 180 um: 214 at iteration 5 for placement 13, 79 for ``s7``) and
cut the wire by 22% (2.38 against 3.06 million um, both without a tree),
but put its own at the mouths of columns 2 to 4 (x = 120 to 260 um,
y = 160 to 180 um, mostly vertical), where the bank logic stands densest
under the lower macro row, and the router did not clear it. It is not the
committed placement; its wire figure makes it the base for the next trial.
