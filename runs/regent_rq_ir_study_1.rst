regent_rq IR study 1: a denser mesh on M8 and M9
===============================================

Route 2 of the top reads a static drop of 3.48% on VDD and 4.03% on VSS
(``signoff run --only ir``) against its 2% share, worst at the partitions,
which draw 32.4 mW each over 82 x 82 um (about 4.8 W/mm2). M8 and M9 carry
only the supplies, so a new mesh there changes no signal route. This study
replaced them on copies of route 2's ``6_final.odb`` with a scratch odb script
(pdngen refuses straps on a grid that exists, PDN-0188), wrote the bump points
for each copy with ``flow/regent_rq/bump_sources.tcl`` and ran ``signoff run
--only ir`` on a scratch configuration that points at the copy. Nothing of it
is in the flow yet, and the figures are estimates (the SRAMs' power is the
specification's figure).

.. list-table::
   :header-rows: 1

   * - Mesh
     - VDD drop
     - VSS drop
   * - Route 2: M8 and M9 straps 1.6 um wide, 10.8 and 12.5 um per net
     - 3.48%
     - 4.03%
   * - Uniform: 2.0 um straps, M8 every 6.0 um and M9 every 6.25 um per net
     - 2.28%
     - 2.34%
   * - Weighted: 2.0 um straps on 3.0 um tracks, more VDD tracks over
       ``u_plane0`` and more VSS tracks over the other partitions, bumps
       moved with the straps
     - 2.05%
     - 2.06%

The 2.0 um straps and 1.0 um gaps sit at the deck's limits (M8.W.5, M9.W.5,
M8.S.8, M9.S.8). The deck's M7 to M9 rules, run on a GDS of the supply nets
alone, report only V7.M8.AUX.2 on every V7 cut, as they do on route 2's own
grid; a V8 pitch of 0.09 um, tried as a bad input, added 924 V8.S.1-2
markers.

With M8, M9 and V8 set to almost no resistance the drop still read 1.76% on
VDD and 1.73% on VSS, so the upper mesh alone cannot reach 2% with margin.
The analysis takes each partition's current at the middle of each of its M6
supply pins, and from there it runs 5 to 6 um along a 0.288 um pin to the
nearest M7 strap of its net: at the worst VDD point, 2.85 mA over 5.3 um
gives about 10 of the 14.3 mV. The next grid therefore needs M7 straps of
both nets close to the middle of each partition (a new floorplan and route),
together with the uniform M8 and M9 mesh, which keeps the bumps where they
are.

M7 straps over the partitions
-----------------------------

A second set of copies added one VDD and one VSS strap on M7 (0.544 um wide,
0.096 um apart) over the middle of each partition, with V6 cuts to the
partition's M6 pins of the same net and V7 cuts to the M8 straps above. A
second pair of copies put a strap of the other net beside every M7 strap over
the partitions, so that each net has one every 5.4 um there. Route 2 has no
M7 signal wire over the partitions (none of its 8,576 M7 signal segments), so
the new straps cross no signal.

.. list-table::
   :header-rows: 1

   * - Mesh
     - VDD drop
     - VSS drop
     - Worst point
   * - Route 2's M8 and M9, middle M7 straps
     - 2.57%
     - 3.18%
     - ``u_plane0``
   * - Route 2's M8 and M9, M7 straps twice as dense over the partitions
     - 2.52%
     - 3.33%
     - ``u_plane0`` (VDD), ``u_plane3`` (VSS)
   * - Uniform M8 and M9, middle M7 straps
     - 1.62%
     - 1.57%
     - the descriptor macros
   * - Uniform M8 and M9, M7 straps twice as dense over the partitions
     - 1.62%
     - 1.78%
     - ``u_descriptors`` (VDD), ``u_plane3`` (VSS)

On the uniform M8 and M9 mesh both M7 patterns are under the 2% share, and
the bumps stay where the plan puts them. The middle straps gain from the
analysis's model, which takes a pin's current at the middle of its strip,
while a partition spreads it along the strip; the 5.4 um pattern does not rely
on that and is the one to build. The deck's M7 to M9 rules on the supply nets
flag only V7.M8.AUX.2, as on route 2's grid, plus 35 cuts of a partial V7
array where a new strap ends 0.4 um into an M8 strap; V6, the whole deck and
LVS were not run on these copies. The grid needs a new floorplan and route.
