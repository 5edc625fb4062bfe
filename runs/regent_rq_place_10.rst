regent_rq placement 10: untimed placement and the project's own clock tree
==========================================================================

Placement 10 is floorplan 2 built with the committed flow, four threads, and
the views of the signed-off partition (``rq_plane route 2``, abstract written
from its ``6_final.odb``). It is the first top build with clock tree 3, the
project's own trunk and partition branch (``flow/regent_rq/clock_tree.tcl``),
and the first placed without timing-driven net weights.

Placement
---------

A first build of floorplan 2 with these views (build ``base``, kept in the
cache as ``base_td_s10``) placed the same netlist as the ``fp2`` build of
floorplan 2 but came out far worse: the timing-driven global placement
weighted the nets differently with the new views, and the write crossbar's
select registers ended up far from the banks they steer.

.. code-block:: text

   repair_timing (3_5_place_dp, before the repair's first move)
       0* | ... | -572.994 | -31604.5 | -115086.1 | 1513 | u_banks.g_macro\[13\].u_sram.u_macro/wd_in[136]
   after 1,530 moves and 25 minutes
    1530* | ... | -212.208 | -28030.2 |  -62672.0 | 1513 | u_banks.g_macro\[15\].u_sram.u_macro/wd_in[203]

The worst path runs from ``u_crossbar.owned[45]`` (the owner register of one
macro) through a buffer tree of 256 loads to the macro's write data. The two
placements differed in the length of their nets, not in their total
wirelength (1,625.9 against 1,624.8 mm at the same global placement
iteration): 7,227 signal nets spanned over 120 um in the first, 2,593 in
``fp2``. The same floorplan placed with ``GPL_TIMING_DRIVEN = 0`` (variant
``ptd0``, now copied to ``base``) gave 2,135 nets over 120 um to the
placement's long-wire repair, and its timing repair met setup in under two
minutes:

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets over 120 um (repair)
     - Setup before repair (SS)
     - Setup after repair (SS)
   * - ``fp2`` (timing-driven, partition views from its tree)
     - 2,252
     - -156.8 ps
     - +2.3 ps
   * - First ``base`` (timing-driven, routed partition's views)
     - 5,875
     - -573.0 ps
     - -212.2 ps when stopped
   * - Placement 10 (not timing-driven)
     - 2,135
     - -198.5 ps
     - +0.0 ps (+0.010)

The placed database passes the top's placement checks in both modes
(``make regent_rq-checks``: constraints, macros, legal placement, supplies
and grid) and the floorplan check (``make check-floorplan LEVEL=regent_rq``:
aspect, band, row gap, channels, pin order and every scan flop on a chain).

Timing-driven placement was off in the flow for this build; placement 11
turns it on again with the net weights capped (``regent_rq placement 11``).
Placing without it costs area: the top's own cells take 8,512 um2 after placement (``flow/lib/cell_count.tcl``
on ``3_place.odb``), against 7,503 um2 in ``fp2``, and the SLVT share of the
top's cells is 21.6% against 17.7%. The placement's repair inserted 8,494
buffers in 3,049 nets for slew and capacitance, where the timing-driven
placement of ``fp2`` had already buffered during global placement.

Clock tree 3
------------

The stock tree had clocked the top's registers at 554 to 785 ps on
floorplan 2, 17 delay buffers behind the partitions' branch. Clock tree 3
builds the levels above the registers itself (the specification, *Scan and
clock trees*): a branch of ``BUFx16f`` from the west-edge pin to the four
partitions' clock pins, a trunk and three-level H-tree to eight leaves in
the band, 18 tap buffers over groups of at most 160 registers, and the
17 clock gates one or two levels above the taps. The tree builder then grows
only the 35 tap and gated nets and the ring clock. A balance step after the
tree puts buffers in front of early roots until each root's mean register
arrival is within 12 ps of the latest root's, and compares the partitions'
registers (pin arrival plus the 280.6 ps of their view) with that goal.

Figures at SS with placement parasitics and clock wires estimated on M5
(``flow/regent_rq/cts.tcl``'s own report and a latency script on
``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree, floorplan 2 (``fp2``)
     - Clock tree 3, placement 10
   * - Top registers' clock arrival
     - 553.7 to 784.9 ps
     - 511.9 to 615.3 ps (mean 556.8 ps)
   * - Partition clock pins
     - on the macro tree
     - 267.7 to 270.3 ps
   * - Partitions' registers (pin plus view's 178.4 to 280.6 ps)
     - not measured
     - 446 to 551 ps
   * - Delay buffers
     - 116 (tree builder)
     - 104 (balance), and 11 of the tree builder's own latency balancing
   * - Setup after the tree's repair
     - -12.4 ps (``scan_out[5]``)
     - -12.7 ps (``u_output.host_rsp_data[229]``)
   * - Hold buffers after the tree
     - 1,800
     - 2,661

Before balancing, the tap and gated roots arrived between 356 and 552 ps.
The latest were two taps in the channel between ``u_plane1`` and
``u_plane2`` (536 and 552 ps), whose registers lie 80 to 140 um below their
leaf. The goal that sets the whole tree, though, is the partitions': their
branch takes 269 ps over about 400 um from the west edge, and their
registers come up to 281 ps after their pin, so the top's registers are
delayed to meet them at about 550 ps. The issue's aim of about 350 ps is not
met, and cannot be met by the top's tree alone.

Of the 2,716 hold buffers in ``4_cts.odb``, 517 (and most of the 835 in
chains) stand in front of the crossbar's held-data registers, which take the
partitions' write data. The partitions' earliest port registers are clocked
up to 100 ps before their latest, while the balance aligns the latest.

Trials that are not in the flow
-------------------------------

* LVT ``ICGx3`` gates in place of the RTL's RVT ``ICGx1`` (variant ``ct3``)
  moved each gated root about 10 ps earlier and left the goal, set by the
  channel taps and the partitions, unchanged (110 delay buffers).
* The same trunk inside the partition (variants ``ct`` and ``ct2`` of
  ``rq_plane``, with one or two trunk levels) put the roots at 200 to 299 ps
  before balancing, against the stock tree's 178 to 281 ps, so it would not
  lower the partition's insertion. The 64 record entry gates (37 registers
  each) arrive last at about 290 ps.

