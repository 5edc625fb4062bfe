Regent-RQ integration notes
===========================

Regent-RQ is delivered as one hardened top level, ``regent_rq``, which
contains four hardened copies of the partition ``rq_plane`` and 18 macros of
its own. You place it with its long side on the south edge, where it abuts the
fabric port complex and the NoC bridge, and you connect its clocks, resets,
scan and configuration ring on its west edge. The ports, formats, registers
and reset rules are given in the page *Regent-RQ interface*, and the reasons
behind the floorplan in the page *Regent-RQ specification*.

The block is not signed off. The partition passes sign-off. The top's
floorplan 2, which is built around the partition's freeze outline and has a
new power grid, has been routed in detail three times (routes 3 to 5 in the
run records), and each route misses setup, hold, port register skew, clock
slew, and the slew and capacitance limits. The hand-off views, the flat timing and
the port figures below are still those of route 2 of the earlier floorplan
(floorplan 1), and they will be written again once the top is closed on
floorplan 2. Every figure below names the run that produced it. Figures of
floorplan 2 that come from its scripts rather than a run are marked as
planned.

Outline and placement
---------------------

Place the block in R0, with its south edge against the fabric port complex
and the NoC bridge. The whole outline is a hard blockage for your routing.
The block routes signals on M1 to M7 and covers its core with power straps
on M7, M8 and M9, so no layer is left for your wires to cross it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan 2 (routes 3 to 5)
     - Floorplan 1 (route 2)
   * - Die
     - 423.792 x 280.8 um
     - 419.472 x 270.0 um
   * - Core
     - 1.08 um inside the die on every side
     - 1.08 um inside the die on every side
   * - Partition outline
     - 83.16 x 83.16 um
     - 82.08 x 82.08 um
   * - Partitions (x of the south-west corner, all R0, y = 4.32 um)
     - 5.184, 98.496, 241.92, 335.232 um
     - 5.184, 97.632, 239.76, 332.208 um
   * - Channels ``u_plane0`` to ``u_plane1`` and ``u_plane2`` to ``u_plane3``
     - 10.152 um
     - 10.368 um
   * - Host spine between ``u_plane1`` and ``u_plane2``
     - 60.264 um
     - 60.048 um
   * - East margin
     - 5.4 um
     - 5.184 um

The partition positions of route 2 are those that ``make handoff`` read back
from the flat GDS of route 2. The 16 reorder macros stand in two rows of eight
columns in the north part of the die, and the two descriptor macros at the
head of the host spine.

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
     - x span, floorplan 2 (planned)
     - x span, route 2
   * - ``plane0_*``
     - 327
     - M5
     - 13.836 to 76.428 um
     - 13.836 to 76.428 um
   * - ``plane1_*``
     - 327
     - M5
     - 107.148 to 169.740 um
     - 106.284 to 168.876 um
   * - ``host_req_*``
     - 130
     - M5 and M7, alternating
     - about 182.65 to 194.00 um
     - 180.732 to 192.016 um
   * - ``host_rsp_*``
     - 532
     - M5 and M7, alternating
     - about 194.12 to 239.92 um
     - 192.108 to 238.736 um
   * - ``plane2_*``
     - 327
     - M5
     - 250.572 to 313.164 um
     - 248.412 to 311.004 um
   * - ``plane3_*``
     - 327
     - M5
     - 343.884 to 406.476 um
     - 340.860 to 403.452 um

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
     - y, floorplan 2 (planned)
     - y, route 2
   * - ``scan_in[0]`` to ``scan_in[5]``
     - 92.508 to 96.108 um
     - 91.404 to 95.004 um
   * - ``scan_out[0]`` to ``scan_out[5]``
     - 96.828 to 100.428 um
     - 95.724 to 99.324 um
   * - ``scan_en``
     - 101.148 um
     - 100.044 um
   * - ``rst_n``
     - 101.868 um
     - 100.764 um
   * - ``clk``
     - 102.588 um
     - 101.484 um
   * - ``ring_clk``
     - 103.308 um
     - 102.204 um
   * - ``ring_rst_n``
     - 104.028 um
     - 102.924 um
   * - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[31]``
     - 104.748 to 127.788 um
     - 103.644 to 126.684 um
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[31]``
     - 128.508 to 151.548 um
     - 127.404 to 150.444 um

The west pins start 5 um above the partitions' north edge, beside the band of
shared logic.

Partition pins
~~~~~~~~~~~~~~

