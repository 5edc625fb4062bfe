Regent-RQ interface
===================

This page gives everything that is visible at the ports of ``regent_rq`` and of its partition ``rq_plane``: signals, transfer rules, data formats, the configuration ring and its registers, and what a reset of each clock domain does. A bench or a neighbouring block can be built from it alone.

Conventions
-----------

Every port is sampled and driven on the rising edge of its clock. A valid/ready pair transfers one item in each cycle in which both are high. Valid never waits for ready, and an item that is offered is held unchanged until it transfers. Multi-byte fields are little-endian: byte ``k`` of a flit or host word occupies bits ``[8k+7:8k]``. Bits marked reserved are driven as zero and ignored on input.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz (0.889 ns)
   * - ``ring_clk``
     - in
     - 1
     - Configuration ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``scan_in[5:0]``
     - in
     - 6
     - Scan chain inputs
   * - ``scan_out[5:0]``
     - out
     - 6
     - Scan chain outputs

Both resets are brought into their own domain through a two-stage synchronizer, and every register uses a synchronous reset, so a reset takes effect two cycles of its clock after the pin falls and ends two cycles after it rises. Hold each reset low for at least four cycles of its own clock.

Scan chain 0 holds the top's ``clk`` registers and chain 1 its ``ring_clk`` registers, followed by the ``ring_clk`` registers of ``u_plane0`` to ``u_plane3`` in that order. Chains 2 to 5 hold the ``clk`` registers of ``u_plane0`` to ``u_plane3``. In scan shift both clocks are driven at 10 ns.

Plane links
-----------

Each of the four planes ``N`` (0 to 3) has one transmit and one receive link to the fabric port, with credit-based flow control.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``planeN_tx_valid``
     - out
     - 1
     - A flit is sent this cycle
   * - ``planeN_tx_sop``
     - out
     - 1
     - The flit is a header (start of packet)
   * - ``planeN_tx_flit``
     - out
     - 128
     - Flit
   * - ``planeN_tx_crc``
     - out
     - 32
     - CRC-32 of the flit
   * - ``planeN_tx_credit``
     - in
     - 1
     - One transmit credit returned by the fabric
   * - ``planeN_rx_valid``
     - in
     - 1
     - A flit arrives this cycle
   * - ``planeN_rx_sop``
     - in
     - 1
     - The flit is a header
   * - ``planeN_rx_flit``
     - in
     - 128
     - Flit
   * - ``planeN_rx_crc``
     - in
     - 32
     - CRC-32 of the flit as sent
   * - ``planeN_rx_credit``
     - out
     - 1
     - One receive credit returned to the fabric
   * - ``planeN_link_up``
     - out
     - 1
     - The plane's receiver is out of reset and counts credits

A link has no ready signal. A sender may send one flit in a cycle for each credit that it holds, and each credit pulse returns exactly one. The block's receiver has 64 flit buffers, and the fabric's receive buffer for each plane holds at most 64 flits.

Credit start-up
   While ``planeN_link_up`` is low the fabric sends nothing on ``planeN_rx_*`` and returns no credit on ``planeN_tx_credit``, and it sets its count of the block's receive credits to zero. After ``planeN_link_up`` rises, each receiver returns one credit for each free entry of its buffer, and then one for each entry that it frees. The block's transmit credit count is zero after reset, and the block returns its 64 receive credits in the first 64 cycles after ``planeN_link_up`` rises. ``planeN_link_up`` is low while the core domain is in reset and rises in the first cycle after it.

Credit returns
   The block returns one receive credit for every flit that leaves its port register: a staged payload flit when it leaves the ingress FIFO or its bypass, and a header, a flit of a packet whose header failed its CRC check, a flit of a stale packet and a flit received in the quiet period as soon as it is checked.

Packet rules
   A request is one header flit. A response is one header flit followed by one payload flit for each aligned 16-byte line that the request touches, in address order, with no other flit in between. The fabric delivers each response packet whole or not at all, and corruption shows only as a CRC mismatch. ``sop`` is not covered by the CRC and is taken as correct.

