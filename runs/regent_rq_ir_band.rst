regent_rq IR band: the north margin and the rows over the partitions
====================================================================

Two spots of the top's own cells carried its worst estimated drop after the
spine's straps went in (*regent_rq IR spine*). Both are fixed in the
floorplan and the grid. Every figure here comes from ``make
regent_rq-ir-estimate``, the flow's own ``analyze_power_grid`` on a placed
database (TT, default activity, placement parasitics, the signoff
configuration's macro power and bump points), so all of them are estimates.
They read about one point above ``signoff`` on route 2's copy.

North margin
------------

On placement 10 with the spine's straps, the worst point was the row at
y = 277.8 um over the upper reorder macros (2.34% on VDD), whose rail met
only two via stacks. ``floorplan.tcl`` now cuts the 14 rows of the north
margin over each upper macro. A hard blockage was tried first and failed the
detailed placement check, since the tap cells still landed in those rows:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (37).
   [ERROR DPL-0033] detailed placement checks failed.

With the rows cut the early build (the partition's 4_cts views, variant
``early``) placed without error, and the margin no longer appears among the
worst points.

Rows over the partitions
------------------------

On the early build the worst point moved to a cluster of placement buffers
in the first rows over the partitions (272 and 211 cells in the first two
rows):

.. code-block:: text

   ir VDD: worst 2.52% (17.7 mV), average 1.9 mV, total 303.0 mW, 1035 sources at 0.70 V
   ir VDD region top's cells: 2.52% (17.7 mV) at place35875 (256.3, 89.9)
   ir VSS: worst 2.60% (18.2 mV), average 1.6 mV, total 303.0 mW, 1080 sources at 0.00 V
   ir VSS region top's cells: 2.60% (18.2 mV) at place35870 (256.7, 90.2)

The partitions' 1.0 um halo cuts the core's M6 pair at y = 88 um over each
partition, so over a partition the first M6 strap is at y = 98.6 um (VSS)
and 99.0 um (VDD). The core's M5 straps there start at the first rail of
their net (89.6 and 89.9 um), and their only M5 to M6 via is near y = 99 um,
so the first rows hang about 9 um below M6 on 0.12 um M5, fed from one end.
M7 runs over the spot every 5.4 um but cannot reach M5 without M6.

``pdn.tcl`` now draws an M6 pair (0.288 um straps, 0.096 um apart, VSS at
88.58 um and VDD at 88.96 um) just above each partition's halo, from one
side of the halo to the other, and pdngen joins it as part of the existing
grid. In the spine and the channels the core's own pair already runs at
y = 88 um. The pair was built on a copy of the early build's placed database
by the method of *regent_rq IR spine*; ``check_power_grid`` found both nets
connected and an odb check found no VDD and VSS boxes overlapping on M1 to
M9, V5 or V6.

.. list-table::
   :header-rows: 1

   * - Worst point by region
     - Before, VDD
     - Before, VSS
     - After, VDD
     - After, VSS
   * - Whole net
     - 2.52%
     - 2.60%
     - 2.06%
     - 2.07%
   * - Top's cells, first rows over the partitions (y < 93 um)
     - 2.52%
     - 2.60%
     - 1.27%
     - 1.51%
   * - Top's cells, band over the partitions
     - 2.12%
     - 1.92%
     - 1.44%
     - 1.43%
   * - Top's cells, band over the spine (x 214 to 221 um, y 103 to 104 um)
     - 2.06%
     - 2.08%
     - 2.06%
     - 2.07%
   * - Descriptor macros
     - 1.33%
     - 1.37%
     - 1.33%
     - 1.37%
   * - Reorder macros
     - 1.92%
     - 1.02%
     - 1.92%
     - 1.02%
   * - Partitions
     - 1.18%
     - 1.48%
     - 1.18%
     - 1.49%

Across the band the new pair takes 12 of the M6 tracks (96 taken by straps,
against 84 before, out of 1,268 at x = 140 and 280 um).

Not done
--------

The top still reads 2.06% (VDD) and 2.07% (VSS) in the band over the spine,
at (214.5, 104.0) and (221.0, 103.1) um, where the grid is the core's regular
pattern; that spot was not analysed. The new straps were not checked against
the deck, and no route has been run on this grid yet.
