regent_rq placement 3: timing repair after detailed placement
=============================================================

The third placement of the top used the RTL of the top as committed after
the header-bit tie (synthesized again), the partition abstract of
``rq_plane placement 1``, and two flow changes: routability-driven
placement off (its inflation loop ran over an hour without converging on
this design), and a timing repair step after detailed placement
(``POST_DETAIL_PLACE_TCL``: ``repair_timing_helper`` at both corners on the
placed parasitic estimate, then legalization and a placement check).

.. code-block:: text

   timing 3_place.odb SS: setup WNS -7.2 ps TNS -53.4 ps, hold WNS 15.2 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 144.1 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 3
   * - SS setup WNS
     - -191.4 ps
     - -7.2 ps
   * - SS setup TNS
     - -4,330.4 ps
     - -53.4 ps
   * - FF hold WNS
     - -3.9 ps
     - +0.2 ps

The worst paths are still the read mux (``u_banks.stage_high[7]`` to
``u_banks.drain_data[375]``, -7.2 ps) and the write crossbar
(``u_crossbar.g_plane[3].u_register.held_data[215]`` to the macro of bank
9, -5.6 ps), now within the -45 ps asked of placement. The repair sizes the
select's buffer tree rather than shortening it, so the structural fixes
named in the earlier records still apply before routing.

The first placement had soft blockages under the partitions. They made
global placement push the 1,308 link port buffers away from their pins
(677 ended more than 30 um off), and most of that run's overflow lay over
``u_plane1`` and ``u_plane2``. This placement runs without them, and its
port buffers sit under their pins. Its global route (R8, eight repair
iterations, 24 minutes):

.. code-block:: text

   M2             1662616        674121           40.55%             7 /  0 / 865
   M3             2094155        922202           44.04%             2 /  9 / 475
   M4             1613792        683866           42.38%             6 /  0 / 1117
   M5             1818035        746270           41.05%             1 /  6 / 643
   M6             1402123        621816           44.35%             6 /  0 / 1611
   M7             1413835        285543           20.20%             0 /  3 / 220
   Total         10004556       3933818           39.32%            22 / 18 / 4931

   groute: over u_plane1 (all layers)       43
   groute: over u_plane2 (all layers)      275

The overflow fell from 102,432 to 4,931 gcell edges. The band holds 1,816
of it and the column channels 2 to 4 another 436, in a hot spot at x 120 to
280 um and y 140 to 180 um where the band meets the lower macro row. Its
nets are mostly macro read and write data: the flat read mux, with its
drain register in the centre, pulls the 4,096 read wires toward the middle
columns. Detailed routing is not started with this overflow.
