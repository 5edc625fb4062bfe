regent_rq placement 11: timing-driven weights capped
===================================================

Placement 11 is floorplan 2 with the spine's strap pairs and the descriptor
macros' own grid (``regent_rq IR spine``), placed timing-driven with the
placer's net weights capped at 1.3 (``GLOBAL_PLACEMENT_ARGS =
-timing_driven_net_weight_max 1.3``), then given clock tree 3. It was built on
four threads in a build variant from placement 10's synthesis and moved to
``base``, since its settings are those of the committed flow.

Why the cap
-----------

Two placements of the same floorplan had each failed one way
(``regent_rq placement 10``). The timing-driven placement with the placer's
default weights left -573 ps before repair on the paths from the write
crossbar's owner registers to the reorder macros' write data. Without
timing-driven placement, timing met but the 8,494 repair buffers after
placement filled the macros' channels and the global route overflowed. A
timing-driven placement of the new grid with default weights (variant
``p12``) repeated the first case exactly (1,759 slew violations and 3,062
buffers at the resizer step, as in the first ``base``), so the grid does not
change it. Capping the weights keeps the placer's own buffering, which
spreads the buffers under its density, and limits how far the weights pull
the cells of the critical paths.

Results
-------

The placed database passes the top's placement checks in both modes
(``make regent_rq-checks``) and the floorplan check (``make check-floorplan
LEVEL=regent_rq``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fp2`` (default weights, older grid)
     - Placement 10 (not timing-driven)
     - Placement 11 (weights capped)
   * - Slew repair after global placement
     - 602 buffers
     - 8,494 buffers
     - 40 buffers
   * - Long-wire buffers (post-placement repair)
     - 2,331
     - 2,255
     - 1,183
   * - Setup before and after the placement's timing repair (SS)
     - -156.8, +2.3 ps
     - -198.5, +0.0 ps
     - -220.6 (``scan_out[5]``, 7 endpoints), +1.3 ps
   * - Hold buffers at placement
     - 29
     - 55
     - 59
   * - Top's cell area after placement
     - 7,503 um2
     - 8,512 um2
     - 7,111 um2
   * - Global route of the placed design, five iterations: overflow after
       layer assignment, wirelength
     - 1,219, 2,279 mm
     - 8,518, 2,597 mm
     - 993, 2,200 mm
   * - Same: band, channels 3 to 5
     - 121; 111, 20, 20
     - 3,553; 291, 260, 403
     - 86; 27, 7, 6

The five-iteration global routes ran with ``flow/regent_rq/groute.tcl`` on
each ``3_place.odb``, with the flow's layer adjustments (M2 0.45, M3 0.35,
M4 0.15, M5 to M7 0.10), so they compare the placements with one another
and not with the flow's 30-iteration route.

After clock tree 3 and its repair (``4_cts.odb``, SS, placement parasitics,
clock wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 10
     - Placement 11
   * - Top registers' clock arrival
     - 511.9 to 615.3 ps (mean 556.8)
     - 515.6 to 599.4 ps (mean 550.4)
   * - Partition clock pins
     - 267.7 to 270.3 ps
     - 267.7 to 270.0 ps
   * - Balance buffers
     - 104
     - 92
   * - Setup after the tree's repair
     - -12.7 ps
     - 0.0 ps (-0.000)
   * - Hold buffers after the tree
     - 2,661
     - 2,908
   * - Top's cell area
     - not counted
     - 7,663 um2

Global route
------------

The flow's global route of placement 11 (``5_1_grt``, 30 congestion
iterations, eight threads) was started after the tree. Its congestion
reports at every fifth iteration, beside the same reports of the other two
builds of floorplan 2:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``fp2``: edges over capacity (overflow)
     - Placement 10
     - Placement 11
   * - 5
     - 1,642 (2,134)
     - 6,323 (11,957)
     - 1,255 (1,443)
   * - 10
     - 135 (316)
     - 1,643 (3,040)
     - 94 (199)
   * - 15
     - 133 (185)
     - 1,278 (1,999)
     - 79 (119)
   * - 20
     - 24 (25)
     - 1,016 (1,625)
     - 46 (64)
   * - 25
     - 24 (26)
     - not reached
     - 33 (43)

Its iterations took about two minutes each, against 5 to 15 for
placement 10.

Not done
--------

The end of the flow's global route, the detour report, timing with global
route parasitics and the detailed route of placement 11 have not been run
to completion for this record.
The hold buffers after the tree are still in the thousands, and the register
arrivals are 84 ps apart against about 60 ps.
