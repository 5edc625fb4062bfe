regent_rq clock tree 1: macro clock buffers and the scan_en budget
==================================================================

The first clock tree of the top in this series ran on placement 8 (14 um
column channels). Its macro clock pins were buffered before the tree by
``flow/lib/macro_clocks.tcl``, in place of the earlier detach-and-attach
scheme, which had found no ungated leaf within 200 um of the macros.

Root net left unbuilt
---------------------

The first attempt put a BUFx4 at each of the 20 macro clock pins with
``insert_buffer``. The tree builder then skipped the clock's root net:

.. code-block:: text

   [WARNING CTS-0105] Net "clk" already has clock buffer macro_clkbuf_1944941. Skipping...

``insert_buffer`` gives its cells the source type TIMING, which the tree
builder takes for its own buffers from an earlier run. With the root net
unbuffered, the repair after the tree read -694.9 ps, from ``scan_en`` to
``u_settings.u_cdc.held[6]`` with the register mean at 745.8 ps. The macro
buffers are now marked as netlist cells (``setSourceType NETLIST``), and the
second attempt built the root net:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1524 sinks.
   [WARNING CTS-0041] Net "macro_clk_1944940" has 1 sinks. Skipping...

Scan enable in the flow
-----------------------

The flow leaves ``scan_en`` free (``FLOW_SCAN_FREE``), so that hold repair
covers the shift paths. Its 445 ps input budget then applied to a net that
reaches all 6,452 scan flops, and paths into ``ring_clk`` registers fell
under the 889 ps ``set_max_delay`` of the crossings. ``scan_en`` is constant
in both sign-off modes, so the functional SDC now gives it a setup false
path in the flow only (the ``else`` branch of its ``FLOW_SCAN_FREE`` test).
Its hold paths stay timed.

Latency after the tree
----------------------

Measured at SS with placement parasitics on ``4_1_cts.odb`` of the second
attempt (clock arrival midway between early and late):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - 6,452 clk registers
     - 597.5 to 730.0, mean 638.8
   * - 16 reorder macros
     - 654.2 to 683.2
   * - 2 descriptor macros (4 clock pins)
     - 626.5 to 647.6
   * - partition clk pins
     - 336.7 to 375.6 (plus the partition's own 264 ps)
   * - 58 ring_clk registers
     - 328.7 to 363.8, mean 347.3

The tree builder balanced the partitions as macros with their internal
latency, so the partitions' registers see the clock with the top's. The
register tree holds chains of ten BUFx8 delay buffers (``delaybuf_*``) that
bring the ungated registers to the gated branches' latency.

Repair after the tree
---------------------

.. code-block:: text

   [INFO RSZ-0094] Found 756 endpoints with setup violations.
       final |      15 |     180 |       14 |      0 |     7 |    +0.0% |  -61.450 |   -39420.0 |     -120.8 |      2 | u_plane3/scan_in[0]
   [INFO RSZ-0046] Found 3986 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1695 hold buffers.

Two endpoints were left, both on the scan wires between the west edge pins
and the partitions. ``scan_in[5]`` reached ``u_plane3/scan_in[0]`` over
287 um in a single hop of 175 ps (slew 528.6 ps at the partition pin), and
``scan_out[5]`` was driven from its tail flop through buffers shared with
the flop's functional loads, in four hops of 100 to 168 ps. The fixes that
followed are in ``runs/regent_rq_place_9.rst``.
