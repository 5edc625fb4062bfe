rq_plane ECO 1: the early port register's clock
================================================

After ``rq_plane route 1`` the partition missed one sign-off item. The
register ``u_ingress.bypass_flit[50]`` was clocked 44.5 ps before the mean
arrival at SS, against a limit of 44.45 ps (5% of the 889 ps period):

.. code-block:: text

   fail port_skew/func/SS/clk: 0.044494 ns (at most 0.04445), u_ingress.bypass_flit[50]$_DFF_P_/CLK at 0.2198, mean 0.2643

The register counts as a port register only because it ends scan chain 0,
so its output drives ``scan_out[0]``. Its data comes from
``u_receive.payload_flit[50]``. It hangs on the leaf
``clkbuf_4_13_0_u_ingress.bypass_clk`` of the gated bypass clock, and every
one of that clock's 16 leaves arrives between 216.8 and 220.5 ps at SS, so
there is no later leaf of the same gated clock to move it to. The ECO is
``flow/rq_plane/eco.tcl``, run by ``make rq_plane-eco`` on the routed
database. The first version wrote an ``eco`` variant of the flow; the final
one writes the base flow's fill stage again (see below). Its check reads SS, TT and FF in one session, with the
routed database's SPEF.

Buffer on the clock pin
-----------------------

The first version put a ``BUFx2_ASAP7_75t_L`` on the register's clock pin.
The chain's previous flop, ``bypass_flit[59]``, sits on the same leaf, so a
second buffer went on the scan input to give back the hold that its shift
path lost. With only the clock buffer, that path fell from 16.2 to 7.1 ps at
FF. Before routing the script measured the following:

.. code-block:: text

   eco: eco_clock_buffer3354 (BUFx2_ASAP7_75t_L) drives u_ingress.bypass_flit[50]$_DFF_P_/CLK, was on clknet_4_13_0_u_ingress.bypass_clk
   eco: eco_scan_buffer3355 (BUFx2_ASAP7_75t_L) drives u_ingress.bypass_flit[50]$_DFF_P_/SI, was on _01098_
   eco: edited SS clk moved register u_ingress.bypass_flit[50]$_DFF_P_/CLK at 237.69 ps (-26.62 ps)

The incremental route never finished. In the first run the fill stayed in
place, and the router flagged 480 violations after its first pass. That run
was stopped after 53 minutes. The second run removed all fill first and
still found the same 480:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 480.
   Viol/Layer          M1     M2     M3
   Metal Spacing      145    328      1
   [INFO DRT-0267] cpu time = 02:46:31, elapsed time = 00:28:34
   [INFO DRT-0199]   Number of violations = 472.
   [INFO DRT-0267] cpu time = 02:52:55, elapsed time = 00:30:04
   [INFO DRT-0199]   Number of violations = 472.
   [INFO DRT-0267] cpu time = 01:57:13, elapsed time = 00:21:33

It was stopped during the fourth pass, after 90 minutes of detailed routing
on six threads. No DRT-1231 was reported. On this database each pass
covers the whole die, so an incremental route costs about as much as the
first route did. The router writes its violation report only at the end,
so the 472 violations were never located.

Threshold swaps
---------------

The ECO as run changes the threshold flavor of four cells and nothing
else. It swaps the leaf buffer to RVT, which delays the leaf's 10 registers
by 11.2 ps at SS, 7.1 ps at TT and 4.5 ps at FF. ASAP7's LVT and RVT cells
have the same size and pin shapes, and the script checks this before each
swap, so no cell moves and no wire changes. The later leaf takes hold margin
from the scan shift paths that enter it from neighbouring leaves (down to
10.1 ps at TT and 6.0 ps at FF). The three flops that launch those paths are swapped to
RVT as well:

.. code-block:: text

   eco: clkbuf_4_13_0_u_ingress.bypass_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R (leaf of u_ingress.bypass_flit[50]$_DFF_P_)
   eco: u_ingress.bypass_flit\[56\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (launches a path below the routed worst hold)
   eco: u_ingress.bypass_flit\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (launches a path below the routed worst hold)
   eco: u_ingress.bypass_flit\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (launches a path below the routed worst hold)
   eco: swapped SS clk moved register u_ingress.bypass_flit[50]$_DFF_P_/CLK at 230.97 ps (-33.36 ps)
   eco: swapped SS clk mean 264.33 ps, port registers 674, worst -38.27 ps (u_receive.payload_flit[113]$_DFF_P_/CLK at 226.06 ps), 0 over 44.45 ps

The final netlist and DEF differ from the routed ones only in these four
masters. The project's port-clock script passed at all three corners on
the new ``6_final`` (38.3, 27.7 and 21.6 ps against 44.4 ps). A full
``signoff run`` on the ECO layout passed every check except ``clocks``. That
check failed only because the pending row for the old miss no longer
fails:

.. code-block:: text

   port_skew/func/SS/clk 0.038275 ns (at most 0.04445), u_receive.payload_flit[113]$_DFF_P_/CLK at 0.2261, mean 0.2643; 0 of 674 port registers over
   fail pending/*: nothing fails under the pending row rq_plane:clocks: remove the row
   setup_slack_ns=0.050072 hold_slack_ns=0.007135 power_mw=32.44
   SIGNOFF FAIL rq_plane (not signed off): 27 passed; failed: clocks

A separate ``signoff run --only frozen`` started from the routed
``6_final.odb``. With the leaf buffer listed as a deliberate clock-tree
change, it found no change of ports, logic, placement, pins or outline, and
none on M1 to M7 (4 cells resized, 0 nets rerouted).

Setup at SS and the port budgets
--------------------------------

Setup at SS fell from +54.1 to +50.1 ps on the same path, from ``rst_n`` to
``u_transmit.link_tx_valid``. The path's cells and wires did not change. The
SDC counts port budgets from the register whose arrival lies nearest the
mean. The swaps moved the mean at SS by 0.025 ps, from 264.309 to 264.334
ps, and that was enough to pick another register:

.. list-table::
   :header-rows: 1

   * - Reference register at SS
     - Midpoint
     - Early
     - Late
   * - ``u_records.g_entry[54].value[20]`` (routed)
     - 264.31 ps
     - 244.92 ps
     - 283.70 ps
   * - ``u_words.word_high[90]`` (ECO)
     - 264.33 ps
     - 240.98 ps
     - 287.69 ps

Every input budget at SS therefore starts 4.0 ps later for setup. A move of
the mean by a few hundredths of a picosecond is enough to change the
reference. The buffer version would have moved it by about 0.004 ps, and
whether that changes the reference was not checked. The ECO's first check
compares slacks with the budgets as first read, so it saw no loss. The
script now also reads the constraints again after the edit, as sign-off
will, and holds every slack at zero or above and every port register
within the limit. In its three-corner session the fresh read picks another
reference register and reports setup at SS as +54.29 ps:

.. code-block:: text

   PASS  swapped: every port register within the limit at SS, TT, FF, no slack lower than routed with the budgets as read
   eco: a fresh read counts the clk port budgets from u_records.g_entry[53].value[4]$_DFF_P_/CLK, not u_records.g_entry[3].value[21]$_DFF_P_/CLK
   eco: fresh SS setup 54.29 ps at u_transmit.link_tx_valid$_SDFF_PP0_/D
   eco: fresh FF hold 7.14 ps at u_words.word_high[68]$_DFF_P_/D

The fresh check was seen to fail on the routed database with a 780 ps
clock (``FAIL  fresh: setup at SS is -54.71 ps with the constraints read
again``), and nothing was written.

The ECO now writes the fill stage of the base flow again (``6_1_fill.odb``),
and ``make rq_plane-eco`` then writes ``6_final`` and its GDS from it, so
every later step reads the ECO's result without a variant. Run once more on
its own result, the script finds no early register and leaves the database
as it is. The sign-off run above was made on the first version's ``eco``
variant, whose four swaps are the same; the base flow's run of the final
version is in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (route 1, run 2)
     - ECO 1
   * - Port register skew at SS
     - 44.5 ps (``bypass_flit[50]``)
     - 38.3 ps (``payload_flit[113]``)
   * - Port register skew at TT, FF
     - 31.8 ps, 24.1 ps
     - 27.7 ps, 21.6 ps
   * - ``bypass_flit[50]`` clock at SS
     - 219.8 ps
     - 231.0 ps
   * - Setup at SS, TT, FF
     - +54.1, +120.3, +154.7 ps
     - +50.1, +120.5, +156.6 ps
   * - Hold (FF)
     - +6.7 ps
     - +7.1 ps
   * - Router violations, DRC
     - 0, 0
     - not rerouted, 0
   * - Runtime
     - 3 h 22 min of detailed routing
     - 2 min ECO, 3.5 min final report and GDS

Open items:

* The ECO uses RVT cells, which the flow's own steps do not use.
* The loss of 4.0 ps on the input budgets at SS comes from the choice of
  reference register, not from the layout.
* The buffer ECO's routing problem was never diagnosed.
