regent_rq placement 2: replicated read-mux select (not taken)
=============================================================

``regent_rq placement 1`` missed setup at SS by 191.4 ps on the read mux:
one select register drove every mux leg across the bank array. In a scratch
copy of the RTL, the select of ``rq_reorder_banks`` was replicated into
registers kept apart from each other, and the top was placed again in a
separate build folder with the same scripts and the partition abstract of
``rq_plane placement 1``. The bench passed on the changed RTL.

.. code-block:: text

   timing 3_place.odb SS: setup WNS -199.2 ps TNS -5375.7 ps, hold WNS 18.1 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 132.5 ps TNS 0.0 ps, hold WNS -7.5 ps TNS -90.5 ps

.. list-table::
   :header-rows: 1

   * - Worst paths at SS
     - Slack (ps)
   * - ``u_banks.low_select[31]`` to ``u_banks.drain_data[236]``
     - -199.2
   * - ``u_crossbar.g_plane[0].u_register.held_data[249]`` to ``u_banks.g_macro[5].u_sram.u_macro``
     - -158.2

The copies did not help: one copy still drives the mux legs of a whole
256-bit half word across the array, so the fan-out moved rather than
shrank, and TNS grew. The write crossbar's wire from ``u_plane0``'s plane
register to the macros of bank 5 now shows as the second path, the plan's
first timing-critical path. The change was not committed. The next attempt
needs the read mux cut by position: a first mux stage per column registered
beside the column (which costs a latency cycle unless the head check's
stage absorbs it), and plane registers placed nearer the band's centre or
split into a register at the partition and one at the banks.

A second version registered each copy from its own macro's read strobe, so
that the placer pulls it toward its column, and kept each column's AND
stage as its own net. Without the repair step of ``regent_rq placement 3``
it placed at -143.9 ps (TNS -2,750.4 ps); with that step at -30.9 ps (TNS
-195.5 ps), worse than placement 3 without the change (-7.2 ps). The worst
paths then ran from the east column's macro output through about 270 ps of
wire to an AND placed mid-way. It was not taken either: the copies and
their gates need a region beside each column in the floorplan before the
RTL change pays.

