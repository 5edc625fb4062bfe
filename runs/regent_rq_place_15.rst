regent_rq placement 15: the plane registers' word nearer the array's middle
===========================================================================

Route 4 (*regent_rq route 4*) put half of its setup misses on the write
paths of planes 2 and 3: their plane registers stood at the die's east end
(means x = 367 and 407 um), beside their partitions' pins, and their buses
ran to every column from x = 25 to 384 um. The worst such path had about
1,020 ps of data path for an 889 ps period, part of it a buffer chain that
went round over ``u_plane0`` on M7. The global placer had no reason to move
the registers: a register inside its bus's span changes the bus's half
perimeter in no way, and its input net pulls it to the partition.

``seed_place.tcl`` (``PRE_GLOBAL_PLACE_TCL``) gained an option that holds
each plane's ``held_data`` and ``held_slot`` registers (263 a plane) in a
block during global placement, as its other options hold the FIFO's
registers: ``PLANE_REGISTER_X`` gives the four blocks' centres,
``PLANE_REGISTER_Y`` their bottoms (one for all, or one each) and
``PLANE_REGISTER_WIDTH`` their width, every other row. The hook after global
placement frees them again. The option is off in the committed flow
(``PLANE_REGISTER_X`` empty).

Each trial started from the committed ``3_2_place_iop.odb`` in a build
variant of its own and ran the flow's placement, tree (with the committed
``CLOCK_TRUNK_REGION``) and global route on four threads, beside the
committed flow's detailed route (*regent_rq route 5*). ``c11`` (*regent_rq
global route 8*), whose figures the committed build repeated to the last
digit in route 5, is the reference. Setup is the flow's own figure at
SS with placement parasitics after each step's repair; congestion is the
total overflow in the global router's reports after iterations 5 to 30 and
after layer assignment. All figures rest on abstract views: estimates.

.. list-table::
   :header-rows: 1

   * - Variant
     - Blocks (centres x, bottom y, width; um)
     - Setup after placement repair
     - After the tree's repair
     - Hold buffers
     - Overflow, iterations 5/10/15/20/25/30
     - After layer assignment
     - Wire
   * - ``c11`` (committed)
     - free (means x = 39, 99, 367, 407)
     - met (placement 13: +1.3 ps)
     - -46.1 ps, 660 endpoints
     - 2,392
     - 1,540 / 151 / 46 / 6 / 3 / -
     - 0
     - 3,088,762 um
   * - ``pr1``
     - all at 200; 95, 107, 119, 131; 50
     - -82.4 ps, 1 endpoint (``scan_out[5]``)
     - -89.7 ps, 1 endpoint (``scan_out[5]``)
     - 3,603
     - 1,183 / 389 / 201 / 81 / 74 / 68
     - 103 (M5 43, M4 30)
     - 2,427,700 um
   * - ``pr2``
     - 140, 170, 230, 260; 100; 28
     - +0.6 ps
     - +0.003 ps
     - 3,469
     - 1,365 / 249 / 141 / 56 / 61 / 39
     - 34 (M5 17, M6 7)
     - 2,348,223 um
   * - ``pr3``
     - all at 200; 95, 99, 103, 107; 160
     - +2.2 ps
     - -10.7 ps, 3 endpoints
     - 3,206
     - 1,713 / 473 / 285 / stopped
     - not reached
     - not reached
   * - ``pr4``
     - 110, 160, 240, 290; 100; 40
     - +0.05 ps
     - +0.09 ps
     - 3,270
     - 1,267 / 215 / 118 / 41 / 35 / 35
     - 51 (M5 15, M4 13)
     - 2,328,677 um
   * - ``pr5``
     - 90, 130, 270, 310; 100; 36 (clear of columns 3 and 4)
     - met
     - +0.03 ps
     - 2,824
     - 1,455 / 238 / 108 / 41 / 15 / 22
     - 171 (M4 146)
     - 2,325,919 um

What the trials show
--------------------

