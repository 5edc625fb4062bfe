rq_plane route 1: the partition to GDS and its first full sign-off
===================================================================

The partition went from its placement (the RTL and flow of ``rq_plane
placement 2``, built again at commit 9e5138d) through its clock tree, global and detailed routing,
fill and GDS in one flow run on six threads. Global routing left no overflow:

.. code-block:: text

   M2              140754         57000           40.50%             0 /  0 /  0
   M3              206146         95139           46.15%             0 /  0 /  0
   M4              158719         40630           25.60%             0 /  0 /  0
   M5              160463         25723           16.03%             0 /  0 /  0
   M6              109452          5966            5.45%             0 /  0 /  0
   Total           775534        224458           28.94%             0 /  0 /  0

Detailed routing took 3 hours 22 minutes, most of it in its first four
iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 8,235
     - 30 min
   * - 1
     - 1,063
     - 51 min
   * - 2
     - 728
     - 44 min
   * - 3
     - 29
     - 23 min
   * - 4 to 5
     - 11
     - 17 min
   * - 6
     - 0
     - 38 min

The wiring sat on M2 and M3 (26 and 57 mm of 128 mm, with 115,000 vias up
from M2), which is where the router spent its time. A second run from the
same clock-tree database, with these lines sourced before global routing,
moved 13,000 units
of demand off M2 and 16,000 off M3, but its first iteration was no faster per
thread (60% done in 15 minutes on four threads against 11 on six) and it was
stopped. The setting is not in the flow.

.. code-block:: tcl

   set_global_routing_layer_adjustment M2 0.50
   set_global_routing_layer_adjustment M3 0.40
   set_global_routing_layer_adjustment M4 0.25
   set_global_routing_layer_adjustment M5-M6 0.15

The first full ``signoff run`` on the routed partition (run 1) passed
gate-level simulation, setup and hold at both corners in both modes, DRC,
LVS, routing, IR drop and power. Its figures:

.. code-block:: text

   setup_slack_ns=0.054062 hold_slack_ns=0.006691 power_mw=32.442
   die_area_um2=6737.1 core_area_um2=6387.2 cell_area_um2=3037.8 wire_length_um=1.2782e+05

   fail port_skew/func/SS/clk: 0.044494 ns (at most 0.04445), u_ingress.bypass_flit[50]$_DFF_P_/CLK at 0.2198, mean 0.2643
   fail outputs: 2 of 485 outputs differ from the synthesised netlist: scan_out[0], scan_out[1]
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1]
   fail unlisted/func: 121 crossings with no [[crossing]] entry

Three causes lay behind its misses:

* The scan ports' nets. ``buffer_port`` had put each scan port on a new
  net (``scan_in_0_pin``) and left the port's name on the inner net, so the
  netlist written from the database joined neither: the scan inputs read
  nothing, the hold buffers behind them were undriven, and equivalence saw
  every register's next state differ. The final report now gives each port's
  net the port's name (``flow/lib/port_nets.tcl``), and ``buffer_port`` does
  so for new databases.
* No ``[[inserted]]`` entry for the scan chains, no ``[[allow]]`` for the
  26 constant header bits of ``link_tx_flit``, and no ``[[crossing]]``
  entries. All three are now in ``signoff/rq_plane.toml``, each with its
  reason.
* One port register, ``u_ingress.bypass_flit[50]``, is clocked 44.5 ps
  before the mean at SS, 0.04 ps over the 5% limit. It stays open.

``rq_plane route 1, run 2`` below is the run on the database with the port
nets renamed and the entries added.

Run 2, on the same layout with the port nets renamed and the entries added
(``signoff run signoff/rq_plane.toml --record``), passed every check but
``clocks``, whose only miss is the port register above; the other failures
it printed are pending rows that no longer fail, now removed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.044494 ns (at most 0.04445), u_ingress.bypass_flit[50]$_DFF_P_/CLK at 0.2198, mean 0.2643
   ir_drop_pct=0.897 ir_drop_mv=6.279 clock_latency_ns=0.2643 clock_skew_ns=0.0767 clock_slew_ps=36.0

The static drop of 0.90% is within the partition's share of 1%. ``rtl``
rests 64 of its 13,700 compare points (the receive CRC syndrome) on 20,000
random cycles rather than a proof, as its note says. The figures went to
``runs/signoff.csv``. The scan shift simulation on the final netlist passed
(``make scan-shift LEVEL=rq_plane``: 2 chains, 0 failed checks), and the
project's port-clock script agreed with ``signoff`` on the one register
(44.5 ps at SS against 44.4 ps; TT and FF pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``rq_plane placement 2``)
     - Routed (run 2)
   * - Setup slack at SS
     - +103.4 ps (ideal clocks)
     - +54.1 ps
   * - Hold slack
     - +2.3 ps at FF after the tree
     - +6.7 ps
   * - Cell area
     - 2,808 um2
     - 3,037.8 um2
   * - Utilization (signoff's count, cells, taps and macros)
     - not counted
     - 59.8%
