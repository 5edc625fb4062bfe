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

Placements of the same floorplan and views on four threads (variant ``p4``)
and eight (``p8``) gave exactly the same 1,201 slew violations and 1,681
buffers, so the thread count is not the cause. The global placer put 218 of
the 648 buffers on the link input ports outside their partition's span, at
the spine's foot, where ``early`` put none:

.. code-block:: text

   base/3_3_place_gp: link input loads: 648, outside their partition's x range: 218
   early/3_3_place_gp: link input loads: 648, outside their partition's x range: 0

The two builds differ in the partition's views (routed against tree-stage)
and in the M6 pair over the partitions, which ``early`` lacks; which of the
two moves the placer was not settled.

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

The flow's global route of placement 12 overflowed along the strip under the
partitions, where the link wires now run from the die pins to buffers at the
spine's foot and back:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Placement 12: edges over capacity (overflow)
     - ``early``
   * - 5
     - 14,569 (37,489)
     - 2,386 (2,680)
   * - 10
     - 12,687 (29,617)
     - 147 (313)

At the tenth iteration 7,493 of the edges lay at x = 250 to 300 um and
y = 0 to 40 um, under and over ``u_plane2``. The same route with M4's layer
adjustment at 0.05 (variant ``m4``) read 12,571 (28,416). Both were stopped
at the tenth iteration.

Link buffers
------------

``flow/regent_rq/link_buffers.tcl`` now runs after global placement (through
``post_global_place.tcl``, ahead of the scan stitch) and puts the buffer of
every plane link port in the strip under its partition, at the die pin's x.
The same floorplan and views placed again with it (variant ``lb``, six
threads) keep every link input buffer within its partition's span:

.. code-block:: text

   link buffers: 1204 placed under their partitions, 937 of them from outside the strip
   lb 3_place: link input loads: 648, outside their partition's x range: 0

Placement still met setup within the bar (-7.3 ps at ``scan_out[0]``), and
the placement's own repair still added 1,681 slew and 4,695 long-wire
buffers, so those come from elsewhere. The five-iteration global route of
the placed design (``flow/regent_rq/groute.tcl``, the flow's layer
adjustments, as in *regent_rq placement 11*):

.. list-table::
   :header-rows: 1

   * - Overflow after five iterations and layer assignment
     - Placement 12
     - ``lb``
     - Placement 11
     - ``fp2``
   * - Die
     - 37,291
     - 714
     - 993
     - 1,219
   * - Over ``u_plane2``
     - 31,488
     - 146
     - not recorded
     - not recorded
   * - Band
     - 102
     - 113
     - 86
     - 121

The tree on ``lb`` (four threads, the flow's ``do-4_1_cts``):

.. code-block:: text

   clock balance: 61 delay buffers, goal 530.6 ps, registers from 500.6 to 603.4 ps, mean 529.9 ps
   clock balance: partition pins at 268.8 ps (267.7 to 270.0), their registers at about 519.2 ps, top's registers at 529.9 ps
   [INFO RSZ-0032] Inserted 1416 hold buffers.

Setup after the tree's repair is -107.7 ps in the flow's own table, on the
same clock gate enable as placement 12.

Not done
--------

The flow's 30-iteration global route of ``lb`` and its detailed route have
not been run for this record.

The setup misses after the tree and the thread count's effect on placement
were not worked on in this record.
