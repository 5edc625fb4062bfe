regent_rq placement 12: the committed flow on the routed partition's views
==========================================================================

Placement 12 is the committed flow (floorplan 2, the rows over the upper
macros cut, the M6 pair over the partitions, clock tree 3 with the new
balance step) built from synthesis in the base build with the views of
rq_plane route 3, on six threads, beside other runs. Timing figures are at
SS with placement parasitics and abstract views, so they are estimates.

Placement
---------

.. code-block:: text

   timing: clock tree ideal, parasitics from placement
   timing 3_place.odb SS: setup WNS -6.2 ps TNS -6.5 ps, hold WNS 32.5 ps TNS 0.0 ps

The placement met setup within the bar, but its repair differed from
placement 11's, which ran the same settings on four threads with route 2's
identical partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 11 (four threads)
     - ``early`` (eight threads, tree-stage views)
     - Placement 12 (six threads)
   * - Slew repair after global placement
     - 40 buffers
     - 43 buffers
     - 1,681 buffers (1,201 slew violations)
   * - Long-wire buffers
     - 1,183
     - 1,113
     - 4,720

The global placer's result depends on its thread count, and the flow takes
the count from the command line. A placement of the same floorplan on four
threads (variant ``p4``) was started to separate the thread count from the
views.

Clock tree
----------

.. code-block:: text

   clock balance: 59 delay buffers, goal 528.4 ps, registers from 497.2 to 648.5 ps, mean 528.4 ps
   clock balance: partition pins at 268.8 ps (267.7 to 270.0), their registers at about 519.2 ps, top's registers at 528.4 ps
   [INFO RSZ-0046] Found 563 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 877 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 11
     - Placement 12
   * - Top's registers (SS)
     - 515.6 to 599.4 ps, mean 550.4 ps
     - 497.2 to 648.5 ps, mean 528.4 ps
   * - Partitions' registers against the top's mean
     - aligned by the latest path, not by the mean
     - 9.2 ps early, by the mean of the partition's abstract (250.4 ps)
   * - Balance buffers
     - 92
     - 59
   * - Hold buffers after the tree
     - 2,908
     - 877
   * - Setup after the tree's repair
     - 0.0 ps
     - -106.3 ps, 691 endpoints, TNS -10,243 ps

The worst path runs from the partition's ``wr_valid`` output to the enable of
a clock gate of the crossbar, which the gate's early clock leaves short:

.. code-block:: text

   267.7  267.7   clock network delay (propagated)
   453.6  721.3 v u_plane3/wr_valid (rq_plane)
   ...            (five buffers on the top's wire)
         1173.3 v clone_1_u_crossbar.g_plane[3].u_register.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   266.4 1155.4   clock network delay (propagated)
   -61.4 1067.0   library setup time
         -106.3   slack (VIOLATED)

The gates stand one or two levels above the taps, so their clock comes about
260 ps before their registers'. Of the 691 failing endpoints, 455 are the
output stage's data registers enabled from the ``host_rsp_ready`` input
port, 110 are the reorder macros' write pins from the crossbar, and 52 are
the bank drain registers.

Global route
------------

The flow's global route of placement 12 was started, and beside it the same
route with M4's layer adjustment at 0.05 in place of 0.15 (variant ``m4``),
since M4 held 306 of the early build's 360 overflow after layer assignment.

Not done
--------

The setup misses after the tree and the thread count's effect on placement
were not worked on in this record.
