regent_rq floorplan 2: placement, clock tree and global route
==============================================================

Floorplan 2 gives the top the partitions' freeze outline (83.16 um) and the
column escape that the cut table in the specification asks for: a die of
423.792 x 280.8 um, the reorder macro rows 11.52 um apart under a 5 um north
margin, an 83.16 um band placed at a density of 0.35, clock gates moved to
their registers after global placement, and the new grid (M7 pairs every
5.4 um, 2 um M8 and M9 straps, core M5 and M6 straps every 10.8 um and the
macros' own M5 straps every 5.4 um). It was built in the build variant
``fp2`` from the committed flow, on four threads, with the partition's views
written from the clock-tree database of ``rq_plane route 2`` (``make
rq_plane-abstract ABSTRACT_SOURCE=4_cts``); their clock insertion is 296 ps at
SS against the routed partition's 270 ps. The floorplan's review (rows F1 to
F9 of the design review) came before the build.

.. image:: img/regent_rq_floorplan_2_cts.png

The picture shows the placed cells after the tree, with the 24 gcells still
over capacity at the global route's 25th iteration in red, at the lower
row's south edge.

Placement
---------

The floorplan check passes on the placed database (``scripts/check_floorplan.py
regent_rq``): aspect 1.509, band 83.2 um, row gap 11.52 um, channels
10.15 um, the published pin order, and every scan flop of the top on a
chain. Its scan rule now follows each partition's ``clk`` chain through the
head and tail flops that the stitch puts at the top since placement 8; the
old rule had failed every top placement since then on those eight flops. The
new rules fail the earlier floorplan (aspect 1.554, band 71.3 um, gap
0.72 um) and a copy of this one with ``u_plane1/scan_in[0]`` disconnected.

Placement met timing with ideal clocks: setup +2.1 ps at SS and hold +0.1 ps
at FF (``flow/regent_rq/report_timing.tcl``). The placer moved 17 clock gates
to their registers, 45.9 um on average. The band's logic still gathers under
the lower macro row and round the spine's head, though less tightly than at
a density of 0.50.

Clock tree
----------

The stock tree builder put the 41 sinks that are not registers (the four
partitions, 17 clock gates and 20 macro clock buffers) on one tree and the
1,524 ungated registers on another, and then delayed the register tree to
match: 17 delay buffers in a row, 410 ps, ahead of its root.

.. code-block:: text

   55.4   55.4 ^ clk (in)
   33.8   89.2 ^ wire43300/Y (BUFx16f_ASAP7_75t_SL)
   30.4  119.6 ^ delaybuf_90_clk/Y (BUFx8_ASAP7_75t_L)
   ...
   23.9  502.2 ^ delaybuf_106_clk/Y (BUFx8_ASAP7_75t_L)
   24.4  526.6 ^ clkbuf_regs_0_clk/Y (BUFx8_ASAP7_75t_L)
   ...
   75.4  775.9 ^ clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_L)

With placement parasitics the registers' clock arrives between 553.7 and
784.9 ps at SS (231.2 ps of skew). The flow's report after the tree gives a
worst setup slack of -720.1 ps, on ``scan_out[5]`` in ``func``, whose budget
counts from the mean arrival. The partitions' own insertion (270 to 296 ps)
is what the register tree is delayed to meet: any branch to the partitions'
clock pins adds its wire to that, and the tree builder balances the rest of
the design against the sum.

Global route
------------

The global route ended its 30 congestion iterations with no overflow, and
the layer assignment left none either, the first clean global route of the
top after layer assignment (route 2's had 108, and the earlier floorplan's
clean 2D route left 292 on M4). It took 1 hour 41 minutes on four threads.

.. code-block:: text

   Layer     Resource     Demand   Usage
   M2         1307994     474939   36.31%
   M3         1933452     774514   40.06%
   M4         1971213     737819   37.43%
   M5         2275787     803031   35.29%
   M6         2053555     663322   32.30%
   M7         1701670     362546   21.31%
   Total     11243671    3816171   33.94%   overflow 0 on every layer
   Total wirelength: 2380370 um, 65375 nets

Overflow by iteration was 2,134 (5), 316 (10), 185 (15), 25 (20), 26 (25)
and 0 (30). At iteration 5 half of it lay on seven nets that the first
pattern route had sent straight across partitions, which have no horizontal
capacity at the top; the rest, and all of what stood at iteration 25, sat at
the lower row's south edge in columns 2 to 5.

.. note::

   Added with *regent_rq global route 4*: the router warns that guides read
   back give no parasitics (``[WARNING GRT-0008] The read_guides command does
   not allow parasitics estimation from the guides file.``), and a net checked
   so on placement 13 had 0.000 fF of wire. The timing figures "with global-route
   parasitics" in this record were made that way and rest on wires without
   resistance or capacitance: they are void. The detour figures, which measure
   the guides' lengths, stand.

The detour report (``make regent_rq-detour``, from the guides) finds 131
nets over three times their pins' half perimeter, against 36 on the earlier
floorplan's clean global route and 392 on route 2's wires. The worst are the
write data of the lower macros in columns 3 and 5, from hold buffers in the
band to ``wd_in`` pins high on the macro's west edge (``net32472``: 41.8 um
apart, 347.7 um of guides). Timing with global-route parasitics reads setup
-573.8 ps at SS (worst at ``u_banks.g_macro[12]`` ``wd_in[190]``, 183 ns in
all) and hold -23.4 ps, against -186.8 ps and -86.0 ps on the earlier
floorplan's clean global route; the tree's skew between the crossbar's
registers and the macros' clock pins sets most of it.

Decision
--------

The floorplan routes globally without overflow, but placed setup with the
tree in is far outside the -45 ps bar, and the detour count is higher than
the earlier floorplan's. Floorplan 2 was not routed in detail. The tree must
be designed first: the partitions' clock pins on a branch of their own from
the west-edge pin, the macros' buffers and the clock gates balanced with the
registers rather than on a separate tree, and the partition's own insertion
brought down, since it sets the target of every other branch. The
partition's tree has the same split, with delay buffers ahead of its
register tree. Not run on floorplan 2: detailed route, extraction, IR drop
and the new bump points (``make regent_rq-sources``).
