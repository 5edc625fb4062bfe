regent_rq global route 8: the committed global route with its slew repair
=========================================================================

The build folder was lost with the machine, so the top was built again by
``make signoff`` from the committed files, on eight threads, after the
partition's route 4 (*rq_plane route 4*). Placement and the tree came out as
placement 13 and ``c9`` had (setup after the tree's repair -50.8 ps on 619
endpoints, 2,328 hold buffers, the same figures to the last digit), so this
global route is the first run of the committed stage to its end: 30
congestion iterations with M2 0.45, M3 0.35, M4 0.10 and M5 to M7 0.05 left
free, then ``post_groute.tcl``. A second run (``s8``) held the FIFO's drain
and head registers over the spine during global placement. Timing figures are
the flow's own at the end of the stage (global-route parasitics, abstract
views): estimates.

The committed stage
-------------------

.. code-block:: text

   M4             1979907        991486           50.08%             0 /  0 /  0
   M6             2053071        798532           38.89%             0 /  0 /  0
   Total         11439017       4975620           43.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3084715 um
   [INFO GRT-0303] Global routing runtime = 00:43:11
   post_groute: 4724 pins over their slew or capacitance limit on the global route
   [INFO RSZ-0038] Inserted 1109 buffers in 646 nets.
   post_groute: 70 pins over their slew or capacitance limit after the repair
   post_groute: worst setup -479.3 ps, worst hold -220.7 ps at both corners
   Took 784 seconds: source /work/main/flow/regent_rq/post_groute.tcl
   Elapsed time: 59:23.76[h:]min:sec. ... Peak memory: 4463088KB.

The route has no overflow after layer assignment and the same wire as
``g3`` (*regent_rq global route 7*). The slew repair ran to its end for the
first time in the flow: it buffered 646 nets in 13 minutes, left 70 of 4,724
pins over their limit, and took the stage's worst setup from -710.7 ps (the
stage's report before the hook) to -479.3 ps.

``make regent_rq-detour DETOUR_STAGE=5_1_grt`` after the repair fails:

.. code-block:: text

   detour: 40201 nets measured (0 from wires, 40201 from guides), 0 without either, 74 over 3.0 times, 0 exempt
   u_banks.g_macro\[5\].u_sram.rdata\[110\],42.7,326.0,7.64
   clk_trunk_45_out,105.4,347.7,3.30

74 nets are guided over three times their pins' span, against 160 before
the repair in ``g3``: the repair's buffers split many of the long nets.
51 are reorder macro read data, 48 of them of macro 5 (column 5, lower
row), 17 are buffer nets and 3 read chain nets. The congestion reports of
the iterations put the last overflow at (293, 162) um, horizontal, among the
read chains (``u_banks.chain_low``, ``chain_high``), ``bank_wdata`` and
macro 5's read data, just under the lower macro row east of column 5's
channel.

A clock trunk net detours
-------------------------

One of the 74 is a clock net of the project's own trunk: ``clk_trunk_45_out``
runs 347.7 um for a span of 105.4 um along y = 150 um from x = 264 to 370 um,
through the same corner. It feeds ``clk_trunk_46`` and tap 48, whose tree
clocks 1,004 registers, among them the output FIFO's entries. At the stage's
end the net carries a slew of 531.7 ps and 177.7 ps of wire delay, so those
registers take their clock up to about 180 ps later than the balance set
them, and the stage's worst hold is a
scan shift path between two entries of the FIFO, one clocked on tap 25 and
one on tap 48:

.. code-block:: text

     2   65.48   17.69   27.15  322.81 ^ clk_trunk_45/Y (BUFx16f_ASAP7_75t_L)
                                         clk_trunk_45_out (net)
                531.69  177.68  500.48 ^ clk_trunk_46/A (BUFx16f_ASAP7_75t_L)
   ...
                               -220.67   slack (VIOLATED)

Of the other trunk and branch nets only ``clk_trunk_35_out`` is guided
over twice its span (2.26); the partition branches run 1.83 to 1.90 times
theirs, round the partitions to their clock pins. The global router treats the trunk's nets as any
other net once its congestion iterations start. Two ways of keeping them
were tried on the partition's ``4_cts.odb`` (``set_nets_to_route`` for 20
clock nets, ``write_global_route_segments``, then
``read_global_route_segments`` in a new session): a full ``global_route``
after the read routes every net again, and the incremental route
(``-start_incremental``, ``-end_incremental``) routes only nets that the
session changed, so neither keeps the clock's routes while the rest is
routed round them. The detailed route follows the guides, so route 4
carries this detour. ``c11`` below keeps the trunk out of that corner
instead.

``c11``: the H-tree held below the congested rows
-------------------------------------------------

