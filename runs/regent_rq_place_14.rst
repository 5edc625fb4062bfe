regent_rq placement 14: held registers and gates against the detour corner
==========================================================================

Placement 13's global routes (*regent_rq global route 4* and *5*) left no
overflow but 184 to 239 nets routed over three times their pins' span, most
of them at x = 280 to 360 um, y = 140 to 180 um. Placement 13 had the drain
register there (``u_banks.drain_data`` at x = 154 to 369 um, centre
(249, 147)), the output FIFO spread from x = 149 to 421 um, and the write
multiplexers of the eastern macros up to 75 um west of their macro (macro 7's
at x = 289 to 380 um, its pins at 383.7 um). This record holds the trials of
placing those cells by script before the global placer runs
(``flow/regent_rq/seed_place.tcl``, ``PRE_GLOBAL_PLACE_TCL``): the cells are
put in rows and set FIRM, so that the global placer works round them, and
the hook after global placement frees them again for legalization, repair
and the tree.

Every trial starts from placement 13's ``3_2_place_iop.odb`` (the committed
floorplan) in a build variant of its own and runs the flow's placement
steps on four or six threads beside other runs. Setup is the placement
repair's last line (SS, placement parasitics, ideal clocks); congestion is
the total of the overflow lines in the global router's report after its
fifth congestion iteration (``congestion-5.rpt``), from a global route of the
placement without the tree (``4_cts.odb`` taken as the placement), set
beside the same figure for placement 13 (variant ``b13p``: 1,744). All
figures rest on abstract views: estimates.

A placement region first
------------------------

A region with a group (``odb::dbRegion_create``, ``dbGroup_create``) holding
the FIFO's and drain's 3,727 registers in a 125 x 45 um box above the spine
was tried first, in a session of its own on placement 13's
``3_2_place_iop.odb``. The global placer read the region, but counted
20,761.4 um\ :sup:`2` of fixed area inside it wherever the box stood
(5,625 and 3,510 um\ :sup:`2` boxes at two places), put the region's
utilization at -8.1% and -7.1%, never brought the region's overflow under
1.37, and stopped on divergence (GPL-0307). Regions were not used further.

Trials
------

.. list-table::
   :header-rows: 1

   * - Variant
     - Held during global placement
     - Setup after placement repair
     - Congestion, iteration 5
     - Outcome
   * - ``s1``
     - the drain register and the FIFO (3,710 registers) in 530 bit slices, 112 um wide over the spine's head, y = 89.6 to 134.7 um, each bit's seven registers stacked
     - -111.9 ps (62 endpoints), ``u_window.read_use`` to ``u_crossbar.owned``
     - 5,319 (iteration 10: 1,283, against 223 for placement 13 with its tree)
     - stopped; see below
   * - ``s2``
     - as ``s1`` in layers (one stage a layer), 90 um wide
     - -51.6 ps (39 endpoints), ``u_crossbar.owned``
     - not run
     - not carried on
   * - ``s3``
     - as ``s1``, and the write arbitration's 154 registers packed west of the slices
     - -69.8 ps (one endpoint, ``scan_out[5]``)
     - not run (same slices as ``s1``)
     - not carried on
   * - ``s5``
     - the slices at 200 um wide, the arbitration registers, and the 4,096 write multiplexer gates in a strip of 12 rows under each column
     - +0.017 ps
     - 25,322 (23,001 vertical)
     - stopped
   * - ``s6``
     - the write multiplexer gates only, as in ``s5``
     - +0.721 ps
     - 14,444 (12,670 vertical)
     - stopped
   * - ``s7``
     - the drain and head registers only (1,060), each stage in a layer of 24 rows, 75 um wide over the spine, head at y = 89.6 um and drain at y = 136.4 to 149.3 um; the FIFO entries free
     - -40.3 ps (one endpoint, ``scan_out[5]``)
     - 1,839; 8 edges over capacity after layer assignment
     - see *regent_rq global route 6*

``s1``: the global placer did not converge round the slices (it went back
to iteration 319 at an overflow of 0.181, GPL-0999), and spread the write
arbitration loop across the band: its worst path ran from x = 281 to 72,
back to 384 and to 94 um through eight long-wire buffers. The tree (clock
tree 4) left -156.5 ps after its repair (657 endpoints) and 2,910 hold
buffers. The global route's overflow lay along the slices' east and west
edges (x = 140 to 180 and 240 to 280 um, from y = 80 to 180 um) and at
column 5's channel mouth: the block, at 29% registers before its
multiplexers, was too dense for the wires that leave it sideways. Packing the
arbitration registers (``s3``) mended the loop's timing, but not the block.

``s5`` and ``s6``: with each column's write gates held under it, the
global placer drew the read-column gates, the plane bus buffers and the
write gates' other inputs into the same strip at the band's top, and the
router found no vertical room there (y = 140 to 180 um). The band below was
left nearly empty.

``s7``: the global placer converged, the FIFO entries settled between the
two held layers (x = 162 to 271 um) and the write arbitration stayed
together, so setup after placement was met but for the scan port path of
chain 5, whose tail register the stitch takes midway between ``u_plane3``
and its west-edge pin. The nets straddling x = 290 um fell from 4,051 to
2,548, and the global route's wire from 3.06 to 2.38 million um, but the
router left 8 edges over capacity at the mouths of columns 2 to 4, where
the bank logic stands densest under the lower macro row (*regent_rq global
route 6*). Its tree is in *regent_rq clock tree 5*.

Holding cells in dense blocks (``s1`` to ``s6``) made every trial worse at
the router than the free placement of placement 13; holding only the FIFO's
two ends (``s7``) made it shorter but not yet routable. The options stay in ``seed_place.tcl``,
off in the committed flow (``OUTPUT_SLICE_WIDTH``, ``CONTROL_CLUSTER_WIDTH``
and ``COLUMN_MUX_ROWS`` empty); ``s7``'s settings are ``OUTPUT_SLICE_LAYOUT=layers``,
``OUTPUT_HELD_STAGES="drain head"``, ``OUTPUT_SLICE_WIDTH=75``,
``OUTPUT_SLICE_ROWS=24`` and ``OUTPUT_SLICE_HEIGHT=60``.

.. image:: img/regent_rq_place_14_s7.png

``s7`` after placement (``flow/lib/layout_image.py`` on its ``3_place.odb``):
the held head and drain layers over the spine with the FIFO entries between
them, and the bank logic in the strip under the lower macro row.