Header flit
~~~~~~~~~~~

Request and response headers share one layout. The fabric returns a response header with every field of its request header unchanged except ``kind``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[63:0]``
     - ``address``
     - Byte address of the first byte of the packet
   * - ``[72:64]``
     - ``length``
     - Bytes in the packet, 1 to 256
   * - ``[79:73]``
     - ``slot``
     - Reorder slot (informative; the block takes the slot from its own records). Slots are handed out in increasing order from slot 0 after a core reset, modulo the number of slots (the ``SLOTS`` parameter, 64 to 128, set to 128).
   * - ``[95:80]``
     - ``sequence``
     - Bits 15:0 of the 32-bit plane sequence number: 0 for the first request after both resets together, then counting up by one per request on this plane, modulo 2^32, through any reset of one domain alone. A request cut off by a core reset leaves its number unused.
   * - ``[99:96]``
     - ``epoch``
     - Core reset count of this plane, modulo 16
   * - ``[101:100]``
     - ``plane``
     - Plane index as seen by the block (0 to 3)
   * - ``[103:102]``
     - ``kind``
     - 1 for a read request, 2 for a read response
   * - ``[119:104]``
     - ``sequence``
     - Bits 31:16 of the plane sequence number
   * - ``[127:120]``
     - reserved
     - Zero

A packet never crosses a 256-byte boundary of the address. Its payload is the aligned 16-byte lines from ``address & ~15`` to ``(address + length - 1) & ~15``, so it has between 1 and 16 payload flits. Byte ``k`` of a payload flit holds the byte at address ``line + k``, whether or not that byte was requested. The partition does not check ``address``, ``length``, ``slot`` or ``plane`` of a response against its own records, and it counts the payload flits of a response from the response header's ``address`` and ``length``.

CRC-32
~~~~~~

Each flit carries its CRC-32 on ``crc`` in the same cycle. The CRC is the one of IEEE 802.3 and zlib: generator polynomial 0x04C11DB7, initial value 0xFFFFFFFF, input and output bit-reflected, final XOR with 0xFFFFFFFF. It is computed over the 16 bytes of the flit in byte order 0 to 15. As check values, a flit of sixteen zero bytes has the CRC 0xECBB4B55, and the bytes 0x00 to 0x0F in order have 0xCECEE288.

Host request port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - A read request is offered
   * - ``host_req_data``
     - in
     - 128
     - The request
   * - ``host_req_ready``
     - out
     - 1
     - The block takes the request

.. list-table:: Host request word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[63:0]``
     - ``address``
     - Byte address of the first byte to read
   * - ``[76:64]``
     - ``length``
     - Bytes to read, 1 to 4096
   * - ``[92:77]``
     - ``tag``
     - Returned with every host word of the read
   * - ``[127:93]``
     - reserved
     - Ignored

A read is split at every 256-byte boundary of the address into packets, each of which takes one reorder slot. A read that runs past the top of the 64-bit address space wraps to address 0. A read of length 0 or above 4096 is not sent to the fabric: it takes one slot and returns one host word with ``error`` and ``last`` set and zero data. ``host_req_ready`` is driven by a register and never depends on ``host_req_valid`` or ``host_req_data`` in the same cycle. It is low while the block is in reset or not yet ready after it, and while an earlier read is still being split into packets. It does not wait for free slots. The packets take slots in order, one at a time, and a packet that finds no free slot waits until one is freed, holding back the rest of its read. Beyond the 128 packets that hold slots, at most one read and one further packet therefore wait. A slot is freed in the cycle in which the drain issues the read of its packet's final host word from the reorder banks, or for a packet of one host word in the cycle after its head check, a few cycles before that word reaches ``host_rsp_*``.

Host response port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - A host word is offered
   * - ``host_rsp_data``
     - out
     - 512
     - One aligned 64-byte line
   * - ``host_rsp_tag``
     - out
     - 16
     - The read's tag
   * - ``host_rsp_last``
     - out
     - 1
     - The read's final host word
   * - ``host_rsp_error``
     - out
     - 1
     - The packet that this word belongs to failed
   * - ``host_rsp_ready``
     - in
     - 1
     - The host takes the word

