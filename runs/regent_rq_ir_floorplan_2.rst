regent_rq IR floorplan 2: an estimate on the placed database
============================================================

Floorplan 2's grid (``flow/regent_rq/pdn.tcl``) has core M5 and M6 straps
every 10.8 um, M7 strap pairs every 5.4 um, 2.0 um M8 straps every 6.0 um and
2.0 um M9 straps every 6.25 um for each net, with macro grids for the
partitions and the SRAMs. The top is not routed on it yet, so this run reads
the placed database of the base build (``3_place.odb`` with ``3_place.sdc``),
copied to a scratch folder outside the repository. Every figure here is an
estimate, because the database is placed and not routed and the SRAMs' power
is the specification's figure.

Bump points
-----------

``make regent_rq-sources`` read the base build's ``2_floorplan.odb`` and
wrote ``signoff/regent_rq.sources.toml``:

.. code-block:: text

   sources: VDD, 40 bumps, 1035 points
   sources: VSS, 40 bumps, 1080 points
   sources: wrote /work/main/signoff/regent_rq.sources.toml

The pads stay on the 50 um grids of the committed file, 16 um wide, with a
point every 2 um along each strap of the pad's net under it. Route 2's 1.6 um
straps, 12.5 um apart, put one strap under each pad. Floorplan 2's put three,
except under the five VDD pads of the west column (x = 25 um), which cover
two because no VDD strap lies west of x = 25 um. The VSS pads are now centred
on the VSS straps at x = 53.125 um + 50 k, since the VSS straps moved with the
new pitch. Each of the 2,115 points was compared with the M9 straps in
``2_floorplan.odb`` and in ``3_place.odb`` (64 for each net, VDD centred on
x = 25.0 + 6.25 k um, VSS on x = 28.125 + 6.25 k um). Every point lies on a
strap of its own net and none on a strap of the other net.

.. list-table::
   :header-rows: 1

   * - Source points
     - Committed file (route 2)
     - Floorplan 2
   * - M9 straps under a pad
     - 1 (1.6 um wide)
     - 3, or 2 in the west VDD column (2.0 um wide)
   * - VDD pads and points
     - 40, 360
     - 40, 1,035
   * - VSS pads and points
     - 40, 360
     - 40, 1,080
   * - VSS pad centres (x)
     - 56.25 um + 50 k
     - 53.125 um + 50 k

The script's logic fits floorplan 2 unchanged. Its comment said that each
bump lies on every fourth strap of its net, which was true only of route 2's
12.5 um pitch. It now says that each bump is centred on a strap of its net.

Sign-off on the placed database
-------------------------------

A scratch configuration, a copy of ``signoff/regent_rq.toml`` whose ``odb``
names the copied database and which includes the new sources, passed
``signoff validate``. ``signoff run --only ir -j 2`` with its own ``--out``
stopped before any drop was computed:

.. code-block:: text

   OPEN  ir           0 of 1 items passed, 260 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   SIGNOFF PARTIAL regent_rq (not signed off): 0 passed; open: ir; ...

and its extraction log reads:

.. code-block:: text

   [WARNING RCX-0107] Nothing is extracted out of 60151 nets!
   [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

The power behind the drop needs extracted parasitics, so signoff gives no
figure for floorplan 2 until the top is routed.

The flow's own estimate
-----------------------

OpenROAD's ``analyze_power_grid`` was then run on the same copy, one session
for each net on one thread (4 min 20 s each). The session reads the TT
Liberty of the LVT, RVT and SLVT cells, the SRAMs' views and the partition's
TT view, then ``3_place.sdc``, and runs ``estimate_parasitics -placement``.
Activity is OpenSTA's default, because a placed database has no workload.
Wire and via resistance comes from the platform's ``setRC.tcl``, with
``set_layer_rc -resistance`` 8.4e-3 on M8 and 8.9e-3 on M9 (0.336 and
0.356 ohm per square). The macros draw what the signoff configuration gives
them. The source points are those of the new file, each a 2 um square at
0.7 V or 0 V, given to ``-vsrc`` as comma-separated x, y, size and voltage.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - Top's cells (OpenSTA, default activity, no clock tree)
     - 39.5 mW
   * - 16 reorder macros (Liberty plus 4 mW each)
     - 114.6 mW
   * - 2 descriptor macros (Liberty plus 3 mW each)
     - 18.4 mW
   * - 4 partitions (32.49 mW each, the partition's own signoff run)
     - 130.0 mW
   * - Total (route 2's signoff run: 299.7 mW)
     - 302.5 mW

.. code-block:: text

   Net              : VDD
   Total power      : 3.02e-01 W
   Average IR drop  : 2.01e-03 V
   Worstcase IR drop: 2.55e-02 V
   Net              : VSS
   Average IR drop  : 1.70e-03 V
   Worstcase IR drop: 2.57e-02 V

.. list-table::
   :header-rows: 1

   * - Worst point by region
     - VDD
     - VSS
   * - Descriptor macros
     - 3.64% (25.5 mV), ``u_descriptors.u_address.u_macro``
     - 3.67% (25.7 mV), ``u_descriptors.u_info.u_macro``
   * - Top's cells
     - 2.75%, row end at (194.2, 72.6) west of the address macro
     - 2.78%, first row above the info macro at (219.1, 87.5)
   * - Reorder macros
     - 1.92%, ``u_banks.g_macro[15]`` (north-east corner)
     - 1.02%, ``u_banks.g_macro[8]``
   * - Partitions
     - 1.18%, ``u_plane1``
     - 1.49%, ``u_plane1`` (``u_plane3`` 1.46%)

Both hot spots lie in the spine between ``u_plane1`` and ``u_plane2``. Each
descriptor macro draws 9.2 mW (6.2 mW of it from the fakeregfile's Liberty)
through two of the macro grid's M5 straps, which are 0.12 um wide and 33.6 um
long. These meet the core's M6 straps at only three rows 10.8 um apart, and
the top 7.6 um of each strap lies beyond the last crossing. The rows between
``u_plane1``'s halo and the address macro (x = 183.7 to 194.6 um) meet one
M5 strap, at x = 185.1 um, so their M1 and M2 rails run 9.4 um from it to the
macro's halo. Along one such row the drop rises from 9.1 mV at the west end
to 19.2 mV at the east end.

Two trials on the same copy located the drop. With M5 and M6 set to almost
no resistance the drop reads 1.76% on VDD and 1.68% on VSS, worst at the
rails of the same row ends. With M8 and M9 at 0.4 ohm per square, signoff's
M9 figure, it reads 3.72% and 3.75%. The drop is therefore set by the M5 and
M6 pitch in the spine and over the descriptor macros, and not by the M8 and
M9 mesh or the bumps. Route 2's grid had M5 and M6 every 5.4 um.

Against the IR study
--------------------

The flow's estimate is not signoff's figure. To compare the two, the same
session was run on the IR study's copy of route 2 with the uniform M8 and M9
mesh and M7 straps every 5.4 um over the partitions, with that copy's own
bump points. It reads 2.71% on VDD and 2.59% on VSS where signoff read 1.62%
and 1.78%. The excess lies at the descriptor macros (19.0 mV at the address
macro, against signoff's 11.3 mV), while the partitions' figures are close
(``u_plane3`` on VSS reads 1.69% against signoff's 1.78%).

.. list-table::
   :header-rows: 1

   * - Grid and database
     - Measured by
     - VDD drop
     - VSS drop
     - Worst point
   * - Route 2 (routed)
     - signoff
     - 3.48%
     - 4.03%
     - ``u_plane0`` (VDD), ``u_plane1`` (VSS)
   * - IR study: uniform M8 and M9, M7 every 5.4 um over the partitions
       (copy of route 2)
     - signoff
     - 1.62%
     - 1.78%
     - ``u_descriptors`` (VDD), ``u_plane3`` (VSS)
   * - The same copy
     - flow estimate
     - 2.71%
     - 2.59%
     - descriptor macros
   * - Floorplan 2 (placed)
     - flow estimate
     - 3.64%
     - 3.67%
     - descriptor macros
   * - Floorplan 2, M8 and M9 at 0.4 ohm per square
     - flow estimate
     - 3.72%
     - 3.75%
     - descriptor macros
   * - Floorplan 2, M5 and M6 at almost no resistance (trial)
     - flow estimate
     - 1.76%
     - 1.68%
     - top's cells in the spine

On the same estimate floorplan 2 reads 0.9 points (VDD) and 1.1 points (VSS)
above the grid that the study chose. Its cells in the spine alone (2.75% and
2.78%) are over the top's 2% share, where the study's copy read 1.27% and
1.47% for its cells.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Rail
     - rq_plane (route 2, signoff)
     - regent_rq (floorplan 2, flow estimate)
     - Sum
     - Limit
   * - VDD
     - 0.865%
     - 3.64%
     - 4.50%
     - 3%
   * - VSS
     - 0.826%
     - 3.67%
     - 4.50%
     - 3%

The sum is an estimate. ``make check-targets`` reads only signoff reports and
was not run, since signoff has no figure for the top on floorplan 2.

Decision
--------

Floorplan 2's grid is not expected to meet the top's 2% share. The next grid
needs more M5 and M6 in the spine and over the descriptor macros, and the
bump points can stay where they are. No such grid was tried.

Not checked: signoff's ``ir`` on floorplan 2, which needs a routed database.
The estimate uses OpenSTA's default activity rather than the workload's, has
no clock tree and its buffers, and uses placement parasitics. It also
attaches each instance's current differently from signoff, and on the
study's copy it read 1.1 points high at the descriptor macros. Current
density, the grid's cut arrays and DRC were not checked on floorplan 2's
grid.
