rq_plane placement 2: clock-gate enables from registered terms
===============================================================

After ``rq_plane placement 1`` the worst checks after the clock tree were
clock-gate enables computed about ten logic levels behind ``u_match.stale``
and straight from the ``wr_ready`` port. The RTL now registers the payload
test at the port register and builds the word and output register gates'
enables from registered terms. The partition was run again through
placement and the clock tree in a separate build folder with the same
scripts.

.. code-block:: text

   timing 3_place.odb SS: setup WNS 103.4 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 189.1 ps TNS 0.0 ps, hold WNS -12.0 ps TNS -72.2 ps
   timing 4_cts.odb SS: setup WNS 43.8 ps TNS 0.0 ps, hold WNS 24.1 ps TNS 0.0 ps
   timing 4_cts.odb FF: setup WNS 147.4 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - SS setup WNS, placed
     - +96.3 ps
     - +103.4 ps
   * - SS setup WNS, after the tree
     - +11.4 ps
     - +43.8 ps
   * - FF hold WNS, after the tree
     - +1.5 ps
     - +2.3 ps

All bench runs pass on the changed RTL. Routing was not run, and the cell
count and area of this run were not recorded.
