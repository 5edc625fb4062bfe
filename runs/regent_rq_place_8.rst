regent_rq placement 8: scan tail flops midway to their pins
==========================================================

Placement 8 ran the top's RTL of placement 7 with the stitch that ends each
partition's chain on the top flop nearest to the midpoint between the
partition's ``scan_out[0]`` and its die pin. Its first attempt stopped in the
stitch, where ``buffer_port`` could not name the port's net after a net that
still carried the port's name (ODB-0440 on ``scan_out[1]``); commit d8bc5ec
mended that, and the second attempt placed:

.. code-block:: text

   scan: chain scan_in[2] ends on u_crossbar.g_plane\[0\].u_register.held_data\[128\]$_DFF_P_, 37.4 um from the midpoint of u_plane0 and its pin
   scan: chain scan_in[5] ends on u_reissue.send_length\[8\]$_DFF_P_, 0.2 um from the midpoint of u_plane3 and its pin
   timing 3_place.odb SS: setup WNS -84.2 ps TNS -88.9 ps, hold WNS 15.7 ps TNS 0.0 ps
   timing 3_place.odb FF: setup WNS 10.4 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -0.3 ps

   u_reissue.send_length[8]$_DFF_P_/QN     59.5
   rebuffer41512/Y (BUFx6f)                 90.5
   wire41476/Y (BUFx12f)                   189.1
   place39971/Y (BUFx12f)                  225.6
   place39970/Y (BUFx16f)                  319.8
   wire12965/Y (BUFx16f)                   488.0
   scan_out[5] (out)                       501.2   slack -84.2

Every other endpoint is within -1.9 ps (the write crossbar into macros 6
and 7, and ``scan_out[0]``). The tail flop sat where it was meant to, but
the run from it to the west edge is still buffered in long hops (168 ps in
the last one), and the repair after placement did not add repeaters there.
Halving the distance did not help, so the cause lies in how the long output
wires are buffered rather than in which flop ends the chain; the next step
is a bound on wire length for the repair, or repeaters placed by the stitch.
