Regent-RQ integration notes
===========================

Regent-RQ is delivered as one hardened top level, ``regent_rq``, which
contains four hardened copies of the partition ``rq_plane`` and 18 macros of
its own. You place it with its long side on the south edge, where it abuts the
fabric port complex and the NoC bridge, and you connect its clocks, resets,
scan and configuration ring on its west edge. The ports, formats, registers
and reset rules are given in the page *Regent-RQ interface*, and the reasons
behind the floorplan in the page *Regent-RQ specification*.

The block is not signed off. The partition ``rq_plane`` passes sign-off on
rq_plane route 5. The top's current layout is route 6, built on floorplan 2
with clock tree 6 from the current RTL, followed by the flow's timing ECO
(ECO 2). Route 6 misses setup, hold, port register skew, clock slew, and the
slew and capacitance limits, before the ECO and after it, as listed in
*Results*. Every figure below names the run that produced
it, and a figure that was not measured on route 6 or on rq_plane route 5 is
marked so.

Outline and placement
---------------------

Place the block in R0, with its south edge against the fabric port complex
and the NoC bridge. The whole outline is a hard blockage for your routing.
The block routes signals on M1 to M7 and covers its core with power straps
on M7, M8 and M9, so no layer is left for your wires to cross it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
   * - Die
     - 423.792 x 280.8 um
   * - Core
     - 1.08 um inside the die on every side
   * - Partition outline
     - 83.16 x 83.16 um (rq_plane route 5)
   * - Partitions (x of the south-west corner, all R0, y = 4.32 um)
     - 5.184, 98.496, 241.92, 335.232 um
   * - Channels ``u_plane0`` to ``u_plane1`` and ``u_plane2`` to ``u_plane3``
     - 10.152 um
   * - Host spine between ``u_plane1`` and ``u_plane2``
     - 60.264 um
   * - East margin
     - 5.4 um

The positions are read from route 6's final DEF. The 16 reorder macros stand
in R0 in two rows of eight columns in the north part of the die, with their
south edges at y = 170.64 and 228.96 um. The two descriptor macros stand side
by side in R0 at the head of the host spine, at y = 51.84 um.

Pins
----

South edge
~~~~~~~~~~

The south edge carries 1,970 signal pins in the order of the neighbours'
published list, ``floorplan/pin_order.csv`` (columns ``position``, ``pin``,
``direction``, ``group`` and ``layer``, from west to east). Each plane's pins
stand directly under the link pins of its partition, so that the partition's
link registers are a few microns from the die pins. The host pins are spread
evenly over the spine and alternate between M5 and M7, because one layer
holds only about 625 pins across the spine. Every south pin is 0.4 um deep,
0.024 um wide on M5 and 0.032 um wide on M7.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Layer
     - x span, route 6
   * - ``plane0_*``
     - 327
     - M5
     - 13.836 to 76.428 um
   * - ``plane1_*``
     - 327
     - M5
     - 107.148 to 169.740 um
   * - ``host_req_*``
     - 130
     - M5 and M7, alternating
     - 182.652 to 194.000 um
   * - ``host_rsp_*``
     - 532
     - M5 and M7, alternating
     - 194.124 to 240.912 um
   * - ``plane2_*``
     - 327
     - M5
     - 250.572 to 313.164 um
   * - ``plane3_*``
     - 327
     - M5
     - 343.884 to 406.476 um

Every bus runs from bit 0 up. Within a plane group the transmit fields come
first (``tx_valid``, ``tx_sop``, ``tx_flit``, ``tx_crc`` and ``tx_credit``),
then the receive fields (``rx_valid``, ``rx_sop``, ``rx_flit``, ``rx_crc`` and
``rx_credit``), then ``link_up``. The host pins run from ``host_req_valid``,
``host_req_data`` and ``host_req_ready`` to ``host_rsp_valid``,
``host_rsp_data``, ``host_rsp_tag``, ``host_rsp_last``, ``host_rsp_error`` and
``host_rsp_ready``, starting on M5. Plane pins stand 0.192 um apart. Host pins
stand about 0.088 um apart, so each layer has a pin about every 0.176 um.

West edge
~~~~~~~~~