Reads complete in the order in which they were accepted. A packet returns one host word for each aligned 64-byte line that it touches, in address order, so a read returns its packets' host words in order. Byte ``k`` of a host word is the byte at address ``line + k``. Bytes outside the read's range are undefined. A packet that failed (retry limit exceeded, no plane to send it on, or a bad length) returns its host words with ``error`` set and zero data. ``host_rsp_ready`` may be held low for any number of cycles without loss.

Example: a 32-byte read at 0x1F0 makes two packets (0x1F0 to 0x1FF and 0x200 to 0x20F), and returns the line at 0x1C0 with the data in bytes 48 to 63, then the line at 0x200 with the data in bytes 0 to 15 and ``last`` set.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - Ring word

The ring is clocked by ``ring_clk``. It passes the top's node (position 0), then ``u_plane0`` to ``u_plane3`` (positions 1 to 4), and then leaves on ``ring_out_*``. Each node takes one cycle. A word may be sent in every cycle.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:30]``
     - ``op``
     - 0 read, 1 write, 2 response, 3 reserved
   * - ``[29:27]``
     - ``hop``
     - Nodes still to pass before the addressed one
   * - ``[26:24]``
     - ``register``
     - Register index in the addressed node
   * - ``[23:0]``
     - ``data``
     - Write data, or read data in a response

A node that receives a read or write with ``hop`` zero takes it and sends a response in its place: ``op`` 2, ``hop`` 0, the same ``register``, and the register's value after the access in ``data`` (unused bits zero). A read or write with ``hop`` above zero is passed on with ``hop`` one lower. A response and a reserved word are passed on unchanged. A read or write addressed beyond position 4 therefore leaves the ring with its ``hop`` reduced by 5. A register index that a node does not implement reads as zero and ignores writes. A write takes the register's width from the low bits of ``data`` and ignores the rest.

.. list-table:: Top node (position 0)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``RETRY_LIMIT``
     - RW, 4 bits
     - 3
     - Retries allowed per packet, counting reissues sent and 4,096-cycle waits for a plane
   * - 1
     - ``PLANE_ENABLE``
     - RW, 4 bits
     - 0xF
     - Bit N enables plane N for new packets and reissues

.. list-table:: Plane node (positions 1 to 4)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``WEIGHT``
     - RW, 8 bits
     - 17
     - Deficit round robin weight: new packets are shared among the eligible planes in the ratio of their weights, at most 16 full packets a visit; 0 stops new packets and reissues on the plane
   * - 1
     - ``TIMEOUT``
     - RW, 16 bits
     - 2250
     - Response timeout in ``clk`` cycles (2.0 us)
   * - 2
     - ``RTT``
     - RO, 16 bits
     - 0
     - Smoothed round trip in ``clk`` cycles
   * - 3
     - ``CRC_ERRORS``
     - RO, 16 bits
     - 0
     - Flits received with a CRC mismatch, saturating
   * - 4
     - ``GAP_EVENTS``
     - RO, 16 bits
     - 0
     - Packets reported lost by a sequence gap, saturating
   * - 5
     - ``TIMEOUT_EVENTS``
     - RO, 16 bits
     - 0
     - Packets reported lost by timeout, saturating
   * - 6
     - ``STALE_DROPS``
     - RO, 16 bits
     - 0
     - Response packets dropped as stale, saturating
   * - 7
     - ``EPOCH``
     - RO, 4 bits
     - 0
     - Core resets of this plane since both resets were last asserted together

The smoothed round trip follows ``RTT = RTT + (sample - RTT) / 8`` (arithmetic shift, rounded toward minus infinity) for each matched response, where the sample is the cycles from the request's header leaving the port to its response header reaching it, saturating at 65,535. The first sample after a core reset is taken as it is. The read-only counters live in the core domain and are cleared by a core reset. A ring read returns a copy that is at most 16 ``ring_clk`` cycles old. In the first 16 ``ring_clk`` cycles after the ring reset ends, no copy may have arrived yet, and a read-only register other than ``EPOCH`` then reads as zero.