The trunk's H-tree spans the band from the partitions' top edge to the lower
macro row, so its upper leaf row ran at y = 150 um, into the rows where the
route's overflow lies (the iterations' reports put most of it at y = 160 to
180 um and some at 140 to 150 um). ``c11`` sets ``CLOCK_TRUNK_REGION`` to
x = 1.08 to 422.712 um and y = 87.48 to 150.0 um, which puts the leaf rows
at y = 103 and 135 um, and runs the tree and the global route again on the
committed placement (four threads, beside route 4's detailed route).

.. code-block:: text

   clock balance: 51 delay buffers, goal 517.0 ps, registers from 476.0 to 597.0 ps, mean 514.2 ps
       final |      38 |    1586 |      204 |     62 |   224 |    +0.1% |  -46.142 |   -34740.0 |   -10532.1 |    660 | u_output.host_rsp_data\[428\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 2392 hold buffers.
   Total         11439019       4982739           43.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3088762 um
   post_groute: 4550 pins over their slew or capacitance limit on the global route
   [INFO RSZ-0038] Inserted 1124 buffers in 658 nets.
   post_groute: 39 pins over their slew or capacitance limit after the repair
   post_groute: worst setup -260.3 ps, worst hold -67.8 ps at both corners
   detour: 40252 nets measured (0 from wires, 40252 from guides), 0 without either, 61 over 3.0 times, 0 exempt

No trunk or branch net is guided over 2.4 times its span (worst
``clk_trunk_13_out``, 2.34; ``clk_trunk_46_out``, the hop that had detoured,
2.03), the stage's worst setup improves from -479.3 to -260.3 ps and its
worst hold from -220.7 to -67.8 ps, and 61 nets detour over three times
their span against 74 (39 macro read data, 17 buffer nets, none a clock
net). Setup after the tree's repair is -46.1 ps on 660 endpoints against
-50.8 ps on 619, and the hold buffers 2,392 against 2,328. The registers'
spread at SS with placement parasitics widens from 95 to 121 ps (476 to
597 ps). The flow now sets this region; it has not been routed in detail.

``s8``: the drain and head registers held over the spine
--------------------------------------------------------

``s7``'s settings (*regent_rq placement 14*) on the committed flow:
``OUTPUT_SLICE_LAYOUT=layers``, ``OUTPUT_HELD_STAGES="drain head"``,
``OUTPUT_SLICE_WIDTH=75``, ``OUTPUT_SLICE_ROWS=24``,
``OUTPUT_SLICE_HEIGHT=60``, from placement 13's ``3_2_place_iop.odb`` on four
threads beside the committed route. ``s7`` had cut the wire by 22% but left
8 edges over capacity with the earlier layer adjustments, and the new ones
had cleared 185 edges for ``c9``.

.. code-block:: text

   seed: 1060 output registers held in 23 slice columns of 24, x 174.528 to 249.048 um, y 89.640 to 149.310 um (pitch 3.240 um)
       final |       1 |     222 |       26 |      0 |    17 |    +0.0% |  -33.328 |   -34179.1 |      -33.3 |      1 | scan_out[5]
   [INFO RSZ-0032] Inserted 3557 hold buffers.
   M4             1979907        792500           40.03%             1 /  0 / 150
   Total         11439576       3810531           33.31%             3 /  3 / 168
   [INFO GRT-0018] Total wirelength: 2374342 um
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Setup after the tree's repair is -33.3 ps on one endpoint (the committed
placement: -50.8 ps on 619), at 3,557 hold buffers against 2,328. The wire
falls by 23%, but 168 edges stay over capacity after layer assignment, 150
on M4, at the mouths of columns 2 to 4 (x = 120 to 240 um, y = 160 to
180 um), and the stage stops. Holding the FIFO's ends over the spine pulls
the read chains and their column stages to the middle columns, whose mouths
then overflow, as ``s7``'s did. It is not carried on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow
     - ``c11``
     - ``s8``
   * - Overflow after layer assignment
     - 0
     - 0
     - 168 (150 on M4)
   * - Wire
     - 3,084,715 um
     - 3,088,762 um
     - 2,374,342 um
   * - Nets over three times their span
     - 74 after the repair (160 before it, ``g3``), one a clock trunk net
     - 61 after the repair, none a clock net
     - not measured (stage stopped)
   * - Setup at the stage's end
     - -479.3 ps after the slew repair (-710.7 ps before it)
     - -260.3 ps after the slew repair
     - none (stage stopped)
   * - Hold at the stage's end
     - -220.7 ps, behind the detoured clock trunk net
     - -67.8 ps
     - none

Not done
--------

The committed route went on to its detailed route (*regent_rq route 4*)
with the detoured trunk net, before ``c11`` had finished. ``c11``'s tree is
committed after its global route only; its detailed route is the next run. The detour bar stays missed (pending). No run routed the
read chains lower in the band, away from the column mouths.