The west edge carries 83 pins on M4, 0.72 um apart, from south to north in the
order below. Each is 0.4 um deep and 0.024 um wide.

.. list-table::
   :header-rows: 1

   * - Pins
     - y, route 6
   * - ``scan_in[0]`` to ``scan_in[5]``
     - 92.508 to 96.108 um
   * - ``scan_out[0]`` to ``scan_out[5]``
     - 96.828 to 100.428 um
   * - ``scan_en``
     - 101.148 um
   * - ``rst_n``
     - 101.868 um
   * - ``clk``
     - 102.588 um
   * - ``ring_clk``
     - 103.308 um
   * - ``ring_rst_n``
     - 104.028 um
   * - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[31]``
     - 104.748 to 127.788 um
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[31]``
     - 128.508 to 151.548 um

The pin positions in both tables are the pin centres in route 6's final DEF.
The west pins start about 5 um above the partitions' north edge, beside the
band of shared logic.

Partition pins
~~~~~~~~~~~~~~

You need the partition's pins only if you time or check the top
hierarchically with the partition's abstract. The partition's pin script
places its link pins on the south edge on M5 (from 8.64 um, 0.192 um apart),
its request, crossbar, event and weight pins on the north edge on M5 (from
4.32 um, 0.144 um apart), its clocks, resets, scan inputs and ring input on
the west edge on M4 (from 24.0 um, 0.384 um apart), and its scan and ring
outputs on the east edge on M4 (from 2.4 um, 0.192 um apart). Its supply pins
are M6 straps, 0.288 um wide, a VDD and a VSS strap every 5.4 um.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch.
Its supply pins are its M9 straps, which run north to south over the whole
core. Land your bumps on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Route 6
   * - M9 (supply pins)
     - 2.0 um straps, every 6.25 um for each net, VDD centred on x = 25 + 6.25k um
   * - M8
     - 2.0 um straps, every 6.0 um for each net
   * - M7
     - 0.544 um straps, a VDD and a VSS strap side by side every 5.4 um,
       which feed the partitions' M6 pins
   * - M5 and M6
     - 0.12 um and 0.288 um straps, a pair every 10.8 um, tied to the M1 and
       M2 rails, with M5 straps of the macros' own every 5.4 um over them

The grid expects each net's bumps on a 50 um grid under 16 um pads. VDD bumps
stand at x = 25 + 50i um and y = 25 + 50j um, over VDD straps. The VSS grid is
offset by half a pitch in y (y = 50 + 50j um) and lies on the first VSS strap
east of x = 50 + 50i um. The die holds 40 bumps of each net. The sign-off
configuration models each bump as source points every 2 um along the M9
straps of its net under the pad. ``make regent_rq-sources`` writes these
points from the floorplan's database. The file in the configuration was
written from floorplan 2, and route 6's sign-off run read 1,035 VDD points and
1,080 VSS points from it.

IR drop
~~~~~~~

The specification allows 3% static drop on each rail for the whole block,
shared out as 1% for the partition and 2% for the top, because the drops of
the two levels add. The analysis takes every bump as an ideal source, so the
3% is spent between the bumps and the cells. None of it is left for your
package, bumps or redistribution layer. You must budget their drop on top of
the block's 3%.

.. list-table::
   :header-rows: 1

   * - Figure (estimates)
     - VDD
     - VSS
     - Run
   * - ``rq_plane``, against 1%
     - 0.80%
     - 0.83%
     - rq_plane route 5, its sign-off run
   * - ``regent_rq``, against 2%
     - 1.96%
     - 1.60%
     - route 6 after ECO 2, sign-off run
   * - Both levels summed, against 3%
     - 2.76%
     - 2.43%
     - route 6 after ECO 2, ``make check-targets``

The block draws 304.82 mW at TT on the testbench's sustained workload (route 6
after ECO 2, sign-off run). Each partition is counted in it at the
32.87 mW of its own sign-off run (rq_plane route 5). The macros' power in these
figures is the specification's estimate (4 mW for each 64x256 macro, 3 mW for
each 128x64 and 2 mW for each 64x64), so every power and IR figure is an
estimate.

Clocks
------

