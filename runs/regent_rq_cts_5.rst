regent_rq clock tree 5: a partition branch for the ring clock
=============================================================

Clock tree 4 (*regent_rq clock tree 4*) built ``clk`` by the project's own
trunk and partition branch, but left ``ring_clk`` to the tree builder, with
the four partitions' ``ring_clk`` pins and the top's 58 ring registers on the
port's net. At global route (*regent_rq global route 5*, ``gc5``) the
builder's net to the partition pins carried 68 fF across the band (a 544 ps
slew at the leaf buffer of ``u_plane0``), the top's ring registers sat
behind ten delay buffers, and hold at FF was -117.9 ps from
``u_settings.u_node.out_data[1]`` into ``u_plane0/ring_in_data[1]``:

.. code-block:: text

   clkbuf_1_0_1_ring_clk/Y (BUFx12f_ASAP7_75t_L)   68.41 fF   15.79  191.52
   clkleaf_buf_046643/A (BUFx4_ASAP7_75t_L)      544.00 slew 181.15  372.67
   u_plane0/ring_clk (rq_plane)                                      420.57
   ...
   -117.91   slack (VIOLATED)

Clock tree 5 gives the ring clock the same structure as ``clk``
(``flow/regent_rq/clock_tree.tcl``):

* the partition pins hang on a branch of their own (``ring_branch``): a root
  buffer at the west-edge ``ring_clk`` pin, a run along the band's foot
  3 um above ``clk``'s, two arms and a leaf down each channel, built by the
  same procedure as ``clk``'s branch (``partition_branch``);
* the top's ring registers hang behind a root buffer of their own
  (``ring_top_root``), whose net the tree builder grows;
* after the tree, ``balance_ring`` brings the partitions' ring registers
  (pin arrival plus the 84.55 ps mean insertion that the partition's
  abstract writes for ``ring_clk`` at SS) and the top's ring registers to
  the same mean, by delay buffers at the root of the early side.

Run
---

Variant ``r1``: placement 13 (the base build's ``3_place.odb``), the
committed flow's tree step (``do-4_1_cts``) on four threads, beside other
runs. Figures are the flow's own at SS with placement parasitics: estimates.

.. code-block:: text

   clock trunk: ring clock: 4 partition pins on ring_branch, 58 top sinks on ring_top_61_out
   clock balance: 29 delay buffers, goal 503.4 ps, registers from 462.4 to 551.0 ps, mean 501.5 ps
   ring balance: partition pins at 291.2 ps (290.0 to 292.3), their registers at about 375.7 ps, top's 58 ring registers at 157.6 ps
   ...
   ring balance: partition pins at 289.6 ps (288.4 to 290.7), their registers at about 374.1 ps, top's 58 ring registers at 364.9 ps
   ring balance: 8 delay buffers
       final |      46 |    1596 |      174 |     53 |   208 |    +0.1% |  -43.302 |   -34890.9 |    -7626.9 |    581 | u_output.host_rsp_data\[258\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1561 hold buffers.

Against clock tree 4 on the same placement (``gc6``): setup after the
repair unchanged (-43.3 ps, 581 endpoints, ``clk`` paths only), hold buffers
1,561 against 1,715. Counting them by their load
(``holdbufs.tcl`` on both ``4_cts.odb``): clock tree 4 had 42 hold buffers on
``u_plane0/ring_in_data`` fed from ``u_settings.u_node`` (68 buffers from
that source in all); clock tree 5 has none from that source, and 25 on the
``ring_in_data`` input port's own paths. The ring clock's pins now sit
within 2.3 ps of each other (288.4 to 290.7 ps) and the two sides within
9.2 ps at SS. The balance works at SS only, as ``clk``'s does. At global
route (*regent_rq global route 6*) the ring clock's worst hold at FF is
-36.4 ps, against -117.9 ps with clock tree 4.

Gate copies along the scan chain
--------------------------------

The gate copies split each gate's loads at a leaf by halving them by place
(``split_sinks``). The scan chains run through each gate's registers in
serpentine order, so a chain crossed from one copy to another every few
registers, and each crossing is a shift path between two clocks that differ
by the copies' wires. Clock tree 5 cuts each run of the chain through a
gate's loads into as few groups of at most 24 as it allows
(``split_along_chain``), so a chain crosses copies once a group; loads off a
chain are still halved by place.

Both runs below are the tree step with the ring branch on placement 14's
candidate ``s7`` (*regent_rq placement 14*), four and six threads, beside
other runs; hold buffers are counted in each ``4_1_cts.odb`` (instances
named ``hold*``; the placement had 32), by the register or port behind them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gate copies split
     - Setup after the repair
     - Hold buffers in all
     - On FIFO entry scan inputs
     - On plane link input ports
   * - ``s7``
     - by place
     - -61.3 ps (1 endpoint, ``scan_out[5]``)
     - 4,270
     - 1,052
     - 861
   * - ``s7c``
     - along the chain
     - -16.7 ps (2 endpoints, ``scan_out[5]``)
     - 3,663
     - 687
     - 724

``s7c``'s tree has 334 gate copies. The repair's own line read 950 hold
buffers for ``s7c`` against 3,631 counted in its database (4,238 and 4,238
for ``s7``); the count in the database is the one given here. The link
input ports' hold buffers follow the partitions' place against the top's
registers: the partition balance, one ``BUFx4`` at a time (about 26 ps),
left the partitions' registers 12.6 ps early on placement 13 (``r1``) and
13.0 ps late on ``s7`` (3.4 ps late on ``s7c``). A finer step there was not
tried.