Global route
------------

The global route of placement 10 (``5_1_grt``, the flow's 30 congestion
iterations, eight threads) had not finished when this record was written:
it ran at 5 to 15 minutes an iteration and reached iteration 21 after three
hours. Its congestion reports every fifth iteration show far more overflow
than the timing-driven placement of ``fp2`` on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``fp2`` edges over capacity (overflow)
     - Placement 10 edges over capacity (overflow)
   * - 5
     - 1,642 (2,134)
     - 6,323 (11,957)
   * - 10
     - 135 (316)
     - 1,643 (3,040)
   * - 15
     - 133 (185)
     - 1,278 (1,999)
   * - 20
     - 24 (25)
     - 1,016 (1,625)
   * - 30
     - 2 (2), then none after layer assignment
     - not reached

At iteration 20 the overflow of placement 10 lies under the lower macro row
(y = 150 to 171 um, 707) and in the column channels and the row gap
(y = 171 to 229 um, 844, mostly vertical), in the middle columns between
x = 150 and 300 um. The nets named there are the read columns' chains
(``u_banks.chain_low``, ``u_banks.chain_high``), the macros' read data and
the write data (``bank_wdata``). The cells' area by region after the tree shows where the demand comes from
(standard cells only, um2 per 50 um of width):

.. list-table::
   :header-rows: 1

   * - Region
     - ``fp2``, x = 100 to 300 um
     - Placement 10, x = 100 to 300 um
   * - Macro rows, channels, row gap and north margin (y over 171 um)
     - 68, 76, 78, 95
     - 243, 183, 220, 213
   * - Band under the lower row (y = 150 to 171 um)
     - 308, 323, 325, 304
     - 305, 372, 382, 416

Placement 10 has two to three times the cell area of ``fp2`` among the
macros, in the column channels and the row gap that carry the macros' pin
wires. Counted by name among the macros between x = 100 and 300 um, it has
2,877 repair buffers (``wire*``) and 1,102 logic cells, where ``fp2`` has
1,267 repair buffers (``wire*`` and the placer's own ``place*``) and 637
logic cells. Placement 10's repair inserted 8,494 buffers after global
placement, which the legalizer puts where their nets run, soft blockages or
not, while ``fp2``'s timing-driven global placement buffered inside the
placer, which then spread the buffers under its density and blockages. So
the placement without net weights meets timing at placement but fills the
macros' channels, and
the timing-driven one routes but its timing depends on where its weights put
the crossbar's selects. Neither is yet a placement that meets both; the
record of the next placement has to settle it before a detailed route.
