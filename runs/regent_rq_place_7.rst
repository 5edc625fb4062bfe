regent_rq placement 7: the read mux as two chains, and a first clock tree
=========================================================================

Placement 7 took the read mux of commits a185242 and 38bf69e: each column adds its
words to one of two chains, from column 0 east and from column 7 west, which
meet at the drain (``rq_read_column``, kept whole in synthesis by its
``keep_hierarchy`` attribute). The flow was that of placement 6, with each
partition's chain ending on the top flop nearest to it.

The global route (eight iterations, as for placements 3 and 5) fell from
5,132 to 1,105 gcell edges over capacity, and the demand by 11%:

.. code-block:: text

   M2             1662639        595761           35.83%             7 /  1 / 101
   M3             2094155        853848           40.77%             1 /  8 / 268
   M4             1613792        608594           37.71%             4 /  0 / 77
   M5             1818035        650550           35.78%             0 /  6 / 365
   M6             1402123        489929           34.94%             4 /  1 / 193
   M7             1413835        281100           19.88%             1 /  2 / 101
   Total         10004579       3479782           34.78%            17 / 18 / 1105

   groute: band (all layers)               403
   groute: die (all layers)               1051

.. image:: img/regent_rq_place_7_congestion.png

What is left lies at the lower left corners of the lower macro row, where
each macro's pins on its west edge meet the band (picture above, from the
same run). Setup at SS:

.. code-block:: text

   timing 3_place.odb SS: setup WNS -66.0 ps TNS -231.2 ps, hold WNS 11.4 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 31.1 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

The read mux no longer leads. The worst paths are ``scan_out[5]`` (-66.0 ps)
and ``scan_out[4]`` (-30.2 ps), whose tail flops beside ``u_plane3`` and
``u_plane2`` then had the whole run to their west-edge pins, and the write
crossbar into macros 7, 6 and 2 (-22.7 to -15.7 ps). The stitch now picks
the flop nearest to the midpoint between each partition and its pin (commit
2eaeb21); that has not been placed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 5
     - Placement 7
   * - Global route overflow
     - 5,132
     - 1,105
   * - Global route demand
     - 3,914,425
     - 3,479,782
   * - SS setup WNS
     - -59.5 ps (``scan_out[5]``)
     - -66.0 ps (``scan_out[5]``)
   * - Read mux worst slack
     - -2.6 ps
     - not among the ten worst paths

A first clock tree was built on this placement, with the partition abstract
of its clock-tree database, and stopped during its timing repair. Two faults
showed:

* The reorder macros' clock pins, taken off the tree builder's macro tree,
  found no ungated net of the register tree within 4 to 200 um: the flops
  around the macros are all behind clock gates. Hanging the macros there
  would put up to 200 um of unbuffered wire on their clocks. The macro
  clocks need a tree of their own, balanced to the register tree's leaves.
* The repair after the tree reported -447 ps at
  ``u_settings.u_cdc.u_sync_ring.stage1[0]``, a ``ring_clk`` synchronizer
  stage fed from ``clk`` under ``set_max_delay -ignore_clock_latency``, which
  was +720 ps before the tree. The path was not reported, since the run was
  stopped before it wrote its database.

Detailed routing of the top has not been started.
