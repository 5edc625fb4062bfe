Partition port budgets
======================

The four instances of ``rq_plane`` share one set of constraints
(``constraints/rq_plane.func.sdc`` and ``constraints/rq_plane.shift.sdc``), so
every port budget must hold wherever an instance sits in ``regent_rq``. Each
budget is the part of a top-level path that lies outside the partition. It is
written as an input or output delay from the mean clock arrival at the
partition's registers (``at_mean_arrival``), and the partition keeps the rest
of the period less the setup uncertainty of 27 ps.

Every partition output is driven by a register and every input is registered
or feeds registers through a short path, so each path below has exactly one
boundary crossing. The loads are 4 fF on every output and the drivers are
``BUFx4_ASAP7_75t_L`` on every input, as for the top's own ports.

First split
-----------

The figures are in ps. The after-rebudget column is filled once, from the worst
instance's flat timing with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 9 9 30 9

   * - Port group
     - Edge
     - Top-level path
     - Outside
     - Inside
     - Reason
     - After rebudget
   * - ``link_rx_*``, ``link_tx_credit`` (in)
     - south
     - Fabric port to the ``planeN_*`` die pin, port buffer, about 5 um of wire, partition port register
     - 340
     - 522
     - The partition sits right above its die pins, so the top adds only its port buffer and a short wire (30 ps) to the fabric's 310 ps.
     -
   * - ``link_tx_*``, ``link_rx_credit``, ``link_up`` (out)
     - south
     - Partition output register, about 5 um of wire, port buffer, die pin, fabric port
     - 340
     - 522
     - As for the link inputs.
     -
   * - ``req_*``, ``plane_index``, ``wr_ready`` (in)
     - north
     - Sprayer or crossbar register in the top's band, up to about 70 um of wire, partition register
     - 400
     - 462
     - The partition keeps the larger share because ``wr_ready`` holds the 256-bit word register and fans out to every bit of it.
     -
   * - ``req_ready``, ``req_open``, ``wr_*``, ``evt_*``, ``weight`` (out)
     - north
     - Partition output register, up to about 40 um inside, the band's wire, plane register or sprayer in the top's band
     - 480
     - 382
     - The word register stands beside the ingress FIFO macros, so ``wr_data`` crosses part of the partition, and the top needs the rest for up to 70 um of wire into its band.
     -
   * - ``rst_n`` (in)
     - west
     - Core reset synchronizer of the top, a tree to four partitions (up to about 400 um), partition reset register
     - 600
     - 262
     - The partition registers the reset next to its pin, while the top drives it across the die.
     -
   * - ``scan_en`` (in)
     - west
     - Top's scan enable pin, a tree to every scan flop and clock gate
     - 0
     - 862
     - Held at 0 by case analysis in this mode. The implementation flow leaves it free so that hold repair covers the shift paths, and then the tree gets the whole cycle.
     -
   * - ``ring_in_*``, ``ring_rst_n``, ``scan_in[1]`` (in)
     - west
     - Ring register of the west neighbour (top node or partition), channel or spine, partition ring register
     - 1600
     - 2373
     - The ring budget of the top's die pins. Ring registers stand at the ports, so both sides have a wide margin.
     -
   * - ``ring_out_*``, ``scan_out[1]`` (out)
     - east
     - Partition ring register, channel or spine, ring register of the east neighbour or the top's ``ring_out_*`` path
     - 2500
     - 1473
     - An output budget and the neighbour's input budget must add to a period plus the wire between them (4000 + 100 ps), or two instances could each meet their share and still miss together.
     -
   * - ``scan_in[0]`` (in)
     - west
     - Top's scan input for this instance's chain, partition scan flop
     - 400
     - 462
     - Used only in shift, where it has a 10 ns period. In the functional mode it is held to the north inputs' split.
     -
   * - ``scan_out[0]`` (out)
     - east
     - Last flop of the ``clk`` chain, top's scan output
     - 480
     - 382
     - As for ``scan_in[0]``.
     -

In scan shift both clocks run at 10 ns. Every input then has 5000 ps outside
and every output 5500 ps, which together leave 500 ps for the wire between two
partitions' scan and ring ports.

Crossings between ``clk`` and ``ring_clk`` carry ``set_max_delay
-ignore_clock_latency`` of one core period (889 ps) and no hold check, in both
modes. They are internal to the partition and take no port budget.
