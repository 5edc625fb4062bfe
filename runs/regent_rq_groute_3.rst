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

The flow's global route (30 congestion iterations) ran on the new tree three
ways, beside placement 9's own figures (``runs/regent_rq_place_9.rst``). Overflow is the total of the
router's reports every five iterations, and the router's own table at the
end, which counts after the layer assignment:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Placement 9 (route 2)
     - Clock leaves only
     - Clock leaves, M2 0.45, M3 0.35, M4 0.25, M5 to M7 0.10
     - The same with M4 at 0.15
   * - 5
     - 1,804
     - 1,856
     - 1,469
     - 1,103
   * - 10
     - 511
     - 587
     - 180
     - 69
   * - 15
     - 324
     - 380 (stopped)
     - 102
     - 36
   * - 20
     - 200
     -
     - 85
     - 0 (ended)
   * - 25
     - 127
     -
     - 22
     - 0 (ended)
   * - 30
     - not kept
     -
     - 1
     - 0 (ended)
   * - Router's final table, after layer assignment
     - 108 (3 tracks at most on an edge)
     -
     - 292 (1 track at most on an edge)
     - 0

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

Global route with M4 at 0.15
----------------------------

With M4 given more of its tracks as well, the global route ran again with the
fix above and came out clean on every layer, in 33 minutes of routing
(58 minutes for the stage on two threads, pin access included):

.. code-block:: text

   M2             1200297        393468           32.78%             0 /  0 /  0
   M4             1797457        627347           34.90%             0 /  0 /  0
   M5             2080467        672071           32.30%             0 /  0 /  0
   Total         10475088       3195266           30.50%             0 /  0 /  0

These adjustments are now the flow's default (``GROUTE_LAYER_ADJUSTMENTS``
in ``flow/regent_rq/config.mk``). In its guides, 1 of the 42 clock nets over
60 um lies mostly on M1 to M3 (``net43726``, 135 of 261 um), where route 2
had nearly all of its long leaves there.

.. note::

   Added with *regent_rq global route 4*: the router warns that guides read
   back give no parasitics (``[WARNING GRT-0008] The read_guides command does
   not allow parasitics estimation from the guides file.``), and a net checked
   so on placement 13 had 0.000 fF of wire. The timing figures "with global-route
   parasitics" in this record were made that way and rest on wires without
   resistance or capacitance: they are void. The detour figures, which measure
   the guides' lengths, stand.

Setup reads worse at the global route than on placement 9's guides, with the
global router's parasitics at SS and FF (a scratch script that loads the
database, reads the functional constraints and estimates from the guides):

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (TNS), ps
     - Hold WNS (TNS), ps
   * - Placement 9, 15 iterations (route 2's guides)
     - +79.3 (0)
     - -107.8 (-130,059.8)
   * - This run
     - -186.8 (-41,347.6)
     - -86.0 (-3,083.8)

The worst setup paths end at the drain registers (``u_banks.drain_data``) and
at the reorder macros' write data (``wd_in``). No timing repair runs at the
global route in this flow, so these paths reach the detailed route as they
are.

Detailed route, stopped
-----------------------

The flow's detailed route of this global route (``FLOW_VARIANT=r3c``, 14
threads) ran for over two hours, partly beside a CI run, and was stopped
in its fourth iteration at the end of this pass, before a database was
written. Against route 2 it started with fewer violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route 2
     - This global route
   * - 0
     - 52,409
     - 38,109 (40 min)
   * - 1
     - 19,233
     - 12,807 (61 min)
   * - 2
     - 18,503
     - 12,007 (31 min)
   * - 3
     - 2,343
     - stopped at 10%

A detailed route of this global route, about three hours on 14 threads with
the machine to itself, comes next.
