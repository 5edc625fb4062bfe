regent_rq IR spine: straps beside the descriptor macros
=======================================================

The top's grid (``flow/regent_rq/pdn.tcl``) now gives the two descriptor
macros a macro grid of their own, with M5 and M6 straps every 2.7 um that are
tied to M7. It also draws an M5 strap pair of each net on both sides of each
descriptor macro, over the spine rows that the macros' halos cut short: at
x = 193.356, 208.028, 214.740 and 229.412 um, from y = 49.57 to 89.75 um.
The core's M5 and M6 straps keep their 10.8 um pitch, and the band, the
reorder macros, the partitions and M7 to M9 are unchanged. Every figure here
is the flow's estimate on a placed copy, and the SRAMs' power is the
specification's figure, so all of them are estimates.

Cause
-----

The record *regent_rq IR floorplan 2* found the drop at the descriptor macros
(3.64% on VDD, 3.67% on VSS) and at the spine rows beside them (2.75% and
2.78%). Between y = 49.68 and 87.48 um the macros' halos cut the spine's rows
into three segments, 183.708 to 194.616 um, 207.036 to 216.000 um and 228.420
to 239.868 um. The core's M5 straps at x = 185.1 and 239.1 um feed only the
outer ends of the west and east segments, and the middle one is fed by a
single strap that pdngen adds between the macros at x = 211.4 um. The eight
rows above the macros (y = 87.48 to 89.64 um) span only the spine, and the
core's straps at 195.9, 206.7, 217.5 and 228.3 um begin at y = 87.73 um (VDD)
and 87.85 um (VSS), above the lowest of those rails. Each macro's two M5
straps met the core's M6 at only three rows.

Method
------

Each grid was built on a copy of the base build's ``3_place.odb`` (placement
10) in a scratch folder. A script removed the VDD and VSS special wires and
the supply terminals' M9 pins by odb, sourced the trial grid and ran
``pdngen``. With the pins left in place pdngen drew no M9 straps. Built from
the committed script in this way, all 133,267 wire and via shapes matched the
placed database. ``pdngen`` on the copy with its grid in place ran for 30
minutes without result and was stopped. ``pdngen -ripup`` clears the grid,
but it also removes the pairs that the script draws, so the wires must go
before the script is sourced.

The estimate is the session of *regent_rq IR floorplan 2* without change: TT
Liberty, ``3_place.sdc``, ``estimate_parasitics -placement``, the same M8
and M9 resistance, the macros' Liberty power plus 4 mW and 3 mW, 32.489 mW
for each partition and the same 1,035 VDD and 1,080 VSS source points. It
ran as one session per net with one or two threads, about 4 minutes each. On
the rebuilt grid of floorplan 2 it read 3.64% and 3.67%, the same figures as
that record.

Variants
--------

The spine's cells are the top's cells between x = 181.7 and 241.9 um below
y = 89.64 um. Tracks are counted across the spine (1,255 M5 tracks) at
y = 70 um and over one descriptor macro (587 M6 tracks between y = 49.84 and
87.44 um), with each strap taking the tracks within its signal spacing.

.. list-table::
   :header-rows: 1

   * - Grid
     - Descriptor macros, VDD and VSS
     - Spine's cells, VDD and VSS
     - M5 tracks taken at y = 70 um
     - M6 tracks taken over a macro
   * - Floorplan 2 (former grid)
     - 3.64%, 3.67%
     - 2.75%, 2.78%
     - 51
     - 36
   * - A: own macro grid, M5 and M6 every 5.4 um
     - 2.19%, 2.06%
     - 2.73%, 2.72%
     - 51
     - 82
   * - B: as A, M5 every 2.7 um
     - 1.76%, 1.69%
     - 2.73%, 2.71%
     - 67
     - 82
   * - C: A and two core M5 pairs at x = 193.7 and 229.1 um over the full
       height (trial)
     - 2.19%, 2.07%
     - 1.86%, 1.98%
     - 67, and 16 in the band
     - 82
   * - D: the four pairs beside the macros alone
     - 3.64%, 3.67%
     - 1.08%, 1.25%
     - 77
     - 36
   * - E: B and the four pairs
     - 1.77%, 1.70%
     - 1.11%, 1.23%
     - 93
     - 82
   * - F: as E, macro M5 every 1.35 um
     - 1.45%, 1.39%
     - 1.11%, 1.23%
     - 141
     - 82
   * - G: as E, macro M6 every 2.7 um (chosen)
     - 1.32%, 1.37%
     - 1.10%, 1.23%
     - 93
     - 154

Variants D to G drew the pairs from y = 47.14 to 90.14 um. The committed
script draws them from the first row under the macros' halo to the last row
under the partitions' halo (49.57 to 89.75 um), and its grid gave the same
figures as G to within 0.02 points. Trial C put 586 more via stacks on the
band's rails, and its middle segment and the rows above the macros still read
1.86% (VDD) and 1.98% (VSS), because it had no strap there.

The committed grid reads:

.. code-block:: text

   pdn: strap pairs beside u_descriptors.u_address.u_macro at x 193.356 and 208.028 um, y 49.570 to 89.750 um
   pdn: strap pairs beside u_descriptors.u_info.u_macro at x 214.740 and 229.412 um, y 49.570 to 89.750 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   Net              : VDD
   Total power      : 3.02e-01 W
   Worstcase IR drop: 1.64e-02 V
   Percentage drop  : 2.34 %
   [INFO PSM-0040] All shapes on net VSS are connected.
   Worstcase IR drop: 1.13e-02 V
   Percentage drop  : 1.61 %