A written setting reaches the core domain within 8 ``ring_clk`` cycles plus 4 ``clk`` cycles of the write's response leaving the node, and the core always acts on the value that a ring read returns once that time has passed.

Resets of one domain
--------------------

Core reset alone (``rst_n``)
   Every read in flight is abandoned and gets no host word. ``host_req_ready``, ``host_rsp_valid``, every ``planeN_tx_valid`` and ``planeN_link_up`` are low while the core domain is in reset. After release each partition takes the settings that its ring node holds and the new ``EPOCH``, returns its 64 receive credits, and then waits in a quiet period: it drops every flit received until more than ``TIMEOUT`` cycles pass with no flit received (a flit that arrives after exactly ``TIMEOUT`` empty cycles is still dropped, and the first flit accepted follows at least ``TIMEOUT`` + 1 empty cycles). Only then does it accept requests, and ``host_req_ready`` rises once the top has its own settings, all four partitions have left the quiet period, whether or not the planes hold transmit credits. The plane sequence numbers count on from where they stood before the reset. Responses to requests made before the reset carry a sequence number behind the plane's sequence head, and most carry the old ``epoch`` too, so they are dropped as stale if they arrive within the limit given in *Outcome where requests meet*, and are never returned to the host. The ring domain, its registers and ``EPOCH`` are not changed, except that ``EPOCH`` counts the reset.

Ring reset alone (``ring_rst_n``)
   Every ring register except ``EPOCH`` returns to its reset value. ``EPOCH`` keeps its count, and it is cleared only while both resets are asserted at the same time. The ring ports take no word and send none while the ring domain is in reset, and a word in a node is lost. When it is released, every node sends its settings to the core domain, which then acts on the reset values. Traffic on the plane links and the host ports continues throughout, and the core keeps the epoch that it took at its own last reset.

Both resets together
   The resets are together when they are asserted at the same time for at least four ``ring_clk`` cycles. A reset alone must begin at least 16 ``ring_clk`` cycles after the other domain's reset has ended, because each domain sees the other's reset through a synchronizer and resets closer than that can be counted as alone by one domain and as together by the other. A core reset alone must also begin at least 16 ``ring_clk`` cycles after the previous core reset has ended. The whole block starts from reset, and the first reset after power-up must be both resets together. The fabric port must be reset too, so that no response from before the reset is delivered, because the epoch and the sequence numbers restart at zero.

Outcome where requests meet
---------------------------

Response after its packet failed
   Once a packet has been reported lost on a plane (gap or timeout), a late response to it is behind the plane's sequence head and is dropped as stale, with its credits returned. The reissue is a new request with a new sequence number and never matches the old response. A response header is dropped as stale at its check unless its 32-bit sequence number is one of the last 128 sent on its plane, and one among them is stale when it lies behind the head. A stale response can therefore be taken for a new request only after 2^32 more request headers have left on its plane. A plane sends at most one header per cycle, so the fabric must deliver or drop every response within 2^32 ``clk`` cycles (3.8 s) of its request.

Two failures of one packet
   A slot is reissued at most once for each failure report, and a plane reports each request at most once, so a reissued packet can fail again only through its new request.

Drain read and write to one bank
   The drain's read always wins the macro. A write that loses keeps its word in the top's plane register and retries in the next cycle. The slot being drained is complete, so no write to it can be pending.

Two planes writing one macro
   Writes to one macro in one cycle are granted by a priority that rotates among the planes every cycle. Words of different slots never share a row.

Ring write against traffic
   A setting changes in the core domain between two cycles. A packet being sent or received completes under the old value. A new ``TIMEOUT`` applies to the head entry's age from the next cycle, so lowering it can time out several entries of the sequence FIFO, one per cycle.

