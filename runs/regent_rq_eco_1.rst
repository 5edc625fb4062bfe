regent_rq timing ECO 1: a trial on route 2
==========================================

The timing ECO (``flow/regent_rq/eco.tcl``) ran for the first time, on route
2's final database with its extracted parasitics at SS and FF, six threads,
into a scratch folder. It was stopped by the machine before its detailed
route finished, so route 2 stays as it was and nothing of this trial is in a
signoff figure.

Three faults of the script came out and were fixed before the run that went
furthest:

* Its slack query per corner (``find_timing_paths -scenes``, then
  ``get_property``) crashed OpenROAD with signal 11. It now reads the worst
  and total negative slack over both corners.
* Setup repair stopped with RSZ-0074 ("Failed to build tree from global
  routes ... found route to 1 pins, expected 3"): the repair's buffering
  builds its trees from global routes, which a routed database holds only in
  part. Setup is now repaired by resizing alone.
* Legalization with every unchanged cell locked failed on 23 upsized hold
  buffers in full rows (DPL-0036). The script now frees every cell and
  legalizes again when that happens; 200 cells moved, by 20.6 um at most.

.. code-block:: text

   eco: routed setup WNS -1048.5 ps, TNS -302968.4 ps, worst at u_banks.g_macro[13].u_sram.u_macro/wd_in[170]
   eco: routed hold WNS -111.3 ps, TNS -26560.4 ps, worst at u_plane2/link_rx_valid
       final |       0 |    5211 |        0 |      0 |     0 |    +0.1% | -741.250 |   -79728.1 |   -77578.5 |   1652 | u_banks.g_macro\[13\].u_sram.u_macro/wd_in[170]
   [INFO RSZ-0051] Resized 5211 instances: 2760 up, 0 up match, 0 down, 2451 VT
       final |       3 |       5 |            0 |    +0.2% | -39.932 | -94.255 | u_banks.g_macro[4].u_sram.u_macro/wd_in[23]
   eco: 3128 instances new, resized or moved; wires taken off 12 nets

Resizing took setup from -1,048.5 to -741.3 ps by the repair's own estimate;
the detours stay, so this repair cannot close the route. The hold repair
inserted only five buffers and ended at -39.9 ps, since the endpoints left
have setup misses on the same paths.

Only 12 of the nets on the 3,128 changed cells still had wires when the
script came to take them off. Why the others had none was not checked, and
the script does not yet count the nets without wires before its detailed
route. The incremental global route that follows took
70 minutes. The detailed route then reached 10% of its first pass and was
killed by the kernel when the machine ran out of memory, at 32 GB resident,
while a global route, the signoff run's DRC windows and a compile ran beside
it. On this design an ECO's detailed route needs the machine to itself, like
a full one (36 GB at 14 threads on route 2).
