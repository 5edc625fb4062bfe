regent_rq global route 4: placement 13 with clock tree 3
========================================================

Placement 13 is variant ``lb`` of *regent_rq placement 12* (the committed
flow with the link port buffers under their partitions, rq_plane route 3's
views, six threads), with clock tree 3 (gates one or two trunk levels above
the taps; *regent_rq clock tree 4* has its figures). This record is its
global route: the flow's ``do-5_1_grt`` on eight threads, 30 congestion
iterations, layer adjustments M2 0.45, M3 0.35, M4 0.15 and M5 to M7 0.10,
clock nets on the platform's M4 to M7, and no repair at global route.
Timing figures rest on abstract views and global-route parasitics:
estimates.

Overflow
--------

The overflow fell at every reported step and none was left after layer
assignment:

.. code-block:: text

   congestion-5.rpt: 1568 gcells, overflow 1708
   congestion-10.rpt: 111 gcells, overflow 251
   congestion-15.rpt: 65 gcells, overflow 86
   congestion-20.rpt: 18 gcells, overflow 19
   congestion-25.rpt: 7 gcells, overflow 9
   congestion-30.rpt: 4 gcells, overflow 4
   [INFO GRT-0096] Final congestion report:
   M2             1309533        595918           45.51%             0 /  0 /  0
   M3             1932952       1069180           55.31%             0 /  0 /  0
   M4             1970904        983088           49.88%             0 /  0 /  0
   M5             2274149       1081319           47.55%             0 /  0 /  0
   M6             2052329        814792           39.70%             0 /  0 /  0
   M7             1703161        521695           30.63%             0 /  0 /  0
   Total         11243028       5065992           45.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3152842 um
   [INFO GRT-0303] Global routing runtime = 02:10:18

At the fifth iteration the overflow lay mostly over the partitions (nets
crossing them horizontally, where no horizontal layer is free) and at
x = 240 to 320 um, y = 20 to 60 and 160 to 180 um. The stage took 2 h 18 min,
most of it in the congestion iterations, which run on about one core.

.. image:: img/regent_rq_place_13.png

Placement 13 after its tree and global route (``5_1_grt.odb`` drawn from its
DEF by ``flow/lib/layout_image.py``): logic cells blue, flops orange,
buffers green, macros purple.

Detours
-------

``make regent_rq-detour DETOUR_STAGE=5_1_grt`` (the routed or guided length
of each net over 10 um against its pins' half perimeter; scan and ring chain
nets exempt by name):

.. code-block:: text

   detour: 39475 nets measured (0 from wires, 39475 from guides), 0 without either, 239 over 3.0 times, 0 exempt
   FAIL: 239 nets detour over 3.0 times their pins' half perimeter

By name: 121 repair and placement buffer nets, 47 reorder macro read data
nets (``u_banks.g_macro[*].u_sram.rdata``), 19 crossbar write data nets,
24 read chain nets (``u_banks.chain_low``, ``chain_high``), 19 other logic
nets, 2 top trunk nets of the clock tree and one gated clock net, 2
``bank_wdata`` nets. The worst: ``u_banks.g_macro[5].u_sram.rdata[38]``,
38.8 um of pins, 493.6 um of guides (12.7 times).

Of the 143 of them whose names the locating script matched, 95 lie at
x = 280 to 340 um, y = 140 to 180 um: under the lower macro row at columns
5 and 6, east of the drain registers (512, centred at x = 249, y = 147 um).
The read chain runs from column to column toward the drain, so the chains of
the eastern columns reach the drain through that corner together with
column 5's own macro pins. Cell use there is 30 to 43% of each 20 x 10 um
bin (the band as a whole: 20 to 43%); the crowding is in the wires, not the
cells. Not yet changed.

Timing
------

The flow's own report at the end of the stage (``5_global_route.rpt``,
both corners loaded, global-route parasitics):

.. code-block:: text

   tns max -455106.22
   wns max -861.99
   Clock clk
   1060.29 source latency u_sprayer.req_addr[195]$_DFF_P_/CLK ^
   -337.28 target latency u_plane3/clk ^
   worst hold slack -591.64 (u_output.host_rsp_data[189] to u_output.host_rsp_data[215])

The worst setup path has two detours in it: ``clk_trunk_39_out``, a net of
the top's H-tree, is routed over 514.7 um for 122.7 um of pins and reaches
``clk_trunk_40`` with a 1,514 ps slew after 504 ps of wire, and the read
data of macro 13 (``rdata[198]``) takes 764 ps of wire to its column.
With clock tree 4 no clock net detoured (*regent_rq global route 5*).

The project's timing target at this stage
(``make regent_rq-timing TOP_TIMING_STAGE=5_1_grt``: guides read back into a
new session) read setup +51.3 ps at SS and hold -57.3 ps (SS) and -50.5 ps
(FF). Those figures are void: the router warns that guides read back give no
parasitics (``[WARNING GRT-0008] The read_guides command does not allow
parasitics estimation from the guides file.``), and ``report_net`` then gives
0.000 fF of wire on ``clk_trunk_10_out``, ``clk_trunk_39_out`` and
``u_banks.g_macro[13].u_sram.rdata[198]`` alike. The target now stops with
FAIL when given guides, and the figures that earlier records took the same
way (*regent_rq global route 3*, *regent_rq floorplan 2*) carry a note that
they are void. The flow's own report of the stage, made in the session that
routed, is the figure to read.

Not done
--------

No detailed route: the detours fail the floorplan's bar, and the clock tree
that the flow now builds (clock tree 4) differs.