You need the partition's pins only if you time or check the top
hierarchically with the partition's abstract. Its link pins lie on the south
edge on M5 (from 8.64 um, 0.192 um apart), its request, crossbar, event and
weight pins on the north edge on M5 (from 4.32 um, 0.144 um apart), its
clocks, resets, scan inputs and ring input on the west edge on M4 (from
24.0 um, 0.384 um apart), and its scan and ring outputs on the east edge on M4
(from 2.4 um, 0.192 um apart). Its supply pins are M6 straps, 0.288 um wide,
a VDD and a VSS strap every 5.4 um.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch.
Its supply pins are its M9 straps, which run north to south over the whole
core. Land your bumps on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Floorplan 2 (planned)
     - Route 2
   * - M9 (supply pins)
     - 2.0 um straps, every 6.25 um for each net, VDD centred on x = 25 + 6.25k um
     - 1.6 um straps, every 12.5 um for each net
   * - M8
     - 2.0 um straps, every 6.0 um for each net
     - 1.6 um straps, every 10.8 um for each net
   * - M7
     - 0.544 um straps, a VDD and a VSS strap side by side every 5.4 um,
       which feed the partitions' M6 pins
     - 0.544 um straps, every 10.8 um for each net, the two nets 5.4 um apart
   * - M5 and M6
     - 0.12 um and 0.288 um straps, a pair every 10.8 um, tied to the M1 and
       M2 rails, with M5 straps of the macros' own every 5.4 um over them
     - the same straps, a pair every 5.4 um, and no straps of the macros' own

The grid expects each net's bumps on a 50 um grid under 16 um pads. VDD bumps
stand at x = 25 + 50i um and y = 25 + 50j um, over VDD straps. The VSS grid is
offset by half a pitch in y (y = 50 + 50j um) and lies on the first VSS strap
east of x = 50 + 50i um. The die holds 40 bumps of each net. The sign-off
configuration models each bump as source points every 2 um along the M9
straps of its net under the pad. ``make regent_rq-sources`` writes these
points from the floorplan's database. The file in the configuration was
written from floorplan 2.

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
     - 0.865%
     - 0.826%
     - rq_plane route 2 (83.16 um), as ``check_targets.py ir`` reads it
   * - ``regent_rq``, against 2%
     - 3.48%
     - 4.03%
     - route 2, sign-off run 1 of the top
   * - Both levels summed, against 3%
     - 4.34%
     - 4.85%
     - rq_plane route 2 and the top's route 2, ``check_targets.py ir``
   * - ``regent_rq`` with floorplan 2's M7, M8 and M9 grid, on copies of route 2
     - 1.62%
     - 1.78%
     - IR study 1
   * - ``regent_rq`` on floorplan 2, against 2%
     - 1.55%
     - 1.56%
     - route 5, ``signoff --only ir`` on copies of its final views

The block draws 299.7 mW at TT on the testbench's sustained workload, with
each partition counted at the 32.44 mW of its own sign-off run then (route 2,
sign-off run 1 of the top, and rq_plane ECO 1); rq_plane route 2 draws
32.49 mW. The macros' power in these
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
drives. After the tree, buffers in
front of the early taps align their registers, and the side that
is early gets buffers at its root, so the partitions' registers see the
clock together with the top's. The insertion delay is the mean clock
arrival at the registers, counted from the block's pin.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
     - Run
   * - ``regent_rq`` ``clk`` (mean of 6,452 registers)
     - 640.8 ps
     - 481.5 ps
     - 391.2 ps
     - route 2, ``make port-clock``
   * - ``regent_rq`` ``ring_clk`` (mean of 58 registers)
     - 322.8 ps
     - 245.2 ps
     - 202.3 ps
     - route 2, ``make port-clock``
   * - ``rq_plane`` ``clk`` (mean)
     - 269.8 ps
     - 196.3 ps
     - 154.2 ps
     - rq_plane route 2, ``make rq_plane-eco``
   * - ``rq_plane`` ``clk``, clock tree paths of the abstract (earliest to latest rise)
     - 178.4 to 280.6 ps
     - 130.9 to 203.9 ps
     - 103.8 to 160.1 ps
     - abstract written from rq_plane route 2's database
   * - ``rq_plane`` ``ring_clk``, clock tree paths of the abstract
     - 77.0 to 91.9 ps
     - 56.6 to 67.9 ps
     - 45.5 to 54.9 ps
     - abstract written from rq_plane route 2's database
   * - ``regent_rq`` ``clk`` on floorplan 2 (mean of 6,452 registers, estimate)
     - 587.8 ps
     - 461.0 ps
     - 388.2 ps
     - route 5, ``make port-clock`` in ``make signoff``
   * - ``regent_rq`` ``ring_clk`` on floorplan 2
     - not recorded
     - not recorded
     - not recorded
     - route 5 (``make port-clock`` in ``make signoff``)

On route 2 the top's ``clk`` registers spread over 137.7 ps at SS, and its
port registers lie up to 52.3 ps from the mean at SS, against 44.45 ps (5% of
the period). The partition's port registers lie within 31.2 ps at SS
(rq_plane route 2).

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
``ring_clk`` cycles after the other domain's reset has ended.