Both clocks enter on the west edge. ``clk`` runs at 1.125 GHz (889 ps) and
``ring_clk`` at 250 MHz, and the two are asynchronous. In scan shift your
tester drives both at 10 ns. The constraints take every input as driven by a
``BUFx4_ASAP7_75t_L``, so drive each clock pin at least that strongly.

Each clock tree starts at its pin. In the top, ``clk`` feeds two root
buffers beside the pin. One drives a branch of its own to the four
partitions' clock pins, balanced so that every pin sees the same stages. The
other drives the top's trunk, an H-tree over the band whose leaves feed tap
buffers over groups of registers and macro clock buffers (each reorder and
descriptor macro has a ``BUFx4`` of its own beside its clock pin), and taps
over copies of the clock gates, each beside the at most 12 registers that it
drives. The H-tree spans the band from the partitions' north edge up to
y = 150 um, below the lower row of reorder macros, because a trunk net that
reached higher was routed round the congested corner under that row. After
the tree, buffers in front of the early taps align their registers, and the
side that is early gets buffers at its root, so the partitions' registers see
the clock together with the top's. The insertion delay is the mean clock
arrival at the registers, counted from the block's pin.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
     - Run
   * - ``regent_rq`` ``clk`` (mean of 6,562 registers)
     - 536.5 ps
     - 416.1 ps
     - 347.1 ps
     - route 6 after ECO 2, ``make port-clock``
   * - ``regent_rq`` ``ring_clk`` (mean of 58 registers)
     - 336.3 ps
     - 248.6 ps
     - 197.2 ps
     - route 6 after ECO 2, ``make port-clock``
   * - ``rq_plane`` ``clk`` (mean of 4,112 registers)
     - 274.5 ps
     - 199.2 ps
     - 156.2 ps
     - rq_plane route 5, ``make port-clock``
   * - ``rq_plane`` ``ring_clk`` (mean of 181 registers)
     - 89.5 ps
     - 65.2 ps
     - 52.1 ps
     - rq_plane route 5, ``make port-clock``

On route 6 after ECO 2 the top's ``clk`` port registers lie up to 45.7 ps
from their mean at SS, against 44.45 ps (5% of the period), with 4 of the
666 over; at TT and FF they lie within 40.9 and 38.2 ps. The partition's port registers lie
within 27.5 ps at SS (rq_plane route 5). All figures are from ``make
port-clock``.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
(``ring_clk``) domain. Both are active low and may be asserted asynchronously.
Each is released through a two-stage synchronizer in its own domain, so a
reset takes effect two cycles of its clock after the pin falls and ends two
cycles after it rises. Hold each low for at least four cycles of its own
clock. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Every read in flight is abandoned and returns no host word.
       ``host_req_ready``, ``host_rsp_valid``, every ``planeN_tx_valid`` and
       every ``planeN_link_up`` are low during the reset. After it, each
       partition raises ``link_up``, returns its 64 receive credits and waits
       out one ``TIMEOUT`` period with no flit received before it accepts
       traffic. Responses to requests made before the reset are dropped as
       stale. ``host_req_ready`` rises once the top has its settings and all
       four partitions have left that quiet period, whether or not the
       fabric has returned transmit credits.
       The ring registers keep their values, and each plane's ``EPOCH``
       counts the reset.
   * - ``ring_rst_n``
     - Every ring register except ``EPOCH`` returns to its reset value, and
       the core then acts on those values. The ring ports take and send no
       word during the reset, and a word held in a node is lost. Traffic on
       the plane links and the host ports goes on throughout.
   * - Both together
     - The whole block starts from reset, and ``EPOCH`` and the plane
       sequence numbers are cleared. You must reset the fabric port at the
       same time, so that no response from before the reset is delivered.

The resets count as together when both are asserted at once for at least
four ``ring_clk`` cycles. A reset meant to act alone must begin at least 16
``ring_clk`` cycles after the other domain's reset has ended. A core reset
alone must also begin at least 16 ``ring_clk`` cycles after the previous core
reset has ended.

The fabric must deliver or drop every response within 2^32 ``clk`` cycles
(3.8 s) of its request. A response held longer can be taken for a later
request on its plane, whatever resets came between, unless both resets were
asserted together and the fabric port was reset with them.

