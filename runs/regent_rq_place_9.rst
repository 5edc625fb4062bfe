regent_rq placement 9: wider column channels and scan wires of their own
========================================================================

Placement 9 took the RTL of placement 8 with three changes, each from a
report of clock tree 1 (``runs/regent_rq_cts_1.rst``) or of placement 7:

* Column channels of 18 um in place of 14 (``COLUMN_CHANNEL``). The global
  route of placement 7 overflowed at the mouths of the channels, where each
  column's 1,044 macro pins come down into the band.
* ``repair_design -max_wire_length 120`` after detailed placement
  (``flow/regent_rq/post_place.tcl``). The flow's repair had left the net
  from ``scan_in[5]`` to ``u_plane3/scan_in[0]`` unbuffered over 287 um.
* A head and a tail flop of the top's ``clk`` chain for each partition's
  chain, each driving the long scan wire through a buffer of its own
  (``flow/regent_rq/scan_stitch.tcl``).

.. code-block:: text

   scan: chain scan_in[5] starts on u_sprayer.req_addr\[11\]$_DFF_P_, 7.9 um from its point near the pin
   scan: chain scan_out[5] ends on u_reissue.send_length\[8\]$_DFF_P_, 0.7 um from the midpoint of u_plane3 and its pin
   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0037] Found 1188 long wires.
   [INFO RSZ-0038] Inserted 1197 buffers in 1188 nets.

A first try with a bound of 80 um buffered 6,006 nets (6,339 buffers) and
was stopped. At 120 um only the nets that are long by any measure are
touched.

Clock tree and repair
---------------------

The tree was built as in clock tree 1. Its repair met setup:

.. code-block:: text

   [INFO RSZ-0094] Found 642 endpoints with setup violations.
       final |       8 |     152 |       19 |      0 |     6 |    +0.0% |    0.303 |   -39810.5 |        0.0 |      0 | u_output.head_flags\[11\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 3535 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5939 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 1 (placement 8)
     - Placement 9
   * - Setup WNS after the tree's repair
     - -61.45 ps (``u_plane3/scan_in[0]``)
     - +0.30 ps
   * - Setup endpoints left
     - 2
     - 0
   * - Hold buffers
     - 1,695
     - 5,939
   * - clk register arrival at SS
     - 597.5 to 730.0 ps
     - 589.2 to 769.8 ps
   * - Design area after the tree
     - 60,295 um2 (54%)
     - 60,410 um2 (54%)

The hold buffers went up with the spread of the register arrivals. Of the
cells that the repairs after placement and after the tree named ``hold*``
(9,244 in ``4_1_cts.odb``), the last of each chain drives a flop's D pin
2,316 times, logic in front of a flop about 2,400 times, a scan input 352
times and a reorder macro 105 times. So the spread between clock gates
matters more than the order of the chains. Building the gated branches to
one latency would cut it; the tree builder's options for that have not been
tried.

Global route
------------

The flow's global route (30 congestion iterations) on placement 9 reported
its overflow every five iterations. Counted from its congestion reports, by
region (the partitions' band ends at y = 86.4 um and the lower macro row
starts at y = 157.7 um):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Over the partitions
     - Band
     - Channel mouths and array
     - Total
   * - 5
     - 724
     - 367
     - 713
     - 1,804
   * - 10
     - 0
     - 47
     - 464
     - 511
   * - 15
     - 0
     - 52
     - 272
     - 324
   * - 20
     - 0
     - 46
     - 154
     - 200
   * - 25
     - 0
     - 30
     - 97
     - 127

What stays lies in the mouths of channels 2 to 5 (x = 120 to 280 um), over
the drain and the read columns. The five nets over the partitions (the
ring clock, ``ring_rst_n`` and ``rst_n`` to the partitions' west pins) found
their way round through the band by iteration 10.

The 30 iterations ended at 108 gcell edges over capacity, and the stock
flow then stops (GRT-0116):

.. code-block:: text

   M2             1660402        630058           37.95%             3 /  0 /  7
   M3             2092450        929802           44.44%             0 /  3 / 25
   M4             1612323        606803           37.64%             1 /  0 /  4
   M5             1817045        660367           36.34%             0 /  3 / 36
   M6             1402123        371293           26.48%             2 /  0 / 15
   M7             1413835        234141           16.56%             0 /  1 / 21
   Total          9998178       3432464           34.33%             6 /  7 / 108

A second run with 15 iterations and ``-allow_congestion`` ended at 305 and
went on into the repair at global route, which buffered 1,000 nets every
five minutes after its first 30,000 and was stopped after 50 minutes. The
flow now runs 30 iterations with ``-allow_congestion`` and skips the repair
at global route (``SKIP_INCREMENTAL_REPAIR``); the detailed route started
from the database of the 30-iteration run, whose guides are the same. The
stock flow writes that database as ``5_1_grt-failed.odb``; it holds guides
for 66,084 of 66,254 nets, but the detailed route's first check
(``grt::have_routes``) refused it. Its guides were written to a guide file
and read back with ``read_guides`` in a scratch session, and the database
written from there was accepted. A run of the committed flow writes
``5_1_grt.odb`` directly.

.. image:: img/regent_rq_place_9_congestion.png

The picture (the 15-iteration run's overflow on the same placement, in red)
shows the rest at the lower left corners of columns 1 to 5, where each lower macro's 256 read data
pins fill every M4 track of its bottom 12.3 um.

A variant with the upper macro row mirrored (MX), so that its read data
pins sit at the array's top edge, was placed and routed to its fifth
iteration as a trial. It overflowed by 4,279 gcell edges there (1,909 in the
channels and array, 1,782 in the band), more than twice the R0 figure, and
was stopped: the upper macros' wires still came down the channels, now
over their whole length. ``UPPER_ROW_ORIENTATION`` keeps the choice, at R0.
