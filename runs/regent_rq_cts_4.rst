regent_rq clock tree 4: clock gates cloned beside their registers
=================================================================

All runs here start from the same placement, placement 13 (the committed
flow with the link port buffers under their partitions, on rq_plane route
3's views, six threads), and run the flow's tree step (``do-4_1_cts``) on
four threads, beside other runs, in build variants of their own. Figures
are the flow's own, at SS with placement parasitics and clock wires
estimated on M5, on abstract views: estimates. "Setup" is the repair's last
line after the tree (worst slack, endpoint TNS, failing endpoints); hold is
met with a 10 ps margin in every run, and the hold buffers are those that
the repair inserted.

Clock tree 3 on placement 13
----------------------------

Clock tree 3 gave each of the top's 17 clock gates a trunk level of its own,
one or two levels above the taps, and let the tree builder grow the gated
net below it. The gates' clocks came about 260 ps before their registers'
(266.7 ps at the crossbar's plane 3 gate against 528 ps at its registers),
and the gate enables lost that time:

.. code-block:: text

   clock balance: 61 delay buffers, goal 530.6 ps, registers from 500.6 to 603.4 ps, mean 529.9 ps
   clock balance: partition pins at 268.8 ps (267.7 to 270.0), their registers at about 519.2 ps, top's registers at 529.9 ps
       final |      34 |    1360 |      155 |     43 |   147 |    +0.1% | -107.667 |   -35820.6 |   -15600.7 |    713 | clone_1_u_crossbar.g_pl...
   [INFO RSZ-0032] Inserted 1416 hold buffers.

Worst path: ``u_plane3/wr_valid`` (453.6 ps after the partition's clock pin
in its view) through 450 ps of top wire and buffers to the enable of
``clone_1_u_crossbar.g_plane[3].u_register.u_gate.u_icg``, whose clock
arrives at 266 ps: -107.7 ps.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates
     - Delay buffers
     - Registers (ps)
     - Setup (WNS / TNS / endpoints)
     - Hold buffers
   * - clock tree 3 (``base``)
     - 17, one or two levels above the taps
     - 61
     - 500.6 to 603.4, mean 529.9
     - -107.7 / -15,601 / 713
     - 1,416
   * - ``gc``
     - 17 + 56 copies, one a leaf and 160 registers, at a tap's level, each
       with a gated net that the tree builder grows
     - 266
     - 485.2 to 569.4, mean 527.1
     - -58.9 / -11,681 / 685
     - 2,582
   * - ``gc2``
     - 17 + 266 copies (``ICGx4_ASAP7_75t_R``), each over at most 24
       registers that it drives directly; the copies' clock pins on taps of
       their own
     - 41
     - 471.0 to 577.5, mean 519.6
     - -49.8 / -10,481 / 638
     - 2,438
   * - ``gc3``
     - as ``gc2``, host response registers 60 ps late
     - 81
     - 470.7 to 607.5, mean 519.2
     - -74.2 / -5,395 / 334
     - 5,546
   * - ``gc4``
     - as ``gc2``, host response registers 25 ps late
     - 69
     - 470.7 to 572.3, mean 519.2
     - -74.2 / -4,608 / 269
     - 4,972
   * - ``gc5``
     - as ``gc2`` with ``ICGx4_ASAP7_75t_L`` copies
     - 29, and one at the trunk's root for the partitions
     - 462.4 to 551.0, mean 501.5 before the root's buffer
     - -39.1 / -3,326 / 373
     - 2,569
   * - ``gc6``, the committed flow (clock tree 4)
     - as ``gc5``, and the constraints read again after the balance
     - 29, and one at the trunk's root
     - as ``gc5``
     - -43.3 / -7,627 / 581
     - 1,715

In ``gc`` a copy at a tap's level still took its clock 170 ps before its
registers (356.5 ps at ``u_request.u_request_gate.u_icg``), since the tree
builder put three levels below it. With the copies driving their registers
directly (``gc2``) the gate's clock comes one gate delay (about 80 ps with
24 loads) before its registers'; the enable paths of ``gc2`` and ``gc5`` no
longer lead the list.

``gc2``'s failing endpoints after the repair, by start and end (endpoints.tcl
on its tree database, single SS session): 470 ``host_rsp_ready`` to
``u_output.host_rsp_data``, 14 to ``u_output.head_flags``, 90 from the
crossbar to the reorder macros' write data (a 56 fF last wire with a 494 ps
slew at ``wd_in``), 27 from ``u_sprayer.weight_seen`` to
``u_sprayer.req_addr``. ``host_rsp_ready`` has 445 ps of the period outside
and fans out to the enables of 530 registers; the capture registers' clock,
derated early by 5% over about 380 ps of tree not shared with the
reference register, comes about 65 ps before the reference's. Giving those
registers a later clock (``gc3``, ``gc4``) removed them from the list but
doubled the hold buffers, so ``CLOCK_SKEW`` is left empty.

``gc5`` keeps the copies at the clock buffers' threshold voltage (LVT);
its delay buffers fell from 41 to 29 and its mean from 519.6 to 501.5 ps.
Its hold buffers, by load and source (holdbufs.tcl): 559 on the scan shift
paths between the output FIFO's entry registers, whose chain order (stitched
by location before the tree) crosses gate copies, and about 430 on the
partitions' link inputs from the plane ports. Measured on its tree database
(one corner a session), the port budgets' reference register
(``u_output.g_entry[1].word[513]``, chosen by signoff's ``at_mean_arrival``
when the constraints were read before the balance) sits 17.1 ps before the
top's register mean at SS and 10.1 ps at FF, so every input's hold counts
from a clock 10 ps early. The tree step now reads the constraints again
after the balance.

Clock tree 4
------------

The committed flow is ``gc6``: copies of each clock gate over at most 24
registers (``CLOCK_GATE_SINKS``), ``ICGx4_ASAP7_75t_L`` (``CLOCK_GATE_CELL``),
on taps of their own; no useful skew; the constraints read again after the
balance, so that the port budgets' reference register is chosen on the
balanced tree (``u_window.complete_map[2]`` in place of
``u_output.g_entry[1].word[513]``). Its flow figures after the tree:

.. code-block:: text

   clock trunk: 52 buffers, 4 partition pins, 17 gates and 266 clones, 1544 other sinks
   clock balance: 29 delay buffers, goal 503.4 ps, registers from 462.4 to 551.0 ps, mean 501.5 ps
   clock balance: partition pins at 265.1 ps (263.9 to 266.2), their registers at about 515.4 ps, top's registers at 528.0 ps
       final |      46 |    1592 |      174 |     53 |   208 |    +0.1% |  -43.302 |   -34890.9 |    -7626.9 |    581 | u_output.host_rsp_data\[258\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1715 hold buffers.

Setup after the tree is within the floorplan's bar of -45 ps, against
-107.7 ps for clock tree 3 on the same placement; the hold buffers rose from
1,416 to 1,715, 559 of them on the entry registers' scan shift paths. The
registers still spread over 89 ps (aim: about 60), the insertion delay is
about 528 ps (aim: about 350), and the worst misses are the
``host_rsp_ready`` enables. Its global routes are in *regent_rq global route 5*.

Not done
--------

The balance works at SS only; the partitions' registers at FF, measured on
``gc5``, came 1.4 ps before the top's mean (12.6 ps at SS). The scan chains
are stitched by location before the tree, so the shift paths cross gate
copies; ordering them by clock group was not tried.