Scan
----

Every flop is a scan flop, and the chains never mix the two clocks. Hold
``scan_en`` at 1 to shift and at 0 in functional operation. Shift runs at
10 ns (100 MHz) on both clocks. The chain lengths below were counted on the
netlists of route 6 and rq_plane route 5, whose scan shift simulation passed
through all six chains (23,792 flops, ``make scan-shift LEVEL=regent_rq`` on
route 6 before its timing ECO and after ECO 2). On those netlists every chain returns its
input bits uninverted. Each stage of a chain inverts, so take the polarity
from the netlist that you are given.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Contents
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 6,554
     - The top's ``clk`` registers
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 782
     - The top's 58 ``ring_clk`` registers, then the 181 of each of
       ``u_plane0`` to ``u_plane3`` in that order
   * - 2 to 5
     - ``scan_in[2]`` to ``scan_in[5]``, ``scan_out[2]`` to ``scan_out[5]``
     - ``clk``
     - 4,114 each
     - A head flop in the top, the 4,112 ``clk`` registers of ``u_plane0`` to
       ``u_plane3`` (one partition a chain), and a tail flop in the top

For each partition's chain, the head flop sits near its ``scan_in`` pin and
the tail flop midway between the partition and its ``scan_out`` pin. Each
drives the long scan wire through a buffer of its own.

Configuration ring
------------------

The ring enters on ``ring_in_*`` on the west edge and passes the top's node
(position 0), then ``u_plane0``, ``u_plane1``, ``u_plane2`` and ``u_plane3``
(positions 1 to 4). Inside each partition it runs from the west edge to the
east edge, and from ``u_plane3`` it returns to ``ring_out_*`` on the west
edge. Each node takes one ``ring_clk`` cycle. Connect ``ring_in_*`` and
``ring_out_*`` to your ring master, or into your chip's own ring.

Port budgets
------------

The block was closed to the budgets below at its own pins. Each delay counts
from the mean clock arrival at the block's registers (the insertion delay in
*Clocks*), not from the clock pin. A plane input, for example, must arrive
within 310 ps after that mean arrival, and must not change before it. The
minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, ``func``
     - Maximum delay, ``shift``
     - Load
   * - ``planeN_*`` (inputs and outputs)
     - ``clk``
     - 310 ps
     - 4,000 ps
     - 4 fF
   * - ``host_req_*``, ``host_rsp_*``
     - ``clk``
     - 445 ps
     - 4,000 ps
     - 10 fF on outputs
   * - ``rst_n``, ``scan_en``, ``scan_in[0]``, ``scan_in[2]`` to ``scan_in[5]``
       and the matching ``scan_out`` pins
     - ``clk``
     - 445 ps (``scan_en`` is held at 0 in ``func``)
     - 4,000 ps
     - 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1,600 ps
     - 4,000 ps
     - 4 fF
   * - ``ring_rst_n``, ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 445 ps
     - 4,000 ps
     - 4 fF

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV derates on
cells and nets and 10% on the macros, which have only a typical view. Paths
between ``clk`` and ``ring_clk`` are internal, bounded to 889 ps and not
checked for hold.

The partition's own port budgets, which hold for all four instances, are in
the page *Partition port budgets*. They are the first split between the
levels. The one rebudget from the worst instance's flat timing has not been
made yet, so the column for the budgets after it is empty. The latest flat
timing across both levels is that of route 6, given in *Results*.

Results
-------

