regent_rq global route 3: clock leaves and layer adjustments
===========================================================

Route 2 missed hold because the nets to the partitions' clock pins ran on
M2 and M3, and setup because the detailed router sent about 250 nets round
the channel mouths that the global route had left over capacity
(``runs/regent_rq_route_2.rst``). This run took placement 9 again through a
new clock tree and two global routes, each change judged at global route.

Clock leaves
------------

OpenROAD's global router gives clock nets their own layers
(``set_routing_layers -clock``, M4 to M7 here) only when a net drives no
register; its ``isNonLeafClock`` test leaves every leaf net, one that reaches
a flop, a clock gate or a block's clock pin, on the signal layers. On route 2
this split the clock nets cleanly:

.. list-table::
   :header-rows: 1

   * - Clock nets of route 2
     - Nets
     - Mostly on M2 and M3
     - Wire (um)
   * - Leaf (a register sink)
     - 936
     - 906
     - 13,893
   * - Non-leaf (buffers only)
     - 278
     - 27
     - 10,807

Most leaves are short (15 um on average) and belong on M2 and M3. The long
ones carried the damage: ``clknet_leaf_4_clk`` (253 um to ``u_plane2/clk`` and
``u_plane3/clk``), ``net43726`` (216 um to two partitions' ``ring_clk``),
``clknet_1_1_1_ring_clk`` (191 um) and two ``ring_clk`` leaves of 119 and
152 um to the settings registers, which set the clock slew misses at TT.

``flow/lib/clock_leaves.tcl``, called from the tree step's
``flow/regent_rq/cts.tcl``, now puts a ``BUFx4`` at each register sink of a
clock net whose pins span more than 100 um and which has at most six register
sinks, 2 um outside a block's edge or on the flop itself, so that the long run
drives buffers only:

.. code-block:: text

   clock leaves: u_plane2/clk (net clknet_leaf_4_clk, 138.4 um) behind clkleaf_buf_043728 at (237.76, 43.31)
   clock leaves: u_settings.u_node.out_data\[3\]$_SDFF_PN0_/CLK (net clknet_3_7_0_ring_clk_regs, 144.8 um) behind clkleaf_buf_1543743 at (5.22, 88.69)
   clock leaves: 19 buffers on 8 nets over 100 um

The tree's repair then ended as on placement 9 (setup +0.23 ps, 641
endpoints repaired; 5,894 hold buffers against 5,939).

Global routes
-------------

The flow's global route (30 congestion iterations) ran on the new tree two
ways, beside placement 9's own figures (``runs/regent_rq_place_9.rst``). Overflow is the total of the
router's reports every five iterations, and the router's own table at the
end, which counts after the layer assignment:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Placement 9 (route 2)
     - Clock leaves only
     - Clock leaves, M2 0.45, M3 0.35, M4 0.25, M5 to M7 0.10
   * - 5
     - 1,804
     - 1,856
     - 1,469
   * - 10
     - 511
     - 587
     - 180
   * - 15
     - 324
     - 380 (stopped)
     - 102
   * - 20
     - 200
     -
     - 85
   * - 25
     - 127
     -
     - 22
   * - 30
     - not kept
     -
     - 1
   * - Router's final table, after layer assignment
     - 108 (3 tracks at most on an edge)
     -
     - 292 (1 track at most on an edge)

The third column is the layer adjustment of the router's capacity that
``GROUTE_LAYER_ADJUSTMENTS`` now sets (``flow/regent_rq/groute_layers.tcl``):
more of M2 and M3 is held back for the cells' pins, and M5 to M7 give more of
their tracks, which are free of pins and pass over the macros (the macros
block M1 to M4 only). The wires coming down the channels then take M5 and
M7 over the macros instead of M3 at the channels' bottom corners. The layer
assignment after the last iteration, however, left M4 over capacity by one
track on 290 gcell edges:

.. code-block:: text

   M4             1612323        587205           36.42%             1 /  0 / 290
   M7             1837777        331336           18.03%             0 /  1 /  2
   Total         10289954       3300750           32.08%             1 /  1 / 292

The stage then stopped without writing its database: the stock script's
power recovery ends with an incremental route that has no
``-allow_congestion``, and it failed with GRT-0116 after 1 hour 41 minutes.
``groute_layers.tcl`` now adds the flag to the stock script's incremental
routes, so that a stage with overflow still writes ``5_1_grt.odb``.

What is open
------------

The global route was run again with the fix, once with the same adjustments
and once with M4 at 0.15 to take the layer assignment's M4 overflow; their
figures are below when they finished in this pass. No detailed route followed
this pass, since one takes about three hours.
