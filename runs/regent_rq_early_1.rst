regent_rq early 1: floorplan 2 on the partition's tree-stage views
=================================================================

The top was built from synthesis to global route in a build variant,
``early``, on views that ``make rq_plane-abstract ABSTRACT_SOURCE=4_cts``
wrote from the partition's database after its clock tree, so that the top
could start while the partition was still in detailed routing. The LEF of
those views equals the routed partition's, line for line; the Liberty views
differ in timing (mean clock arrival at the registers 261.8 ps at SS against
250.4 ps routed). The flow is placement 11's with the rows over the upper
macros cut (*regent_rq IR band*) and, in ``early2``, the new balance step.
Timing figures are at SS with placement parasitics and the abstract views,
so they are estimates.

Placement
---------

Placement passed the top's floorplan check and met setup within the bar:

.. code-block:: text

   timing: clock tree ideal, parasitics from placement
   timing 3_place.odb SS: setup WNS -11.2 ps TNS -11.2 ps, hold WNS 10.8 ps TNS 0.0 ps

The one failing endpoint is the scan output ``scan_out[4]``. The placement
inserted 43 slew buffers and 1,113 long-wire buffers, and 54 hold buffers.

Clock tree
----------

``early`` ran the balance step of clock tree 3 as committed before this
record, against the view's latest clock tree path (295.8 ps). The step added
a BUFx4 at the partition branch's root, found the partitions late, added one
at the trunk's root, and so on, so that both sides ended about 25 ps later
than they started. ``early2`` repeated the tree on the same placement with
the new step, which aligns the partitions' mean register arrival with the
mean of the top's registers and keeps a balance buffer only if it brings its
side closer:

.. code-block:: text

   clock balance: 89 delay buffers, goal 544.4 ps, registers from 491.8 to 618.7 ps, mean 543.6 ps
   clock balance: partition pins at 269.7 ps (268.6 to 270.9), their registers at about 531.5 ps, top's registers at 543.6 ps
   clock balance: a buffer at clk_branch_0 would leave the partitions 18.2 ps off, against -12.1 ps; not kept

.. list-table::
   :header-rows: 1

   * - Figure
     - ``early``
     - ``early2``
   * - Balance buffers at the roots
     - 89, plus 3 at the branch and trunk roots
     - 89
   * - Partitions' registers against the top's (estimated)
     - about 9 ps late, after 3 root buffers
     - 12.1 ps early
   * - Hold buffers after the tree
     - 3,359
     - 2,449
   * - Setup after the tree's repair (flow's own figure)
     - -35.7 ps, 536 endpoints
     - -34.2 ps, 535 endpoints, worst ``u_request.u_request_gate.u_icg/ENA``

The hold buffers of ``early2`` by the source of their path:

.. list-table::
   :header-rows: 1

   * - Source
     - Buffers
   * - Host request port ``host_req_data``
     - 145
   * - Settings ring node ``u_settings.u_node``
     - 144
   * - Partition outputs (``u_plane2``, ``u_plane3``)
     - 250
   * - Link inputs ``plane0_rx_flit`` to ``plane3_rx_flit`` (``early``: 806)
     - 400
   * - Ring input ``ring_in_data``
     - 43
   * - Output stage entries ``u_output.g_entry``
     - 181

The top's registers span 491.8 to 618.7 ps. The spread lies inside the
gated nets that the tree builder grows: ``clk_gated_15``, the gate of
``u_crossbar.g_plane[3].u_register`` with 285 registers, reaches its
``held_data`` registers at x = 356 um between 560 and 631 ps and its
``held_slot`` and ``held_event`` registers, 100 to 185 um west, at 620 to
642 ps. The old step also counted one of the tree builder's dummy loads
(``clkload295``, 514.7 ps) as a register; the step now skips them.

Global route
------------

The flow's global route (30 congestion iterations, eight threads beside
other runs, 1 h 34 min) of ``early``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Edges over capacity (overflow)
     - Placement 11
   * - 5
     - 2,386 (2,680)
     - 1,255 (1,443)
   * - 10
     - 147 (313)
     - 94 (199)
   * - 15
     - 141 (214)
     - 79 (119)
   * - 20
     - 91 (116)
     - 46 (64)
   * - 25
     - 54 (76)
     - 33 (43)

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1309885        452483           34.54%             2 /  0 /  6
   M3             1932952        776963           40.20%             1 /  3 / 14
   M4             1970904        742558           37.68%             2 /  0 / 306
   M5             2274363        797425           35.06%             0 /  1 / 13
   M6             2058309        607734           29.53%             2 /  0 / 13
   M7             1703161        338452           19.87%             0 /  1 /  8
   Total         11249574       3715615           33.03%             7 /  5 / 360

The overflow left after 30 iterations is at the mouths of the middle column
channels under the lower macro row, at x = 170 to 190 um and 220 to 230 um,
y = 160 to 175 um, and after layer assignment most of it is on M4, as on
route 2 (292 on M4). The stage then stopped before writing its database:

.. code-block:: text

   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

so no detour report or timing with global-route parasitics was made, and the
build was not routed in detail.

Not done
--------

The overflow at the middle columns' mouths fails the bar for detailed
routing; ``fp2`` had none after layer assignment, with the stock tree and
the placer's default weights. Setup after the tree (-34.2 ps on a clock
gate's enable) and the spread inside gated nets were not worked on.
