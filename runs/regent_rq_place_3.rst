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
named in the earlier records still apply before routing. Global routing of
this placement was not run, so the overflow figure of placement 1 stands.