The top's figures are from route 6, checked by the sign-off command
(version 1.6d) on its final views with the partition's abstract from
rq_plane route 5, after ECO 2, the timing ECO that the flow runs on the
routed database, and, for comparison, before it. The partition's are from rq_plane
route 5 at its freeze outline. Timing that passes through the macros, and
every power and IR figure, rests on the macros' abstract, typical-only views
and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rq_plane``
     - ``regent_rq``, after the ECO
     - ``regent_rq``, before the ECO
   * - Run
     - rq_plane route 5 (83.16 um)
     - route 6
     - route 6
   * - Sign-off
     - SIGNOFF PASS (29 checks)
     - SIGNOFF OPEN (26 checks pass, ``slack``, ``clocks`` and
       ``electrical`` open)
     - SIGNOFF FAIL (25 checks pass, ``ir`` failed on a stale pending
       entry and ``record`` on an earlier route's figures)
   * - Setup at SS, ``func`` (estimate)
     - +42.9 ps
     - -132.9 ps (575 of 19,280 endpoints)
     - -240.2 ps (2,164 endpoints)
   * - Setup at TT and FF, ``func`` (estimate)
     - met
     - +1.2 ps, +80.8 ps
     - -28.4 ps (18 endpoints), met
   * - Hold, ``func`` (estimate)
     - +8.2 ps at FF
     - met at SS, -2.9 ps at TT, -12.3 ps at FF (91 endpoints, host
       request inputs)
     - -51.2 ps at SS, -61.0 ps at FF (820 endpoints)
   * - Port register skew at SS, against 44.45 ps
     - 27.5 ps (``make port-clock``)
     - 45.7 ps (4 of 666 port registers over)
     - 45.7 ps (4 over)
   * - Clock slew at TT, against 60 ps
     - met
     - 84.8 ps (2 clock pins over)
     - 86.6 ps (5 clock pins over)
   * - Pins over the slew limit at SS, over the capacitance limit
     - 0, 0
     - 1,503, 1 (27.44 fF)
     - 1,790, 1 (27.66 fF)
   * - Router violations, DRC
     - 0, passes
     - 0, passes on a sample of 250 of the 1,247 windows
     - 0, passes on the same sample
   * - LVS, routing
     - pass
     - pass (LVS traced to the pins)
     - pass
   * - Power at TT (estimate)
     - 32.87 mW
     - 304.82 mW with the partitions
     - 304.54 mW

The ECO leaves setup, hold, slew and capacitance at least as good as on the
routed views at every corner, which its own check confirms. The setup misses
that remain are led by the read stage into the drain register, and the hold
misses lie on the host request inputs.

Flat timing across both levels (route 6 with rq_plane route 5, ``make
flat-timing``, estimates):

.. list-table::
   :header-rows: 1

   * - Context
     - Setup WNS, after the ECO
     - Hold WNS, after the ECO
     - Setup WNS, before the ECO
     - Hold WNS, before the ECO
   * - ``func``, SS
     - -132.9 ps
     - +3.6 ps
     - -240.2 ps
     - -76.8 ps
   * - ``func``, FF
     - +80.8 ps
     - -20.8 ps
     - +76.8 ps
     - -73.8 ps
   * - ``shift``, SS
     - +617.0 ps
     - +8.6 ps
     - +617.0 ps
     - -76.8 ps
   * - ``shift``, FF
     - +746.6 ps
     - -17.9 ps
     - +746.6 ps
     - -73.8 ps

Before the ECO, most setup misses at SS lie on the write side, from the
crossbar's owner registers (``u_crossbar.owned``) into the reorder macros'
write data. Others run from ``host_rsp_ready`` into the host response
registers, from the read stage into the drain register and from the
sprayer's registered weights into the plane request registers. The hold
misses lie on the partitions' write data (``u_planeN/wr_data``) into the
top's plane registers, and flat timing reads them 12.8 ps worse at FF than
the sign-off run with the partition's abstract. After the ECO the worst
setup paths run from the read stage into the drain register, from
``host_rsp_ready`` into the host response registers and from the owner
registers into the macros' write data, and every hold miss, in flat timing
as in the sign-off run, lies on the host request inputs into ``u_request``'s
registers.

Hand-off views
--------------

``make handoff`` writes these views from the final databases of both levels
into ``build/handoff/``. ``HANDOFF_PLANE_RESULTS`` and ``HANDOFF_TOP_RESULTS``
select other result folders, and ``HANDOFF`` another output folder. The
target fails, with a line that names the view, when any view can't be
written, when a final view is older than its database, when the netlists
hold other partitions or macros than the plan's, when the partition's outline
differs from the one the top was built around, or when the flat GDS holds
other partitions or macros than the netlists.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - LEF
     - ``rq_plane/rq_plane.lef``
     - The partition's abstract, with its signal pins and its M6 supply pins
   * - Liberty
     - ``rq_plane/rq_plane_MODE_CORNER.lib``
     - The partition's timing model for ``func`` and ``shift`` at SS, TT and
       FF, each written in a session with that corner alone, with the
       library named ``rq_plane_MODE_corner``
   * - GDS
     - ``rq_plane/rq_plane.gds``, ``regent_rq/regent_rq.gds``,
       ``flat/regent_rq_flat.gds``
     - The partition, the top with an empty ``rq_plane`` cell, and the top
       with the partition's layout in that cell
   * - Netlist
     - ``rq_plane/rq_plane.v``, ``regent_rq/regent_rq.v``,
       ``flat/regent_rq_flat.v``
     - The final netlist of each level, and the top's netlist followed by
       the partition's module, which links as one design
   * - SPEF
     - ``rq_plane/rq_plane_nominal.spef``, ``regent_rq/regent_rq_nominal.spef``
     - The extracted parasitics of each level. For the flat design, read the
       top's file and then the partition's once for each instance
       (``read_spef -path u_planeN``).
   * - SDC
     - ``rq_plane/rq_plane.MODE.sdc``, ``regent_rq/regent_rq.MODE.sdc``,
       ``flat/regent_rq_flat.MODE.sdc``
     - The constraints of each level for ``func`` and ``shift`` in plain
       commands, with the reference register of every port delay named
   * - Pin order
     - ``regent_rq/pin_order.csv``
     - The south edge from west to east

The platform's extraction rules hold a single corner, so each level has one
SPEF, and the flow times SS, TT and FF with those same parasitics. No
worst-case or best-case RC corner exists. The SDC files are written from the
constraints in ``constraints/`` in a session at SS. Sign-off reads the source
files in each corner's own session, where the register nearest the mean
arrival, from which the port delays count, can be another one a few
picoseconds away. The times are in ps and the loads in fF.

The kit ships no layout for ``fakeram7_64x256``, ``fakeregfile_128x64`` or
``fakeregfile_64x64``, so their cells are empty in every GDS. The netlists
hold 4 partitions and 30 macros: route 6's top netlist holds the four
``rq_plane`` instances, 16 ``fakeram7_64x256`` and 2 ``fakeregfile_128x64``,
and each partition holds one ``fakeregfile_128x64`` and two
``fakeregfile_64x64``. The flat GDS must hold the same, or ``make handoff``
fails.

Known limits and open items
---------------------------

* The block is not signed off. On route 6 after ECO 2 the top
  misses setup, hold, port register skew, clock slew, and the slew and
  capacitance limits (see *Results*), while its static drop is within its
  share. The partition is signed off on rq_plane route 5.
* Route 6 leaves 57 nets routed at over three times their span after ECO 2
  (60 before it), none of them a clock net, where the floorplan allows none but the scan and ring chains.
* ``make handoff`` passed on route 6 after ECO 2. Its views carry
  the misses above, so use them for trial integration only.
* The bump points of the IR analysis are written from floorplan 2's
  floorplan (``make regent_rq-sources``), and route 6's drop was read with
  them.
* The partition's rebudget from the worst instance's flat figures has not
  been made, so the partition is closed to the first split.
* No abstract of the top (LEF or Liberty) is delivered. Take the outline and
  pins from this page, the GDS or the netlist.
* The macros have only typical Liberty views and no layout. Their timing
  carries a 10% derate, and their power is the specification's estimate.
* The top's constraints name ``fakeram7_64x256`` and ``fakeregfile_128x64``
  for the 10% macro derate, but not ``fakeregfile_64x64``, which only the
  partitions hold. When you time the flat netlist with
  ``regent_rq_flat.MODE.sdc``, add that derate for ``fakeregfile_64x64``
  yourself, as ``make flat-timing`` does.
* Extraction has one RC corner only.
* The flow writes the top's GDS with the partition's library cells merged
  into the top's own, so that every library cell used at both levels holds
  its shapes twice. ``make handoff`` drops the repeated shapes in the top and
  flat GDS. The copy of the flow's GDS in the results folder keeps them.
