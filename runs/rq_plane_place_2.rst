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

The cells grew from 16,436 to 16,817 at synthesis (+381, mostly the
256-bit hold mux on ``wr_data`` that replaces the output gate's dependence
on ``wr_ready``) and from 16,958 to 17,260 placed, 2,808 um2 of cell area,
56.2% utilization. The weakest clock-gate enable after the tree now has
+154.7 ps. The worst path after the tree runs from the ``rst_n`` port to
``link_tx_valid`` and ``link_up`` (+43.8 ps): it has no logic, and hold
buffers on its input budget take the setup time, so it belongs to the
constraints' rebudget.

All bench runs pass on the changed RTL, and a lockstep comparison of the
old and new partition over 6 million cycles of random traffic on six seeds
showed no output difference. Routing, extracted timing and mutants were not
run in this record.