Events of one plane in one cycle
   The outcome of a packet whose last word is being sent has priority on ``evt_*``. A sequence FIFO entry that would be reported as a gap or a timeout is popped only in a cycle in which ``evt_*`` is free.

Partition ports
---------------

The partition ``rq_plane`` is instantiated four times with no parameter override. Every output is driven by a register, and every input except the clocks, resets and scan inputs is registered or feeds registers through a short path, so that one set of constraints holds wherever an instance sits. ``rst_n`` and ``ring_rst_n`` arrive already synchronized in their own domains. The ring passes through each partition from its west edge to its east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - west
     - Clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - west
     - Synchronized resets
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2, 2
     - west, east
     - Chain 0 holds the ``clk`` registers and chain 1 the ``ring_clk`` registers
   * - ``link_tx_valid``, ``link_tx_sop``, ``link_tx_flit[127:0]``, ``link_tx_crc[31:0]``
     - out
     - 162
     - south
     - Transmit link, as ``planeN_tx_*``
   * - ``link_tx_credit``
     - in
     - 1
     - south
     - As ``planeN_tx_credit``
   * - ``link_rx_valid``, ``link_rx_sop``, ``link_rx_flit[127:0]``, ``link_rx_crc[31:0]``
     - in
     - 162
     - south
     - Receive link, as ``planeN_rx_*``
   * - ``link_rx_credit``, ``link_up``
     - out
     - 1, 1
     - south
     - As ``planeN_rx_credit`` and ``planeN_link_up``
   * - ``plane_index[1:0]``
     - in
     - 2
     - north
     - The instance's plane number, tied at the top and written into request headers
   * - ``req_valid``, ``req_slot[6:0]``, ``req_addr[63:0]``, ``req_len[8:0]``
     - in
     - 81
     - north
     - Packet to send (length 1 to 256)
   * - ``req_ready``
     - out
     - 1
     - north
     - The partition takes a packet
   * - ``req_open``
     - out
     - 1
     - north
     - The partition holds its settings and epoch and has left its quiet period
   * - ``wr_valid``, ``wr_slot[6:0]``, ``wr_word[2:0]``, ``wr_data[255:0]``
     - out
     - 267
     - north
     - One 256-bit word of a slot
   * - ``wr_ready``
     - in
     - 1
     - north
     - The top's plane register takes the word
   * - ``evt_valid``, ``evt_slot[6:0]``, ``evt_kind[1:0]``
     - out
     - 10
     - north
     - Packet outcome: 0 good, 1 CRC error, 2 gap, 3 timeout
   * - ``weight[7:0]``
     - out
     - 8
     - north
     - The plane's ``WEIGHT`` in the core domain
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - 33
     - west
     - Ring from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - 33
     - east
     - Ring to the east neighbour

``req_open`` is a register. It is low in reset and rises once the settings and the epoch have arrived and the quiet period has ended, whichever comes last, and it does not fall again until the next core reset.

``req_ready`` is a register. It is low in reset, until the settings have arrived, through the quiet period, and whenever the partition could not send one more header (no transmit credit, or the sequence FIFO full). Outside reset it falls only in a cycle in which the partition takes a packet, so the top may offer a packet whenever it saw ``req_ready`` high in the previous cycle and offered none then.

Word ``w`` of slot ``s`` holds bytes ``32w`` to ``32w+31`` of the slot's 256-byte aligned block. A response's payload flits are packed in pairs by their line's position in that block, so the words of one packet run from ``address[7:5]`` to ``(address + length - 1)[7:5]``, and a word with only one line received has undefined data in the other half. Words leave in order, and the partition holds ``wr_*`` unchanged while ``wr_ready`` is low.

``evt_*`` has no ready. An event of kind good or CRC error is offered with the packet's last word, on ``evt_slot`` equal to ``wr_slot``, and is taken in the cycle in which that word transfers. An event of kind gap or timeout is offered only in a cycle in which no last word is offered, and is taken in that cycle. Each slot sent on a plane gets exactly one event from it, unless the core is reset.