- Timing before routing: with the words held nearer the middle, the
  placement and the tree's repair met setup at SS everywhere but on one scan
  port (``pr1``, ``pr3``), against -46.1 ps on 660 endpoints for ``c11``. In
  ``pr1`` the stitch ends chain 5 on a held register midway between
  ``u_plane3`` and the west-edge pin, as it does by design
  (``scan_stitch.tcl``), and that register's port path stays 82 to 90 ps
  short on placement parasitics.
- Wire: the global route's wire fell by 21 to 25% (3.09 million um to 2.33
  to 2.43 million) and its use of the layers' capacity from 43.6% to 32.8 to
  34.1%.
- Congestion: every trial left overflow after its 30 iterations, most of it
  at x = 170 to 190 um, y = 160 to 180 um (column 3's channel mouth and the
  south-west corner of macro 3, where its pins start, just west of the
  spine), the rest at the mouths of columns 2 and 4. Each trial had a block under or beside that mouth. Under it (x = 155
  to 240 um, y = 150 to 171 um) ``pr2``'s placement has 4,332 cells against
  3,305 for ``c11``: 599 write gates (``AO221``) against 400, 1,770
  placement buffers against 1,124 and 859 read-column cells against 680. The
  write gates of the middle columns followed their bus drivers toward the
  middle.
- Hold: 3,206 to 3,603 hold buffers against 2,392. Before the tree's hold
  repair ``pr1`` had 1,596 endpoints below the margin with a total of
  -12,407 ps, against 1,308 and -6,101 ps for ``c11``; the worst of both
  were scan inputs (-86.4 ps at ``u_sprayer.req_addr[1]``, -88.2 ps at an
  output FIFO register). Not analysed further.
- A global route that ends with overflow stops the flow's stage: after the
  antenna repair, ``estimate_parasitics -global_routing`` fails with
  EST-0005 and the stage writes no database, so ``pr1``, ``pr2`` and ``pr4``
  have no timing on global-route parasitics and no detour report. ``pr5``
  ran its global route with ``SKIP_ANTENNA_REPAIR=1``, which found no
  antenna violation in the other trials, and its stage went on past that
  point to ``post_groute.tcl``.

``pr5`` held the blocks under columns 1 and 2 and under columns 5 and 6,
clear of columns 3 and 4. Its tree needed the fewest hold buffers of the
trials (2,824), and its route came down to 15 edges over capacity at
iteration 25 (10 of them at column 3's mouth), but layer assignment left 171,
146 of them on M4, each edge over by one track. Its stage went on to the slew
repair and the new list of failing endpoints (``post_groute.tcl``):

.. code-block:: text

   post_groute: 2678 pins over their slew or capacitance limit on the global route
   post_groute: 37 pins over their slew or capacitance limit after the repair
   post_groute: worst setup -631.7 ps, worst hold -365.2 ps at both corners
   post_groute: 4556 setup endpoints missing, listed in 5_1_grt_setup_endpoints.txt

.. list-table::
   :header-rows: 1

   * - Launch to capture (``pr5``, global-route parasitics)
     - Endpoints
     - Worst (ps)
   * - Read stage to the drain register
     - 513
     - -631.7
   * - Crossbar owner registers to the write data
     - 3,087
     - -574.9
   * - Owner and window registers to the macros' address, the owner registers and the plane registers' control
     - 135
     - -522.6
   * - Window head select
     - 145
     - -151.1
   * - ``host_rsp_ready`` to the host response registers
     - 537
     - -133.5
   * - Plane registers to the write data
     - 0
     - met

No plane register's write path misses any more, against 848 endpoints on
route 5's wires, but the owner registers' paths into the write data and the
read stage's into the drain are worse than ``c11``'s at the same stage
(-260.3 ps setup and -67.8 ps hold there), on a global route that still
had overflow; no detour report was made for it. The hold figure was not
analysed.

``pr3`` was stopped by hand at its 17th iteration, when the detailed route
beside it had reached 40 of the machine's 47 GB; its overflow was falling
more slowly than ``pr1``'s.

Not done
--------

No trial met the floorplan's bar of no overflow after layer assignment, so
none was routed in detail, and the committed flow keeps the plane registers
free.
