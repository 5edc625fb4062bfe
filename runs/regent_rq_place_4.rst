regent_rq placement 4: the read mux as a positional tree
=========================================================

This placement tried one change to the top's RTL against placement 3: the
drain's 8:1 read mux, an OR chain over the columns in the order 0, 2, 4, 6,
1, 3, 5, 7, written as a three-level tree of neighbouring columns (commit
fa65b77). The module was proven equal to the previous one by Yosys
``equiv_simple`` (13,519 of 13,519 points), and the top bench passed. The
flow, floorplan and partition abstract were those of placement 3.

.. code-block:: text

   timing 3_place.odb SS: setup WNS -111.6 ps TNS -320.3 ps, hold WNS 11.7 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 50.5 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1662858        736656           44.30%            10 /  1 / 6000
   M3             2094155       1016514           48.54%             1 / 11 / 1428
   M4             1613792        760926           47.15%             9 /  1 / 8601
   M5             1818035        798612           43.93%             1 /  6 / 1105
   M6             1402123        699123           49.86%            10 /  1 / 10329
   M7             1413835        301208           21.30%             1 /  8 / 475
   Total         10004798       4313039           43.11%            32 / 28 / 27938

The worst path runs from the select register ``u_banks.stage_high[4]``
through five buffers to an AO22 beside its column, then over a long wire to
an AO221 (292 ps with its wire) and on to ``u_banks.drain_data[390]``. ABC
maps the tree into AO22 and AO221 cells of its own grouping, so the
positional order of the RTL does not survive into the netlist, and the
partial sums were placed between the columns and the drain rather than
beside the columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - SS setup WNS
     - -7.2 ps
     - -111.6 ps
   * - SS setup TNS
     - -53.4 ps
     - -320.3 ps
   * - Global route overflow (eight iterations)
     - 4,931
     - 27,938

The change was reverted (commit 27a3cba), and the top goes on from the RTL
of placement 3.