The fabric must deliver or drop every response within 2^32 ``clk`` cycles
(3.8 s) of its request. A response held longer can be taken for a later
request on its plane, whatever resets came between, unless both resets were
asserted together and the fabric port was reset with them.

Scan
----

Every flop is a scan flop, and the chains never mix the two clocks. Hold
``scan_en`` at 1 to shift and at 0 in functional operation. Shift runs at
10 ns (100 MHz) on both clocks. The chain lengths below were counted on the
netlists of route 2 and rq_plane ECO 1, whose scan shift simulation passed
through all six chains (23,546 flops, route 2). On those netlists every chain
returns its input bits uninverted. Each stage of a chain inverts, so take the
polarity from the netlist that you are given.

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
     - 6,444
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
     - 4,080 each
     - A head flop in the top, the 4,078 ``clk`` registers of ``u_plane0`` to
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
made yet, so the column for the budgets after it is empty. The worst
instance's figures for it come from route 2's flat timing.

Results
-------

The top's figures are from route 2 on floorplan 1, timed with the partition's
abstract from rq_plane ECO 1 (82.08 um). The partition's are from rq_plane
route 2 at its freeze outline. Timing that passes through the macros, and
every power and IR figure, rests on the macros' abstract, typical-only views
and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rq_plane``
     - ``regent_rq``
   * - Run
     - rq_plane route 2 (83.16 um)
     - route 2, sign-off run 1 of the top
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (23 checks pass, and slack, clocks, electrical and IR are open)
   * - Setup at SS, ``func`` (estimate)
     - +46.1 ps
     - -1,048.5 ps
   * - Hold, ``func`` (estimate)
     - +2.4 ps
     - -115.2 ps at FF
   * - Port register skew at SS, against 44.45 ps
     - 31.2 ps
     - 52.3 ps
   * - Router violations, DRC
     - 0, passes
     - 0, no judged marker in the windows drawn
   * - Power (estimate)
     - 32.44 mW
     - 299.7 mW with the partitions

Flat timing across both levels (route 2, ``make flat-timing``, estimates):

.. list-table::
   :header-rows: 1

   * - Context
     - Setup WNS
     - Hold WNS
   * - ``func``, SS
     - -1,048.5 ps
     - -105.9 ps
   * - ``func``, FF
     - -640.0 ps
     - -119.3 ps
   * - ``shift``, SS
     - +552.7 ps
     - -100.9 ps
   * - ``shift``, FF
     - +728.4 ps
     - -121.2 ps

The setup misses come from about 250 nets that the router sent round the
mouths of the reorder macros' channels, and the hold misses lie on the
partitions' link inputs, whose clock pins are late because their clock wires
were routed on M2 and M3. Floorplan 2 and the buffering of long clock leaves
that followed route 2 are meant to remove both, and neither has been measured
on a routed database.

Hand-off views
--------------

``make handoff`` writes these views from the final databases of both levels
into ``build/handoff/``. ``HANDOFF_PLANE_RESULTS`` and ``HANDOFF_TOP_RESULTS``
select other result folders, and ``HANDOFF`` another output folder. The
target fails, with a line that names the view, when any view can't be
written, when a final view is older than its database, when the partition's
outline differs from the one the top was built around, or when the flat GDS
holds other partitions or macros than the netlists.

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
picoseconds away (rq_plane ECO 1 shows such a change). The times are in ps
and the loads in fF.

The kit ships no layout for ``fakeram7_64x256``, ``fakeregfile_128x64`` or
``fakeregfile_64x64``, so their cells are empty in every GDS. The flat GDS of
route 2 holds the 4 partitions and the 30 macros that the netlists hold: 16
``fakeram7_64x256`` and 2 ``fakeregfile_128x64`` in the top, and one
``fakeregfile_128x64`` and two ``fakeregfile_64x64`` in each partition.

Known limits and open items
---------------------------

* The block is not signed off. The top misses setup, hold, port register
  skew, slew and capacitance, and static IR drop on route 2, as above, and
  on floorplan 2 it misses setup, hold, port register skew, clock slew, and
  slew and capacitance on routes 3 to 5 (route 5: setup -345.4 ps at SS, hold
  -73.2 ps at FF, port register skew 59.7 ps), while its drop is within its
  share on routes 3 and 5.
* On floorplan 2 the routes leave reorder macro read data sent round at over
  three times their span at column 5's channel mouth (74 nets on route 5; on
  route 4 a clock trunk net as well, which the flow now keeps out of those
  rows). The partition at its freeze
  outline (83.16 um) is routed and signed off (rq_plane route 4), and the
  hand-off can be made for floorplan 2 once the top is closed on it.
* The bump points of the IR analysis are written from floorplan 2's
  floorplan (``make regent_rq-sources``); the drop figures above that name
  route 2 were read with the earlier points.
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
