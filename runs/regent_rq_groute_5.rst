regent_rq global route 5: placement 13 with clock tree 4
========================================================

Two global routes of placement 13 after clock tree 4 (*regent_rq clock tree
4*), each the flow's ``do-5_1_grt`` on four threads in a build variant of its
own, beside other runs: 30 congestion iterations, layer adjustments M2 0.45,
M3 0.35, M4 0.15 and M5 to M7 0.10, no repair at global route.

* ``gc5``: the tree with the LVT gate copies, constraints read once before
  the balance, clock nets on the platform's M4 to M7.
* ``gc6``: the committed flow: as ``gc5``, with the constraints read again
  after the balance, and clock nets on M5 to M7 (``GROUTE_CLOCK_LAYERS``).

Timing figures are the flow's own report at the end of the stage
(``5_global_route.rpt``, both corners loaded, global-route parasitics in the
routing session), on abstract views: estimates. The detour figures come from
``flow/lib/detour_report.tcl`` on each variant's ``5_1_grt.odb`` (the make
target reads the base build only).

``gc5``
-------

.. code-block:: text

   M2             1309233        593327           45.32%             0 /  0 /  0
   M3             1932952       1064886           55.09%             0 /  0 /  0
   M4             1970904        979559           49.70%             0 /  0 /  0
   M5             2274149       1070576           47.08%             0 /  0 /  0
   M6             2052329        807773           39.36%             0 /  0 /  0
   M7             1703161        512325           30.08%             0 /  0 /  0
   Total         11242728       5028446           44.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3131415 um
   [INFO GRT-0303] Global routing runtime = 01:45:49
   detour: 38895 nets measured (0 from wires, 38895 from guides), 0 without either, 184 over 3.0 times, 0 exempt
   FAIL: 184 nets detour over 3.0 times their pins' half perimeter
   wns max -857.36
   tns max -326584.84
   Clock clk
    649.41 source latency u_sprayer.req_addr[193]$_DFF_P_/CLK ^
   -268.73 target latency u_plane3/clk ^

No overflow after layer assignment, as on clock tree 3 (*regent_rq global
route 4*), and 184 detoured nets against 239, none of them a clock net. By
name: 97 buffer nets, 37 reorder macro read data nets, 14 crossbar write
data nets, 14 read chain nets, 14 other logic nets, 3 ``bank_wdata`` nets.
Of the 111 located, 74 lie at x = 280 to 360 um, y = 140 to 180 um, the same
corner as before.

The worst setup path runs from ``u_crossbar.g_plane[1]``'s ``held_data[125]``
to ``wd_in[125]`` of macro 6 (lower row, column 6): a ``BUFx12f`` drives
107 fF with 620 ps of wire and a 1,865 ps slew at the next buffer, and the
last net takes 302 ps to the macro pin. The clock arrivals in that path are
in line with the tree step's (the capture macro's clock pin at 588 ps late).
The stage leaves 4,596 pins over the 320 ps slew limit and 14 over their
capacitance limit, since it does no repair. Worst hold: -92.2 ps (clk,
``u_plane3`` to ``u_crossbar.g_plane[3].u_register.held_event``) and
-117.9 ps (ring_clk, ``u_settings.u_node.out_data[1]`` to ``u_plane0`` at
FF); the balance step aligns only ``clk``.

``gc6``
-------

.. code-block:: text

   M2             1309233        593474           45.33%             1 /  0 /  1
   M3             1932952       1095474           56.67%             0 /  0 /  0
   M4             1970904        981183           49.78%             0 /  0 /  0
   M5             2274149       1099729           48.36%             1 /  2 /  8
   M6             2052329        806830           39.31%             2 /  0 / 416
   M7             1703161        505916           29.70%             1 /  1 / 15
   Total         11242728       5082606           45.21%             5 /  3 / 440
   [INFO GRT-0303] Global routing runtime = 02:02:07
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With the clock nets held to M5 to M7, the congestion iterations ended with
one gcell over capacity, and layer assignment then left 440 edges over it,
416 on M6, the only horizontal layer left to the clock nets. The stage
stopped on EST-0005 after its antenna repair and wrote no database, so there
is no detour or timing figure. The flow goes back to the platform's M4 to M7
for clock nets (``GROUTE_CLOCK_LAYERS`` empty), with which ``gc5`` left no
overflow and no detoured clock net.

Decision
--------

The committed flow is ``gc5``'s: clock tree 4 with the constraints read
again after the balance (``gc6``'s tree step, whose hold buffers fell from
2,569 to 1,715) and clock nets on M4 to M7. Its global route has not been
run as such; ``gc5`` stands for it, since the two differ only in the tree's
repair. The remaining bar is the detour report: 184 nets over three times
their pins' span, at the corner where the eastern read chain, the plane
buses to columns 5 to 7 and column 5's macro pins meet. Counting the nets
whose pins straddle each vertical cut of placement 13 gives 4,127 at
x = 290 um (512 read chain, 426 macro read data, 189 plane bus, 107
``bank_wdata``, 2,893 others), the most of any cut (x = 120 um: 3,909;
x = 200 um: 3,209).
