regent_rq clock tree 6: the committed tree on placement 13, with a trim of the branch roots
===========================================================================================

Clock tree 6 is clock tree 5 (*regent_rq clock tree 5*) with one step added
to each balance (``flow/regent_rq/clock_tree.tcl``, ``clock_trunk::trim``):
after the delay buffers of ``BUFx4`` (about 26 ps each, twice the balance's
tolerance of 12 ps), the root buffer of the partitions' branch
(``clk_branch_root``, and ``ring_branch_root`` for the ring clock) is tried
in each size from ``BUFx6f`` to ``BUFx24``, and the size that leaves the
partitions' registers nearest their goal is kept, as long as the slew at its
loads stays within 60 ps or what it was. The goal is the top's register
mean plus ``CLOCK_PARTITION_OFFSET`` (0 ps in the flow).

A first try of the trim on ``r1``'s database, where the coarse steps had
left the partitions 13.0 ps early, read 3.0 to -14.0 ps across the sizes
(``BUFx8`` -0.3 ps but a 63.3 ps slew at its loads; ``BUFx12`` -5.4 ps).

Run
---

Variant ``c7``: placement 13 (the base build's ``3_place.odb``) and the
committed flow's tree step (``do-cts``) on three threads, beside route 3.
This is also the first run of the gate copies split along the scan chain on
placement 13. Figures are the flow's own at SS with placement parasitics
(estimates).

.. code-block:: text

   clock trunk: 52 buffers, 4 partition pins, 17 gates and 436 clones, 1544 other sinks
   clock balance: 45 delay buffers, goal 522.8 ps, registers from 473.3 to 575.6 ps, mean 524.6 ps
   clock balance: partition pins at 268.8 ps (267.7 to 270.0), their registers at about 519.2 ps, top's registers at 524.6 ps
   clock trim: clk_branch_root as BUFx10_ASAP7_75t_L, 1.5 ps off, slew 58.8 ps at its loads
   clock balance: clk_branch_root as BUFx10_ASAP7_75t_L leaves the partitions' registers 1.5 ps off their goal
   ring balance: 8 delay buffers; ring_branch_root as BUFx12f_ASAP7_75t_L leaves the sides 6.9 ps apart
       final |      47 |    1345 |      137 |     46 |   170 |    +0.1% |  -42.226 |   -34649.9 |    -6353.2 |    532 | u_output.host_rsp_data\[428\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1826 hold buffers.

(The message on the trim's result read "off the top's" in this run; the
script now says "off their goal".)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r1`` (clock tree 5, copies by place)
     - ``c7`` (clock tree 6, copies along the chain, trim)
   * - Gate copies
     - 266
     - 436
   * - Delay buffers of the balance
     - 29
     - 45
   * - Top's registers (SS, placement parasitics)
     - 462.4 to 551.0 ps, mean 501.5 ps
     - 473.3 to 575.6 ps, mean 524.6 ps
   * - Partitions' registers against the top's
     - -12.6 ps (a trunk buffer, then a branch buffer refused)
     - +1.5 ps (no buffer, trimmed from -5.4 ps)
   * - Ring clock, partitions against the top's ring registers
     - +9.2 ps
     - +6.9 ps
   * - Setup after the tree's repair
     - -43.3 ps, 581 endpoints
     - -42.2 ps, 532 endpoints
   * - Hold buffers
     - 1,561
     - 1,826

Counted by their load (``holdbufs.tcl`` on both ``4_1_cts.odb``), ``c7``
has 397 hold buffers on the output FIFO's entries against 559, 77 on the
plane registers against 85, and 182 on the partitions' ``link_rx_flit``
inputs against none: with the partitions' registers 12.6 ps before the
top's, as in ``r1``, those inputs needed no hold buffer, and at 1.5 ps after
they need 182. The split along the chain took the FIFO's buffers down on
this placement too, but its 170 more copies needed 16 more delay buffers
and spread the registers by 102 ps against 89 ps. A second run (``c8``) set
``CLOCK_PARTITION_OFFSET = -12`` to test that reading. The trim reached
-6.5 ps (``BUFx12f``, 5.5 ps short of its goal), and the hold buffers rose
to 1,949, 284 of them on ``link_rx_flit`` against 182, with setup after the
tree's repair at -64.5 ps (777 endpoints, worst ``u_sprayer.req_addr[232]``):

.. code-block:: text

   clock balance: clk_branch_root as BUFx12f_ASAP7_75t_L leaves the partitions' registers 5.5 ps off their goal, -12.0 ps after the top's
       final |      13 |    1075 |       87 |     28 |    99 |    +0.0% |  -64.524 |    -2483.5 |   -14256.1 |    777 | u_sprayer.req_addr\[232\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1949 hold buffers.

Earlier partitions did not spare the link inputs' hold buffers, so ``r1``'s
count is not explained by its partition offset; why it had none there was
not found. The offset stays 0.

Clock slew of the gate copies
-----------------------------

Route 3 (clock tree 5) showed nearly all of its clock pins over 60 ps on the
nets of the gate copies (*regent_rq route 3*). A diagnostic session
(placement parasitics with clock wires on M5, as the tree step estimates
them, at SS) counted the clock pins over 60 ps on each tree's
``4_1_cts.odb``; ``flow/lib/clock_pin_slew.tcl``, written from it, gives
the same count on ``c9`` (266 of 7,137). The estimate already shows the problem that the
routed database showed (2,814 pins against 3,649 routed on ``r1``); the tree
step does not check it. A third run (``c9``) set ``CLOCK_GATE_SINKS = 12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r1`` (24 a copy, by place)
     - ``c7`` (24 a copy, along the chain)
     - ``c9`` (12 a copy, along the chain)
   * - Gate copies
     - 266
     - 436
     - 610
   * - Clock pins over 60 ps at SS (estimate), on gate copies' nets
     - 2,814 (2,687)
     - 2,204 (2,061)
     - 266 (61)
   * - Worst clock pin slew (estimate)
     - 151.6 ps
     - 144.7 ps
     - 144.9 ps
   * - Top's registers
     - 462.4 to 551.0 ps
     - 473.3 to 575.6 ps
     - 472.3 to 567.3 ps, mean 507.1 ps
   * - Partitions against the top's registers
     - -12.6 ps
     - +1.5 ps
     - +11.0 ps (the trim's best, ``BUFx12f``)
   * - Setup after the tree's repair
     - -43.3 ps (581)
     - -42.2 ps (532)
     - -50.8 ps (619)
   * - Hold buffers (on ``link_rx_flit``)
     - 1,561 (0)
     - 1,826 (182)
     - 2,328 (395)

The flow now copies each gate for every 12 registers: the clock slew limit
is signoff's, while the hold buffers and the setup after the tree are
repaired later. The worst pin left, 144.9 ps on a plane register's copy of
ten registers, was not analysed.

Global route
------------

``c7``'s global route ran with the stock repair at global route
(``SKIP_INCREMENTAL_REPAIR = 0``, ``TNS_END_PERCENT = 10``) on three
threads: no overflow left after its 30 iterations (1 h 42 min, 3,117,941 um
of wire); ``repair_design`` then found 773 slew and 9 capacitance
violations on the global route's parasitics and inserted 1,305 buffers in
773 nets (24 minutes), after which the stage's worst setup read -477.4 ps
(2,651 endpoints) against -1,098.3 ps for ``r1`` without repair. The repair
of setup that follows (10% of the violating endpoints) took about one and a
half hours and ended at -315.1 ps on ``scan_out[0]``, whose port path it
could not repair, with the total from -142.9 to -112.8 ns (2,442 endpoints
left, 500 buffers inserted and 392 removed). The repair of hold then found
4,124 endpoints below their margin at -355.3 ps and was stopped after 130
moves, to give the machine to the next tree's global route; the stage wrote
no database.

.. code-block:: text

       final |     392 |    3425 |      500 |      8 |    80 |    +0.1% | -315.073 |  -112838.0 |  -217466.9 |   2442 | scan_out[0]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4124 endpoints with hold violations.

The flow therefore keeps the stock repair at global route off and runs only
its slew and capacitance repair there (``flow/regent_rq/post_groute.tcl``,
``POST_GLOBAL_ROUTE_TCL``): ``repair_design`` on the global route's
parasitics, legalization and the changed nets routed again. A session on
``r1``'s global route with ``repair_design`` stubbed out ran the script
through (4,493 pins over their limits, setup -1,098.3 ps); it has not yet
run in the flow. ``c9``'s global route, with it, was started.
