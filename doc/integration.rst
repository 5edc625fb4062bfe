Regent-RQ integration notes
===========================

Regent-RQ is delivered as one hardened top level, ``regent_rq``, that
contains four hardened copies of ``rq_plane``. You place it with its long side
on the south edge, abutting the fabric port complex and the NoC bridge. The
ports, formats, registers and reset rules are in the page
*Regent-RQ interface*.

Hand-off views
--------------

The Makefile builds these views of both levels from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top with the partitions merged, and the flat layout
   * - LEF
     - The top's abstract, with its pins on the south and west edges
   * - Liberty
     - One view for each corner, each written in a session with that corner
       alone
   * - Netlist
     - The final Verilog netlist of each level
   * - SPEF
     - The extracted parasitics of each level and corner
   * - SDC
     - The constraints for ``func`` and ``shift``
   * - Pin order
     - ``floorplan/pin_order.csv``, the south edge from west to east

Figures that rest on the abstract SRAM views (timing through the macros,
their power) are estimates.

Instantiating the block
-----------------------

Instantiate ``regent_rq`` once for each host socket, with no parameter
override. The wide ports leave on the south edge in this order from west to
east: plane 0, plane 1, host request, host response, plane 2, plane 3. Connect
each plane's link to the port of the fabric plane with the same number.
Clocks, resets, scan and the ring enter on the west edge, and the ring
leaves on ``ring_out_*`` on the same edge.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``ring_clk`` at 250 MHz, and the two are
asynchronous. In scan shift both run at 10 ns. ``rst_n`` and ``ring_rst_n`` may
be asserted asynchronously, and each must be held low for at least four cycles
of its own clock. The block releases each through its own synchronizer, so a
reset ends two cycles of its clock after the pin rises. You may reset either
domain alone.

Fabric obligations
------------------

The fabric port must meet these rules, which the block relies on:

* While ``planeN_link_up`` is low, send nothing on ``planeN_rx_*``, return no
  credit on ``planeN_tx_credit``, and set your count of the block's receive
  credits to zero.
* After it rises, return one transmit credit for each free entry of your
  receive buffer, then one for each entry that you free. The block returns
  its 64 receive credits within 64 cycles.
* Deliver each response packet whole, with its flits in order and no other
  flit between them, and return the responses of one plane in the order of
  their requests. A packet that stops after its header is never timed out.
* Return a response header with every field of its request unchanged except
  ``kind``.
* When both resets are asserted together, reset the fabric port too.
  ``EPOCH`` restarts at zero then, so a response from before the resets
  could otherwise match a new request. A ring reset alone keeps ``EPOCH``.

Unaligned reads
---------------

Bytes keep their address lanes. A read is split at every 256-byte boundary,
and each packet returns one 512-bit host word for every aligned 64-byte line
that it touches, in address order. A line that two packets share is returned
twice, once with each packet. Byte ``k`` of a host word is the byte at the
line's address plus ``k``, and bytes outside the read are undefined. The final
host word of a read has ``last`` set.

A 32-byte read at 0x1F0 makes two packets. It returns the line at 0x1C0 with
the data in bytes 48 to 63, then the line at 0x200 with the data in bytes 0
to 15 and ``last`` set.

A packet that fails (retry limit reached, no plane to send it on, or a bad
length) returns its host words with ``error`` set and zero data. The read
still ends with ``last``, so the host need not count words.
