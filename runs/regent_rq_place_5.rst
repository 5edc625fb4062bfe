regent_rq placements 5 and 6: scan outputs and the congestion map
================================================================

Placement 5 ran the top's RTL of placement 3 on the flow with its macro clock
and sign-off changes, on a partition abstract written from the partition's
clock-tree database (``4_1_cts``). Its setup at SS was limited by one path:

.. code-block:: text

   timing 3_place.odb SS: setup WNS -59.5 ps TNS -67.1 ps, hold WNS 13.0 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 59.7 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

   u_plane3/scan_out[0] (rq_plane)        145.1
   place42094/Y (BUFx12f_ASAP7_75t_SL)     231.8
   place42093/Y (BUFx12f_ASAP7_75t_SL)     357.6
   wire30044/Y (BUFx12f_ASAP7_75t_SL)      449.0
   scan_out[5] (out)                       476.5   slack -59.5

Each partition's ``clk`` chain ran from its ``scan_out[0]`` on the partition's
east edge straight to its die pin on the west edge, up to 400 um away, while
the partition's budget for that pin assumes a register in the band above
it. Every other endpoint was within -2.6 ps. The top's stitch now takes the
top flop of chain 0 nearest to each partition's ``scan_out[0]`` out of that
chain and places it between the partition and its pin (commit 6072b05).
Placement 6, with that stitch and otherwise unchanged:

.. code-block:: text

   scan: chain scan_in[5] ends on u_crossbar.g_plane\[3\].u_register.held_data\[211\]$_DFF_P_, 111.7 um from u_plane3
   timing 3_place.odb SS: setup WNS -6.7 ps TNS -20.6 ps, hold WNS 13.2 ps TNS 0.0 ps

Its worst paths are the write crossbar into macros 10 and 5 (-6.7 and
-3.4 ps), the read mux (-3.2 ps) and ``scan_out[5]`` (-2.4 ps). The hold at
FF of placement 6 was not measured.

The global route of placement 5 (eight iterations, as for placement 3)
overflowed by 5,132 gcell edges, close to placement 3's 4,931:

.. code-block:: text

   M2             1662701        669306           40.25%             7 /  1 / 918
   M3             2094155        924704           44.16%             1 /  9 / 471
   M4             1613792        679032           42.08%             7 /  0 / 1151
   M5             1818035        731129           40.22%             1 /  5 / 627
   M6             1402123        627588           44.76%             6 /  1 / 1664
   M7             1413835        282666           19.99%             1 /  3 / 301
   Total         10004641       3914425           39.13%            23 / 19 / 5132

.. image:: img/regent_rq_place_5_congestion.png

The picture (``make regent_rq-congestion-image``, overflowing gcells in red
over the placed cells, flops in orange) shows where it lies: over the lower
ends of the four middle macro columns, and in vertical runs down the middle
of the band to the drain and output FIFO, whose flops crowd the middle of
the band and the head of the spine. Every column's 512 read wires run to the
drain register in the middle, so the crossing between columns 3 and 4
carries the words of four columns on each side. The next placement changes
that structure in the RTL.