.. list-table::
   :header-rows: 1

   * - Worst point by region
     - Before, VDD
     - Before, VSS
     - After, VDD
     - After, VSS
   * - Descriptor macros
     - 3.64%
     - 3.67%
     - 1.32% (address)
     - 1.37% (info)
   * - Spine, west of the address macro
     - 2.75%
     - 2.59%
     - 0.94%
     - 0.90%
   * - Spine, between the macros
     - 1.90%
     - 2.17%
     - 0.78%
     - 0.91%
   * - Spine, east of the info macro
     - 2.49%
     - 2.72%
     - 1.03%
     - 1.23%
   * - Spine, rows above the macros
     - 1.20%
     - 2.78%
     - 1.10%
     - 0.99%
   * - Spine, below the macros
     - 1.16%
     - 1.09%
     - 1.03%
     - 1.05%
   * - Top's cells outside the spine
     - 2.34%
     - 1.63%
     - 2.34%
     - 1.61%
   * - Reorder macros
     - 1.92%
     - 1.02%
     - 1.92%
     - 1.02%
   * - Partitions
     - 1.18%
     - 1.49%
     - 1.18%
     - 1.49%

The same session read route 2's IR-study copy about 1 point above signoff
(1.09 points on VDD, 0.81 on VSS, and 7.7 mV at the address macro). This
record takes that as an offset, so an estimate of 2.5% stands for about 1.5%
at signoff. The spine was held to 2% in the estimate itself, which leaves the
offset as margin.

Routing cost
------------

Every change lies in the spine below y = 91 um. The pairs take 8 M5 tracks
each between y = 49.57 and 89.75 um. Across the spine at y = 70 um the grid
now takes 93 of the 1,255 M5 tracks instead of 51. The four pairs take about
32 and the macros' third M5 pairs about 16, while the strap that pdngen used
to add between the macros is gone. At the south edge and in the band the count
is 48 as before, so the host-pin cut of the specification (*Band and column
channels*) keeps its figures. The cut table has no cut across the spine at the
macros' height. On the placed copy 779 nets have pins in the spine on both
sides of y = 70 um, against 1,878 free M5 and M7 tracks (1,920 before), or 46%
of them after the router's 0.10 adjustment (45% before).

Over each descriptor macro the M6 straps take 154 of the 587 tracks instead
of 36. M2 and M4 are blocked there, so east-west wires over a macro use M6
alone. On the placed copy 157 nets cross the address macro's centre line
with pins in the spine on both sides, and 79 the info macro's, which is 36%
and 18% of the 433 free tracks.

The pairs add 453 via stacks from M2 to M5 on the spine's rails between
y = 49 and 90 um (948 instead of 495). Each landing breaks one or two M4
tracks of its row at four points. Only four of them, on the VSS rail at
y = 89.64 um, lie on a rail that the band's first full row shares. The band
keeps its 11,622 stacks.

Choice
------

Grid G is committed. The pairs beside the macros bring the spine's rows to
1.23% or less without a strap in the band, where trial C put 586 via stacks
and still left the rows between and above the macros near 2%. They cost the
spine's north-south routing about 2% of its M5 and M7 tracks. Grid E already
met 2% at the macros (1.77% and 1.70%), and G lowers that to 1.32% and 1.37%
for 72 more M6 tracks over each macro. M6 every 2.7 um was taken over M5 every
1.35 um (F) because it reads lower on VDD and takes its tracks from the east-
west wires over the macros, where the demand is smaller, rather than from the
spine's north-south wires.

Not checked
-----------

Signoff's ``ir`` was not run, since it needs a routed database. The estimate
uses OpenSTA's default activity, no clock tree and placement parasitics. DRC
of the new straps and their via stacks, current density, and the global and
detailed route on the new grid were not checked. The route running on the
base build uses the former grid. The demand figures are pin counts on the
placed copy, not global-route figures.

The top's VDD estimate is still 2.34%, at the first row above the upper
reorder macros (``wire3973`` at (252.6, 277.8) um). It read 16.38 mV before
this change as well. The VDD rail of that row, at y = 277.83 um, gets via
stacks only from the full-height M5 straps at x = 217.5 and 271.5 um, because
the other straps above those macros begin at y = 277.812 um and leave no room
for a stack. That rail lies outside the spine and was left as it is. The
reorder macro ``u_banks.g_macro[15]`` reads 1.92% on VDD. The specification's
*Power grids* section still describes the former shared macro grid.

Flow check
----------

The grid was then built by the flow itself: the top's floorplan stage in a
scratch variant (``pdn11``, from placement 10's synthesis) ran ``pdn.tcl``
through pdngen without error and drew both pairs (``pdn: strap pairs beside
u_descriptors.u_address.u_macro at x 193.356 and 208.028 um, y 49.570 to
89.750 um``). ``check_power_grid`` at the floorplan stage reports the same
160 unconnected M1 shapes (cell rails and macro pin shapes that placement
connects) on this grid as on the committed one. The grid has not been
placed, routed or checked against the deck.
