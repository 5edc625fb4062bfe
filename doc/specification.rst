Regent-RQ specification
=======================

Regent-RQ is the read requester and reorder buffer for one host socket of the
memory-fabric NIC. It takes host reads of up to 4 KB, cuts them into 256-byte
packets, sprays the packets over four fabric planes, gathers the response flits
in a reorder buffer of 128 slots and returns the data to the host in the order
in which the reads were accepted. A plane that loses or corrupts a packet is
caught by its sequence numbers or by a timeout, and only the missing packet is
sent again, on another plane where one can take it.

The block is built in ASAP7 at 1.125 GHz. Everything that is visible at its
ports and registers is given in the page *Regent-RQ interface*, which you need
beside this one. This page explains how the block meets that interface, how
its sizes and margins follow from the data flow, how it is placed and
constrained, and how it is checked.

Levels and instances
--------------------

The top level ``regent_rq`` holds four instances of one hardened partition,
``rq_plane``, and the logic that the planes share.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Partition
     - ``rq_plane``
     - ``u_plane0`` to ``u_plane3``
     - 18,000 each
     - ``fakeregfile_128x64`` (sequence FIFO), two ``fakeregfile_64x64`` (ingress FIFO)
   * - Top
     - ``regent_rq``
     - one
     - 20,000
     - 16 ``fakeram7_64x256`` (reorder data), two ``fakeregfile_128x64`` (descriptor store)

The design holds about 92,000 cells and 30 macros. The cell counts in the
table are estimates. They are replaced by measured counts after the first
synthesis. The kit ships no usable model for these macros, so the project
writes its own behavioural models, and every macro is used only through its
wrapper (``rq_sram_64x256``, ``rq_rf_128x64``, ``rq_rf_64x64``). Clock gates
(``rq_clock_gate``, around ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``) and synchronizers (``rq_sync``) have wrappers too.

The sizing parameter ``SLOTS`` is the number of reorder slots, 64 to 128 with
128 planned. It was to be set once, after the first synthesis, to the value
that brings the total nearest to 92,000 cells, on the plan's estimate that 64
slots remove only about 300 cells. The first synthesis (ORFS, ASAP7) gave:

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - ``rq_plane``
     - ``regent_rq`` alone
     - All levels
   * - 128
     - 16,439
     - 37,154
     - 102,910
   * - 64
     - 16,439
     - 34,717
     - 100,473

64 slots remove 2,437 cells, not 300, and both totals lie 9 to 12% above
92,000. ``SLOTS`` stays at 128: 64 slots would halve the covered round trip
(to about 215 ns) to bring the count 2.6% closer, which would cut the design
to reach a size. The planned size is corrected to the measured 102,910 cells.
Slot fields stay 7 bits wide for every value of ``SLOTS``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - ``clk``
     - 0.889 ns
     - west edge
     - Core logic of both levels and every macro
   * - ``ring_clk``
     - 4.0 ns
     - west edge
     - Configuration ring, asynchronous to ``clk``

There are two modes. In ``func`` the scan enable is 0. In ``shift`` it is 1
and the tester drives both clocks at 10 ns. Scan chains never mix the two
clock domains.

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are active low.
Each is asserted asynchronously at the top's pin and released through a
two-stage ``rq_sync`` in its own domain. ASAP7 scan flops have no
asynchronous reset, so every register uses a synchronous reset taken from
these synchronizers. The partition receives both resets already
synchronized and registers them again before use. The section *Resets of one
domain* below states what each reset does alone.

Data flow
---------

Request path in the top
~~~~~~~~~~~~~~~~~~~~~~~

The host request register takes one read per transfer. The splitter cuts the
read at every 256-byte boundary of the address, one packet per cycle. Each
packet takes the slot at the tail of the window, and its descriptor (address,
length, plane, retries, tag, last-of-read flag, first and last host word) is
written into the descriptor store, two ``fakeregfile_128x64`` side by side
(128 entries of 128 bits, indexed by slot). The sprayer chooses the plane in
the same cycle, by deficit round robin. Each packet costs its flit count (the
header plus one flit for each 16-byte line it touches) times the unit u, and
each plane's quantum is 17 times its ``WEIGHT``. The unit is the smallest
nonzero ``WEIGHT`` among the enabled planes, or the largest divided by 16 and
rounded up where that is more. Where the smallest weight sets u, the lightest
plane pays for exactly one full packet per visit. The sixteenth keeps a visit
to at most 16 full packets, so that one plane cannot take the whole window,
and the shares follow the ratios of the weights. A visit ends once the
plane's deficit cannot pay for a full packet, and the remainder stays with
the plane. When a ring write changes u, every deficit is cleared and the
packet waiting in the splitter is costed in the new unit from the next cycle.
The splitter keeps the flit count and multiplies it by u every cycle, so the
sprayer's decision only compares. A plane is eligible only while its
partition raises ``req_ready``, its ``PLANE_ENABLE`` bit is set and its weight
is not zero. A new packet waits in the splitter until a plane is eligible, so
a read accepted while no plane is enabled waits until the ring enables one.

``host_req_ready`` is a register. It is low while a read is being split, and
it does not wait for free slots: the packets take slots in order, one at a
time, and a packet that finds no slot free waits for the next one. Slots are
therefore never left idle in front of a waiting read, which the workload's
rate depends on (see *Sizes and margins*). A
read of length 0 or above 4096 takes one slot, sends nothing, and completes at
once with error, even while no plane is eligible.

Request path in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition frames the packet as one header flit with its CRC-32 and sends
it when it holds a transmit credit. It pushes the slot, the send time, the
first line and the line count into the sequence FIFO (one
``fakeregfile_128x64``, 128 entries). The header carries the 32-bit plane
sequence number, which counts the requests on this plane, and the epoch that
the partition took at its last reset. The sequence number counts on through a
core reset alone and restarts at 0 only when both resets are asserted
together. A request cut off by a core reset leaves its number unused, so the
numbers sent on a plane are unique and increasing but need not be contiguous.
``req_ready`` is low while the partition has
no credit, its sequence FIFO is full, it is in reset, its settings have not
arrived, or it is in its quiet period.

Response path in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane returns its responses in the order of its requests, each as a header
followed by one payload flit for every line that the request touches. Every
flit is registered at the port, and its CRC-32 is checked in the next stage.

A header with a bad CRC is dropped, and so is every flit after it up to the
next ``sop``. The loss shows later as a gap or a timeout. A good header
whose epoch differs from the partition's own, or whose sequence number is not
one of the last 128 that the plane has sent, is stale, and its packet is
dropped in the same way. Every other good header pushes a header record
(the low 16 bits of the sequence number, line count and receive time) into
the header record queue beside the ingress FIFO, and its payload flits are
staged in the ingress FIFO (two ``fakeregfile_64x64`` side by side, 64
entries of 128 bits). A flit that arrives while the FIFO is empty bypasses it.

Matching happens at the output of the record queue, against the head of the
sequence FIFO, so the link never waits for it:

* A record whose sequence number equals the head's matches. The entry is
  popped, the round-trip sample updates ``RTT``, and the record takes the
  entry's slot. Its payload then leaves as 256-bit words on ``wr_*``, with
  the slot and word index taken from the record, never from the sequence
  FIFO, which has moved on.
* A record ahead of the head means that earlier packets were lost. The
  skipped entries are popped one per cycle and reported as gaps while the
  record and its payload wait, and the record then matches.
* A record behind the head, or outside the outstanding range, belongs to a
  packet that has already failed. Its payload is discarded at the FIFO
  output and its credits are returned.

The head entry times out when its age exceeds ``TIMEOUT``. It is then popped
and reported, but not while a record is waiting to match it. At the ports, a
response header that arrives up to ``TIMEOUT`` - 1 cycles after its request
header left is matched, and one that arrives ``TIMEOUT`` or more cycles after
it is timed out, unless an earlier record is still waiting. Only the record
at the record queue's output holds a timeout back, while it is being
classified or while it lies at or ahead of the head. A stale record being
discarded and the records queued behind the output do not.

Each plane has one ``evt_*`` port. The outcome of a packet (good, or CRC
error for any bad payload flit) travels with its last word, and it has
priority. A sequence FIFO entry that would be reported as a gap or a timeout
is popped only in a cycle in which no last word is offered. Each slot that
was sent on a plane therefore gets exactly one event from it.

The receiver holds 64 credits and returns one for every flit that leaves its
port register: a staged flit when it leaves the FIFO or its bypass, and a
header, a dropped flit or a stale flit as soon as it is checked. Staged flits
hold their credits, so neither the FIFO nor the record queue can overflow.

After a core reset the partition drops every received flit (returning its
credit) until one ``TIMEOUT`` period passes with no flit received. It then
stays in the dropping state until the next ``sop``, because a packet can have
begun in the quiet period. The section *Protocol models* shows the case that
needs this.

Write crossbar
~~~~~~~~~~~~~~

Word ``w`` of slot ``s`` lives in bank ``(w + s) mod 8``, in the bank's even
or odd macro by ``s[0]``, at row ``s[6:1]``. Each of the 16 macros is
single-ported and serves one access per cycle. A drain read always wins its
macro. Writes to one macro are granted by a priority that rotates among the
planes every cycle. A plane that loses keeps its word in the top's plane
register, and its partition sees ``wr_ready`` low in the next cycle. The
rotation by slot keeps four planes that run in step on different banks.

Window tracker, drain and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last word of a good packet, once written, registers a completion event,
which sets the slot's bit in the 128-bit completion map in the next cycle. A
packet that ends with error sets the bit and the slot's error bit together.

The head slot's descriptor is read ahead into a head register while the slot
waits, so that its tag, last-of-read flag and host word range are at hand.
This prefetch takes the descriptor store's read port before the reissue
search does. Each cycle the head check selects the head slot's bit, qualifies
it with the drain's state, and steps the head pointer. The drain's state is a
set of registers (a free credit, the sequencer idle, the prefetch loaded),
never the ``host_rsp_ready`` pin, so the check stays a 128:1 select, an AND
and a 7-bit increment.

The head check issues the pair read of the slot's first host word, and the
drain sequencer issues the others, one per cycle. Only the host words that
the packet touches are read. A pair read takes words ``2h`` and ``2h+1``,
which lie in two different banks, through the read mux into the drain
register beside the banks and on into the output FIFO at the pins. The read
mux runs along the macro rows: each column adds its two words (one for each
half of the host word) to one of two chains, from column 0 east and from
column 7 west, which meet at the drain register in the middle. Each crossing
between columns thus carries two 256-bit words, not those of every column
beyond it, which keeps the band routable. The FIFO
holds at least six 512-bit host words with their tag, last and error bits,
and its head register drives ``host_rsp_*``. Every pair read is issued only
against a free FIFO entry, counted per host word in a credit register that
drops at each issue and rises at each host transfer. Back-pressure from
``host_rsp_ready`` therefore never loses a word, however long it lasts. Words
of an error slot are read as zero.

A slot is free again in the cycle that issues its final pair read, and a
one-word slot in the cycle after its head check, which keeps the free count
off the head check's path. The tail may hand the slot out in that same cycle.
This is safe because the old packet's last read reaches the macros in the
next cycle, while a new packet must cross the partition and the fabric before
it writes the slot or sets its bit.

Pending-reissue map and the candidate rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gap, a timeout or a CRC error sets the slot's bit in the 128-bit
pending-reissue map. All four planes can report in the same cycle, so no event
is lost and no event needs a ready. A find-first search takes the lowest
pending slot whenever the reissue is idle and the descriptor store's read port
is free. The reissue reads the descriptor and stages the packet.

If the packet's retry count has reached ``RETRY_LIMIT``, or no plane is a
candidate, it completes with error. The candidates are the planes that are
enabled on the ring and have a nonzero weight. Each cycle the reissue chooses,
in round-robin order, among the candidates whose ``req_ready`` is high. The
failed plane is left out while another candidate exists. If no allowed plane
is ready for 2048 cycles, the failed plane is allowed too, and if none is
ready for another 2048 cycles, the attempt counts as a retry. The retry limit
then ends it with error, or the wait starts again. When the packet is sent,
its retry count and plane are written back to the descriptor.

The retry count is the reissues sent plus these 4,096-cycle wait-outs, and it
is compared with ``RETRY_LIMIT`` at each failure and at each wait-out. With
one failure and no plane ready, a ``RETRY_LIMIT`` of 1, 2 or 3 ends the packet
after 1, 2 or 3 wait-outs. A waiting reissue also ends with error as soon as
a new ``RETRY_LIMIT`` or candidate set makes it so.

A staged reissue goes ahead of a new packet only in a cycle in which one of
its allowed planes is ready. A plane that has stopped (``req_ready`` stuck
low) therefore holds a staged reissue for at most 2048 cycles before the
failed plane may take it, and new packets keep flowing on the working planes
meanwhile.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a 32-bit word bus with a valid bit on ``ring_clk``. It enters on
the west edge, passes the top's node, then ``u_plane0`` to ``u_plane3`` from
west to east, and returns to ``ring_out_*`` on the west edge. Plane nodes hold
the weight, the timeout, the readable round trip, the error counters and the
epoch. The top's node holds the retry limit and the enable mask. Settings
cross to ``clk`` as held data, loaded on a synchronized toggle, and status
crosses back the same way. A node toggles once when its reset is released,
and the core side asks for its settings again when the core reset is
released, so the core always acts on what a ring read returns. The sprayer
stays idle until the settings have arrived.

Pipeline and latency
--------------------

The bound is 13 cycles from a packet's last flit at its plane port to its
first host word, once all earlier packets are complete and nothing contends.
The path takes 11 register edges, which leaves two cycles spare.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 1
     - Link port register
     - partition
   * - 2
     - CRC check, FIFO write or bypass register
     - partition
   * - 3
     - Word register (last word complete, outcome known)
     - partition
   * - 4
     - ``wr_*`` and ``evt_*`` output registers
     - partition
   * - 5
     - Plane register in the crossbar
     - top
   * - 6
     - Bank write, completion event registered
     - top
   * - 7
     - Completion bit set
     - top
   * - 8
     - Head check, head pointer and read address registered
     - top
   * - 9
     - Macro read and read mux
     - top
   * - 10
     - Drain register beside the banks
     - top
   * - 11
     - Output FIFO head register at the pins, driving ``host_rsp_*``
     - top

The testbench measures the figure in its latency run.

Sizes and margins
-----------------

Throughput
   A full packet is a header and 16 payload flits, so one link returns one
   packet every 17 cycles and four planes return 4 packets every 17 cycles
   (0.235 a cycle, or 1,000 packets in 4,250 cycles). A full packet is four
   host words and the drain moves one host word a cycle, so the host port can
   take 0.25 packets a cycle. At full rate the drain is busy 16 cycles in 17.
   The head check waits for the next slot's descriptor, which the prefetch
   takes two cycles to read after each check, so packets of one or two host
   words drain at one packet every three cycles.

Plane register
   A plane makes one 256-bit word from two flits, so it offers a word at most
   every second cycle, and ``wr_ready`` is registered, so the plane register
   takes at most one word every second cycle. A packet's eight words need 16
   of its 17 cycles, which leaves one cycle a packet for a lost write. The
   ingress FIFO fills with 16 flits in 17 cycles and drains at one flit a
   cycle, so a plane recovers a lost cycle within the packet.

Bank accesses
   Writes arrive at 4 x 8 words every 17 cycles, 1.88 a cycle, and the drain
   reads 2 words in 16 of 17 cycles, 1.88 a cycle. That is 3.8 of the 16
   macro accesses available each cycle, and 0.47 a cycle for each bank of two
   macros.

Slot coverage
   At full rate a slot is held for 128 / (4/17) = 544 cycles. The plan
   allowed about 33 of them outside the fabric round trip. The design spends
   30, measured in the workload with scratch probes at a 520-cycle round
   trip: 3 from the slot's allocation to the header at the plane port, 16
   while the payload flits arrive after the header, 7 from the last flit to
   the completion event, 1 to the head check, and 3 from the head check to
   the drain's final read, which frees the slot. The 128 slots therefore
   cover a round trip of 544 - 30 = 514 cycles (457 ns), and 64 slots cover
   272 - 30 = 242 cycles (215 ns). Above that the rate falls with the round
   trip: the workload measured 4,297 cycles per 1,000 packets at 520 cycles
   and 4,375 at 530. The testbench's workload uses 454 ns (511 cycles), so
   the margin is about 3 cycles of round trip. The rate depends on every
   slot being in use, which is why ``host_req_ready`` does not reserve slots
   for a whole read.

   The rate and the covered round trip hold for any equal weights, because
   the lightest plane's quantum is always one full packet. At the workload's
   511-cycle round trip, equal weights of 1 to 255 all give 4,250 cycles per
   1,000 packets (*Workload rate at the 454 ns round trip* in the run
   records). Unequal weights send more packets to the heavier planes, and the
   plane with the largest share sets the rate: weights of 1, 2, 3 and 4 give
   6,800 cycles, one full packet every 17 cycles on the plane that carries
   four tenths of them.

Output FIFO depth
   A credit is taken by the head check or the sequencer in the cycle that
   ends at edge 8. The word reaches the FIFO's head register at edge 11, the
   host can take it at edge 12, and the credit is back in the register at
   that edge, ready for an issue that ends at edge 13. The loop is 5 cycles,
   so 5 credits sustain one word a cycle, which the drain needs 16 cycles in
   17. The sixth entry is margin. It absorbs a one-cycle drop of
   ``host_rsp_ready`` without a bubble, or one more register in the loop if
   timing closure needs it.

Header record queue depth
   Every record stays until its packet's last payload flit leaves the FIFO,
   and every packet has at least one payload flit. Packets arrive whole, so at
   most one record lacks a staged flit, the newest one, and its header could
   only be sent while fewer than 64 flits were staged. The queue therefore
   never holds more than 64 records, and it is 64 deep. Stale packets count,
   since their flits hold credits until they are discarded at the output.

Band and column channels
   The top's wires are counted at five cuts, and each cut's demand is held to
   about 75% of its capacity after the global router's layer adjustments
   (M2 0.45, M3 0.35, M4 0.15, M5 to M7 0.10, as the table was counted; the
   flow now leaves M4 0.10 and M5 to M7 0.05 free, which adds about 6% to
   those layers' capacity, so the table's use figures are upper bounds; see
   *regent_rq global route 7*). Capacity counts the tracks of
   each layer across the cut less the power straps on that layer and their
   spacing: M5 2% in the band and 5% over the macros, M6 6%, and M7 25%. The
   table gives the figures for the floorplan below, whose band is 83.16 um
   tall and whose macro rows stand 11.52 um apart.

   .. list-table::
      :header-rows: 1

      * - Cut
        - Demand
        - Capacity by layer after adjustment
        - Use
      * - Band, north to south over ``u_plane1`` (east-west wires)
        - 1,800: four plane buses of about 267 bits, the 512-bit read
          chains and the control
        - M4 1,075 to 1,473, M6 1,097, and M2 1,173 shared with the cells'
          pins
        - 70% to 83% on M4 and M6, 54% to 62% with M2
      * - Mouth of a column channel, 18 um at the lower row's south edge
        - 521: the lower macro's pins
        - M3 325, M5 330, M7 190
        - 62%
      * - Over a lower macro, 33.25 um (north-south wires)
        - 521: the upper macro's pins
        - M5 592, M7 352
        - 55%
      * - From the channel east onto a column, beside the upper macro and
          across the row gap
        - 521: the upper macro's pins
        - M6 617 over the upper macro, and M2 162, M4 204, M6 152 in the gap
        - 46%
      * - Host spine at the south edge, 60 um
        - 662 host pins at two tracks a pin
        - M5 625, M7 353 clear of the straps
        - 68%

   The band's M4 figure depends on how the rails' via stacks are counted.
   Each M5 strap pair meets the M2 rails of every row through a stack whose
   M4 landing breaks one or two of the row's 5.6 M4 tracks. The lower figure
   counts those tracks as lost, while the higher one lets a wire jog round
   the stacks, which stand 10.8 um apart. The core's M5 and M6 straps are
   10.8 um apart rather than 5.4 um for this reason, and the macros get M5
   straps of their own every 5.4 um.

   A column of two reorder macros has 1,042 signal pins on M4 at its west
   edge. Were all of them to leave through the channel's mouth, they would
   need 123% of it, which is what an earlier floorplan without the gap did:
   its global route kept 108 edges over capacity at the mouths and the
   detailed route sent about 250 nets round at over three times their
   length. The upper macro's wires therefore leave the channel east, over
   their own macro on M6 or through the row gap on M4 and M2, and run south
   over the lower macro on M5 and M7, which the macros (blocked on M1 to M4
   only) leave free. The bank logic below each column, the write muxes and
   the column's read stage, then takes the wires over the column's whole
   width instead of at the mouth alone. Over the partitions the top has only
   M7, which carries the power straps and no signal.

Host pins
   The host ports have 662 pins (130 for requests, 532 for responses) in the
   60 um spine. At two tracks a pin, M5 holds 625 and M7 468, so the host pins
   use both layers. Each plane has 327 link pins under its 80 um partition,
   which fit on one layer. The south edge carries 1,970 pins in all.

Partition macro column
   The sequence FIFO macro is 8.36 x 33.6 um and each ingress FIFO macro
   8.36 x 28 um. Stacked in one column the three need 89.6 um plus halos on
   an 81 um core edge. With the two ingress macros side by side under the
   sequence FIFO the column is 33.6 + 4 + 28 = 65.6 um tall with both halos.
   The ingress macros stand 8 um apart, so that the east macro's 208 pins on
   its west edge face a channel of rows rather than the west macro, and the
   pair is 24.7 um wide.

SRAM power (estimates)
   The requirements give 4 mW for a 64x256 macro, 3 mW for a two-port 128x64
   and 2 mW for a two-port 64x64. The top's macros draw 16 x 4 + 2 x 3 = 70
   mW, each partition's 3 + 2 x 2 = 7 mW, and the block's 98 mW. The 16
   reorder macros put 64 mW on their region of 410 x 93.6 um, about 1.7
   W/mm2. All of these figures are estimates.

IR drop
   The limit of 3% per rail is shared out because the drops of the two levels
   add: 1% for the partition and 2% for the top. The top is fed at VDD and VSS
   bumps on a 50 um pitch. Each bump is modelled as source points along the
   M9 straps under a 16 um pad. The partitions draw about 4.8 W/mm2, and
   their M6 supply pins take the current to the top's M7 straps, so the M7
   pitch over them decides much of the top's drop. With 2 um M8 and M9 straps
   (M8 every 6.0 um and M9 every 6.25 um a net) and M7 straps of both nets
   every 5.4 um, copies of an earlier route read 1.62% on VDD and 1.78% on
   VSS (IR study 1 in the run records). These figures are estimates.

Cell counts and outline
   The partition's outline is fixed at RTL freeze from 54% utilization of the
   measured cell and macro area. The RTL froze at commit 38bf69e. Its
   partition floorplan holds 2,782.9 um2 of cells and 749.1 um2 of macros,
   so 54% needs a core of 80.87 x 80.87 um and a die of 83.03 x 83.03 um,
   83.16 um on the 0.27 um row grid, which is the partition's outline. The
   top's width follows from its floorplan: four partitions, the 10, 60 and
   10 um gaps on the 0.432 um grid, and 5 um at each edge, 423.792 um in all.
   Its height, 280.8 um, gives an aspect of 1.51. The partition figures come
   from ``make check-targets`` (utilization) on the partition's floorplan.

Scan and clock trees
--------------------

Every flop is a scan flop (``SDFHx1``, whose only output is ``QN``, so a
chain inverts at each stage). The flow swaps the flops after the floorplan
and stitches one chain per clock by location after global placement, with
each synchronizer's first stage followed by its second, so no chain ends on
a first stage. The partition has two chains, ``clk`` on ``scan_in[0]`` to
``scan_out[0]`` and ``ring_clk`` on ``scan_in[1]`` to ``scan_out[1]``. The
top threads its ``ring_clk`` chain through the four partitions' ring chains
from west to east, and hands each partition's ``clk`` chain a top-level port
pair of its own, so the top has six chains. The scan pins lie on the west
edge, up to 400 um from a partition, so each partition's ``clk`` chain takes
two top flops of the top's ``clk`` chain: a head flop near its ``scan_in``
pin and a tail flop midway between the partition and its ``scan_out`` pin.
Each of these flops drives the long scan wire through a buffer of its own,
apart from its functional loads. Clock gates are ``ICGx1`` with their test
enable on ``scan_en``. After global placement each clock gate is moved to
the median of the registers that it clocks. The placer would otherwise pull
every gate toward the logic of its enable: in the partition the 64 entry
gates of the header record queue stood round its write address decoder,
each 18.5 um on average from its registers, whose 37 bits spread over 60 to
90 um, and the 64 gated trees all left one spot.

The clock trees use ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, sized for
wires on M5. In the partition the three register-file macros hang on the
same tree as the flops. In the top each reorder and descriptor macro clock
pin gets a ``BUFx4`` of its own before the tree is built, which makes the pin
a register sink of the tree. Left to itself, the tree builder puts macros on
a separate macro tree that clocks them well ahead of the registers around
them. The partitions' clock pins are balanced against the mean clock
arrival at the partition's registers after its pin, which the partition's
abstract writes beside its Liberty views, since the partition's port budgets
count from that mean as the top's count from its own.

The top's tree builder alone put the partitions, the clock gates and the macro
clock buffers on one H-tree and the ungated registers on another, and delayed
the second to meet the first, so the top's registers were clocked 554 to
785 ps after the pin at SS on floorplan 2. The top therefore builds its upper
levels itself before the tree builder runs, and the tree builder grows only
the nets below them:

* A partition branch runs from a root buffer at the west-edge ``clk`` pin
  along the band's foot to the middle of the four partitions' clock pins,
  splits into two arms and drops down each channel to a pin, with hops of at
  most 130 um, so every pin sees the same stages and nearly the same wire.
* A second root buffer feeds the top's trunk, a chain to the middle of the
  band and an H-tree of three levels to eight leaf points, with hops of at
  most 90 um. Each leaf drives tap buffers, each over at most 160 of its
  nearest registers and macro clock buffers.
* Each clock gate is cloned beside its registers: its loads go to their
  nearest leaves, and each leaf's share is split into groups of at most 12 along the scan chain,
  each on a copy of the gate (``ICGx4``, LVT like the clock buffers) at the group's centre that drives
  the group's clock pins directly. The copies' clock pins go to taps of their
  own, which the tree builder builds as it builds the register taps. A gate
  that stood above a gated net of the tree builder's, one or two trunk levels
  up, took its clock about 260 ps before its registers, and the paths to its
  enable lost that time (placement 12); a gate with its own subtree below it
  at a tap's level still took its clock 170 ps early.
* ``CLOCK_SKEW`` can give registers taps of their own and a later clock. It
  is empty: 60 ps and 25 ps on the host response registers (``host_rsp_data``,
  ``head_flags``), whose enable comes from ``host_rsp_ready`` with 445 ps of
  the period spent outside and fans out to 530 registers, added about 3,100
  and 2,500 hold buffers after the tree.
* After the tree, buffers in front of the early roots bring each tap's mean
  register arrival, less its ``CLOCK_SKEW`` offset, to the latest one's, and the side
  whose registers are early (the partitions' registers arrive, on the mean,
  the mean insertion delay that the partition's abstract gives after their
  pin) gets buffers at its root. Clock tree 3 as first built took the latest
  arrival, the view's 281 ps clock tree path, in place of the mean (270 ps).
* The ring clock is built the same way: the partitions' ``ring_clk`` pins on
  a branch of their own from a root buffer at the west-edge ``ring_clk`` pin,
  3 um above ``clk``'s along the band's foot, and the top's ring registers
  behind a root buffer of their own, whose net the tree builder grows. After
  the tree, delay buffers at the early side's root bring the partitions'
  ring registers (pin arrival plus the mean ``ring_clk`` insertion that the
  abstract writes) and the top's ring registers to the same mean. Left to
  the tree builder, the four pins had shared one net across the band and
  taken the clock 118 ps late against the top's ring registers at FF
  (clock tree 5 in the run records).

On placement 10 (``regent_rq clock tree 3`` in the run records), with clock
wires estimated on M5 at SS, the four partition pins arrive within 2.6 ps of
one another at 269 ps, so the partitions' registers come at 446 to 551 ps by
the view's 178 to 281 ps, and the top's registers at 512 to 615 ps (mean
557 ps). The top's insertion delay is set by the partitions: 269 ps of branch
over 400 um of the die plus the partition's own 281 ps. An insertion delay
near 350 ps needs the partition's own tree to come down, since it carries
25 delay buffers of its own to balance its 75 gated nets against its free
registers. These figures are placement estimates.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 83.16 x 83.16 um. Its link pins lie on the south edge in the
order of the top's die pins above which the partition sits. The request,
crossbar, event and weight pins lie on the north edge, toward the banks.
Clocks, resets, scan inputs and the ring input are on the west edge, and the
scan and ring outputs on the east edge, so the ring chains from west to east.
The three macros stand at the east edge in R0 with their pins facing west
into the logic and a 2 um halo: the sequence FIFO on top and the two ingress
FIFO macros side by side below it, 8 um apart. Routing uses M1 to M6.

Top
~~~

The top is 423.792 x 280.8 um (3:2 within 1%), with its long side on the
south edge. The floorplan check (``make check-floorplan LEVEL=regent_rq``)
holds the aspect to 1.47 to 1.53, the band to 80 to 86 um and the gap
between the macro rows to at least 10 um.

* The four partitions sit against the south edge, 4.32 um above it, all in
  R0, at x = 5.184, 98.496, 241.92 and 335.232 um on the 0.432 um grid.
  The channels between ``u_plane0`` and ``u_plane1`` and between
  ``u_plane2`` and ``u_plane3`` are 10.152 um wide (the limit is 12 um),
  and the east margin is 5.4 um. The buffer on each link port stands in
  the strip under its partition, at its die pin's x: after global placement
  ``link_buffers.tcl`` moves it there, since the placer left some at the
  spine's foot and their wires overflowed the strip.
* The host spine, 60.264 um wide, lies between ``u_plane1`` and ``u_plane2``.
  The host port registers and the output FIFO stand at its foot, and the
  descriptor store, the splitter and the sprayer at its head.
* A band of 83.16 um above the partitions holds the four plane registers,
  the write muxes, the window tracker, the reissue and the drain. The
  placement density of 0.35 spreads its logic over the band's height
  rather than packing it under the macro rows.
* The 16 reorder macros fill the north part in two rows of eight columns,
  one column a bank, with the even-slot macro in the lower row and the
  odd-slot macro in the upper row. All are R0 with their pins on their west
  edge. Each macro's clock pin, at its north-west corner, gets a ``BUFx4``
  2 um west of it before the tree is built, in the channel, so that no
  clock wire runs from the band up the channel to a lower-row macro. An
  18 um channel lies west of each column, and the rows stand
  11.52 um apart. Both the channels and the gap are kept free of cells by
  soft blockages, so that placement puts no logic there and repair can
  still put buffers there. Eight columns of 33.25 um with their channels
  take 410 um of the core's 421.6 um.
* The wide ports leave on the south edge in this order from west to east:
  plane 0, plane 1, host request, host response, plane 2, plane 3. The host
  pins use M5 and M7. Clocks, resets, scan and the ring are on the west
  edge.

The heights add up as 4.32 + 83.16 + 83.16 + 46.8 + 11.52 + 46.8 = 275.76 um,
which leaves 5.04 um of north margin. Over each upper macro the margin has
no cell rows, since its rails would be fed only from the channels beside the
macro. Routing uses M1 to M7.

Power grids
-----------

The partition has M1 and M2 rails under the cell rows, M5 and M6 straps, and
its supply pins on M6. The top meets those pins from M7.

The top has M1 and M2 rails under its cell rows, tied through via stacks to
M5 straps 0.12 um wide (a VDD and a VSS strap every 10.8 um), which meet M6
straps 0.288 um wide at the same pitch. Above them lie M7 straps 0.544 um
wide, a VDD and a VSS strap side by side every 5.4 um, which feed the
partitions' M6 pins. A mesh of 2 um straps on M8 (every 6.0 um for each net)
and M9 (every 6.25 um for each net) is fed at the bumps described under
*IR drop*. Each pair of adjacent layers is joined where their straps of one
net cross, and no strap skips a layer. The reorder macros' M4 supply pins
meet M5 straps of their own, every 5.4 um over each macro and its halo,
which join M6. The two descriptor macros draw about 9 mW each on 8.36 um of
width, so their own grid has M5 and M6 straps every 2.7 um, joined to M7.
Their halos cut the spine's cell rows beside them into segments 9 to
11.5 um long, which the core's 10.8 um straps reach only at one end, so a
VDD and VSS pair of M5 straps runs on each side of each descriptor macro
from the macro down to the partitions' top edge. pdngen cannot limit a
strap to part of the core, so ``pdn.tcl`` draws these pairs itself and
pdngen joins them to the rails and to M6. The partitions' halo also cuts the
core's M6 pair at y = 88 um over each partition, which left the first rows
above a partition fed through 9 um of M5 from the next M6 pair, so
``pdn.tcl`` draws an M6 pair just above each partition's halo, as wide and as
far apart as the core's, from one side of the halo to the other. It takes
12 of the band's M6 tracks. The top uses M8 and M9 for power only.

About a quarter of the host pins on M7 lie under an M7 strap pair. The strap
starts at the core's edge, 1.08 um in, so such a pin's wire turns onto M6
below it, where the first M6 strap is 1.6 um in.

Constraints
-----------

Constraints are written per mode (``func`` and ``shift``) and arranged by
clock and interface. One partition SDC serves all four instances.

* Port delays count from the mean clock arrival at the registers
  (``at_mean_arrival``).
* The top's port budgets are 0.310 ns for the plane links, 0.445 ns for the
  host ports and 1.6 ns for the ring. Inside, a plane input then has
  889 - 310 - 27 = 552 ps to its first register and a host input 417 ps.
* Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV derates,
  early and late, on cells and nets, and 10% on macros that have only a
  typical view.
* Crossings between ``clk`` and ``ring_clk`` carry
  ``set_max_delay -ignore_clock_latency`` of one core period and
  ``set_false_path -hold``. Every crossing goes through ``rq_sync`` or
  through held data behind a synchronized toggle.
* There are no multicycle paths.

The partition's budgets start from a split of each top-level path between
the levels and are rebudgeted once from the worst instance's flat figures.
The page *Partition port budgets* records each port's budget before and after
that rebudget.

Resets of one domain
--------------------

Core reset alone (``rst_n``)
   The core logic of the top and of all four partitions returns to reset two
   ``clk`` cycles after the pin falls. Every read in flight is abandoned and
   returns no host word. ``host_req_ready``, ``host_rsp_valid``, every
   ``planeN_tx_valid`` and every ``planeN_link_up`` are low throughout, and
   flits that arrive are dropped without a credit. Each plane's ring node
   counts the reset in ``EPOCH``.

   When the reset ends, each partition takes its settings and the new epoch,
   raises ``link_up``, returns its 64 receive credits and counts its transmit
   credits from zero as the fabric returns them. It then waits out the quiet
   period and drops flits until the next ``sop``. Its sequence numbers count
   on from where they stood before the reset. Responses to requests made
   before the reset carry a sequence number behind the new head, and most
   carry the old epoch too, so they are dropped as stale if they arrive within
   2^32 cycles of their request. ``host_req_ready``
   rises once the top has its settings and all four partitions have their
   settings and epoch and have left the quiet period (each partition's
   ``req_open``), whether or not their planes hold transmit credits. A read
   offered in the first cycle after that is taken.
   The ring domain keeps running, and its registers are unchanged.

Ring reset alone (``ring_rst_n``)
   Every ring register except ``EPOCH`` returns to its reset value. The
   ring ports take no word and send none while the ring domain is in reset,
   and a word held in a node is lost. When the reset ends, every node sends
   its settings to the core, which then acts on the reset values. Traffic on
   the links and the host ports goes on throughout, and the core keeps the
   epoch that it took at its own last reset. A ring access in the first
   ring cycle after the reset ends is served.

   ``EPOCH`` keeps its count through a ring reset alone, because a count
   that restarted at zero would let the next core reset give a plane an
   epoch that it has already used. It is cleared only while both resets are
   asserted at the same time. The section *Protocol models* shows the case.

Both resets together
   The whole block starts from reset. The fabric port is reset too, so that
   no response from before the reset is delivered.

Verification
------------

The specification and the reference model come before the RTL. The reference
model (``model/regent_rq_ref.py``) gives the expected host words of every
read from the addresses, lengths and faults that a test uses. The
self-checking testbench is written from this page and the interface page by
someone other than the RTL's author. It drives four plane models (credits
with ``link_up`` start-up, a 64-flit receive buffer, a set round trip, loss,
CRC corruption of header or payload, late delivery, and a plane that stops
returning credits), a host model with scripted or random
``host_rsp_ready``, and a ring master. It checks every host word against the
reference model and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - All planes full at a 454 ns round trip, host ready high. Prints
       ``FIGURE cycles_per_1000_packets`` (goal at most 4250) and gives the
       activity for power.
   * - ``test=latency``
     - One packet at a time over 16 layouts, printing ``FIGURE
       latency_cycles`` (goal at most 13), then the rate at 400 ns and 470 ns
       round trips.
   * - ``test=errors``
     - Header and payload CRC errors, losses, stale late responses, the retry
       limit, five header errors and two stale packets followed by 1,000
       packets, a burst loss of 40 whose first packet after the loss has a bad
       payload CRC, a gap or timeout against a last word, and responses that
       match no request, at idle and with responses held in the fabric.
   * - ``test=planes``
     - A plane disabled by ``PLANE_ENABLE`` or at weight 0, the mask 0001
       with an error on plane 0, the mask changed in mid-traffic, planes that
       stop returning credits, and no plane left for a reissue.
   * - ``test=backpressure``
     - ``host_rsp_ready`` low for 1 to 5 cycles at each word position, random
       at 50%, and low until the window fills.
   * - ``test=reads``
     - Short and unaligned reads (32 bytes at 0x1F0, 16 bytes at 0x108), bad
       lengths, 16-byte packets among full ones, random lengths, and full
       packets at weight 1 sent to the planes in turn.
   * - ``test=window``
     - Every slot in use, timers lowered with the window full, and the window
       refilled at full rate.
   * - ``test=core_reset``
     - ``rst_n`` alone with 100 packets in flight, after an even and an odd
       number of weight writes, responses delayed across the reset by three
       timeouts, and a read in the first cycle after the reset.
   * - ``test=ring_reset``
     - Ring word format, ring reads and writes in mid-traffic, ``ring_rst_n``
       alone in mid-traffic, and a ring access in the first ring cycle after
       it.
   * - ``test=mixed``
     - Random traffic with random faults and settings, two seeds.
   * - ``test=ready_without_credit,small_weights,alias_epoch,alias_sequence,weight_change``
     - Five directed cases in one run, each from both resets together:
       ``host_req_ready`` after a core reset and at power-up while plane 3's
       fabric returns no credit (also with plane 3 disabled or at weight 0);
       request headers at weight 1 and at weights 1, 2, 3 and 4 against the
       reset weights, with each plane's share; a response held across 16 core
       resets; a response held until its plane's sequence number comes round
       again after 65,536 requests; ``WEIGHT`` writes in a stream of full
       packets that move the sprayer's unit between 255, 16 and 1, after each
       of which no plane may take more packets in a row than its weights
       allow and no packet may wait in the splitter over 16 cycles with a
       slot free.

The page *Regent-RQ design review* maps every review finding and every
decided case to the run that covers it. Beside the testbench, the project
runs a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, flat timing
across both levels in all four contexts, and the floorplan check of
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers. The ``signoff`` command judges the rest.

Protocol models
---------------

The reorder and replay rules are a main job of this block, so two small
Murphi models check them, at the smallest size at which requests collide.
``make model`` runs them outside CI. It
needs the ``rumur`` package, compiles each verifier with ``-O2 -mcx16``, runs
it with two threads and fails on any error, on a time-out of 300 s, or when
``rumur`` is missing. Idle fields are undefined so that states that differ
only in dead values are one state.

Model of the messages
~~~~~~~~~~~~~~~~~~~~~

``model/murphi/plane_messages.m`` has two planes, two slots, three host reads
of one packet each, and a retry limit of 1. It holds the fabric of each
plane (an ordered queue of two packets, with loss, bad header CRC and bad
payload CRC), the partition's receive path (the check stage, the header
record queue with its staged payload, matching at the queue output, gaps,
timeouts, stale discards, the quiet period and the dropping state), the
``EPOCH`` count in each ring node with its rules for the two resets, and the
top (slots, the pending-reissue map with find-first, the reissue with both
waits, new packets, and the in-order drain). It checks:

* that any message a state does not expect is an error: a failure or word
  for a slot that the reporting plane does not hold, a payload flit without
  a header, a header before the previous packet is complete, a response
  ahead of every request sent, and two events on one plane's ``evt`` port at
  once;
* ownership: a sent slot is held by exactly one request (a sequence FIFO
  entry or a matched record), on the plane that it was sent on, and a failed
  slot by the reissue alone;
* data and order: the host gets each read once, in order, with the data of
  that read unless it ended with error;
* credits: every staged flit holds a receive credit;
* deadlock: from every state the host can still get every read or see it
  abandoned by a core reset.

The model leaves out the following, on purpose:

* A response has one payload flit, so the ingress FIFO is folded into the
  records. Packets of more flits are covered by the testbench.
* Credits return without wire delay, and the transmit credit stands as a free
  entry of the fabric's queue. Credits counted back to 64 after a core reset
  are a testbench check.
* Time is not modelled. A timeout may strike a lost packet at any time, and
  at most once strike a packet whose response is still coming. The reissue
  waits run out at any moment in which no allowed plane is ready. The
  one-pop-per-cycle limit behind the third decided case is a testbench case
  (a burst loss of 40).
* Deficit round robin is a free choice among the eligible planes, and the
  settings crossing is not modelled.
* Each reset is one step. A ring reset taken while the core is in reset
  stands for every overlap of the two resets, and it clears ``EPOCH`` and
  resets the fabric port. A ring reset alone changes nothing that the model
  holds. Resets so close together that the core and ring domains disagree
  on whether they overlapped are not modelled.
* Sequence numbers and epochs do not wrap, and the sequence number restarts
  at each core reset, where the block's counts on. A stale response is
  therefore told apart by its epoch in the model and by its sequence number
  in the block. The block takes a stale response for a new one only after
  2^32 more request headers have left on its plane (see the interface,
  *Outcome where requests meet*).

Model of the top pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/top_pipeline.m`` advances the top one clock cycle per step,
with every register taking its next value from the values at the start of
the cycle. It has two planes, two slots, two host words (four 256-bit words)
a slot in four macros at ``(w + s) mod 4``, and three reads touching the
first host word, both, and the second. The output FIFO has two credits, so
that the credit stall is reached with so few words, and the reissue waits
are one cycle each. It holds the plane registers with ``wr_ready``, the
macro arbitration, the completion and error maps, the pending-reissue map,
the head pointer, the head descriptor prefetch, the drain sequencer, the
read address, macro output and drain registers, the FIFO credits and count,
the descriptor store's read and write ports, the reissue with its waits and
candidates, the splitter and sprayer, the host request register and
``host_req_ready``, and the enable mask. Each plane is modelled by its ports:
it takes packets while it has not stopped, offers each packet's words in
order and held until taken, reports the outcome with the last word, and may
report a gap or timeout for the oldest unmatched packet in any cycle with no
last word offered.

The only stalls and bypasses are those stated in this page: the drain read
wins its macros, a losing write stays in the plane register, the head check
waits for a credit, an idle sequencer and a loaded prefetch, the prefetch
takes the read port before the reissue, and a reissue goes ahead of a new
packet only while one of its allowed planes is ready. Two planes writing one
macro are granted in any order, which covers every order that the rotation
can give.

It checks ownership (each outstanding slot has exactly one token on its
plane: a queued packet, a streaming packet, a last word or an event, and the
completion and reissue bits match the slot's state), that a word written
carries its slot's read, that no macro has two accesses in a cycle, that no
word is read before it is written or written in the cycle of its slot's
final read, that the FIFO never overflows and the credits account for every
entry and read in flight, and that host words arrive in order with the
right data. With the host and planes moving as soon as they can, it also
checks that a host word is always on its way until every read is done. That
rules out deadlock, because the words are finite. With their timing free the
liveness proof takes too long, so that configuration checks safety only.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run of ``make model``
     - Configuration
     - States
     - Time (2 threads)
   * - ``messages``
     - 1 loss, 1 CRC error, 1 early timeout, 1 stopped plane, 1 core reset,
       1 ring reset
     - 2,625,662
     - 110 to 115 s
   * - ``messages_resets``
     - 2 core resets, 1 ring reset, 1 early timeout, no faults
     - 82,852
     - 3 s
   * - ``pipeline``
     - Free timing, 1 enable write, 1 stopped plane, safety only
     - 630,593
     - 115 to 122 s
   * - ``pipeline_eager``
     - Host and planes as soon as they can, with liveness
     - 41,026
     - 23 to 27 s

The times are from runs on a machine shared with other jobs, and a whole
``make model`` took 5 min 25 s including compilation. Every run passes. Each
model was also seen to fail on a copy with a seeded bug, and the copies were
not kept. With two threads the number of states searched before an error is
found changes from run to run. The rows of the messages model give the range
over five runs, and those of the pipeline model one run.

.. list-table::
   :header-rows: 1

   * - Seeded bug
     - Model
     - Result
   * - Epoch not compared
     - messages
     - A response from before a core reset is matched as a new one, 326 to
       3,219 states
   * - ``EPOCH`` cleared by a ring reset alone
     - messages_resets
     - A response from before the second core reset is matched as a new one,
       2,163 to 8,211 states
   * - Fabric port not reset with both resets
     - messages
     - A response from before the resets is matched as a new one, 1,662 to
       7,179 states
   * - Timeout pop while a last word is offered
     - messages
     - Two events on ``evt`` in one cycle, 1,730 to 3,123 states
   * - Quiet period ends without the dropping state
     - messages
     - Payload flit without a header, 224 to 3,060 states
   * - Sequencer issues without a credit
     - pipeline
     - Credit count below zero, 4,766 states
   * - Drain read does not win its macro
     - pipeline
     - Two accesses to one macro, 4,385 states
   * - Prefetch while any slot is in use, not only the window
     - pipeline
     - Head descriptor read before it was written, 4,848 states

Counterexamples and what the design does about them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset repeats an epoch
   A core reset raises ``EPOCH`` to 1. In the first version of the design a
   ring reset cleared ``EPOCH``, during that core reset or at any time before
   the next one, and the core then took 0 (or later 1 again). A response
   from before the reset carries the same epoch and sequence number as a new
   request and matches it, so the host could get another read's data. The
   model failed in 6,473 states. The design now answers it in the ring node.
   A ring reset alone keeps ``EPOCH``. A core reset that overlaps a ring
   reset is not counted, ``EPOCH`` is cleared, and the fabric port is reset
   with both resets, so no response from before them is left to match. The
   model has this rule, and both runs pass. ``messages_resets`` covers a
   ring reset between two core resets and ``messages`` one during a core
   reset. Copies that clear ``EPOCH`` on a ring reset alone or leave out the
   fabric reset fail again, as the table of seeded bugs shows.

A fabric that stops in the middle of a packet
   A header matches, which pops its sequence entry, and the fabric then
   stops before the payload. No timeout covers a matched packet, so its slot
   never completes and the window stops. The design relies on the fabric
   delivering each packet whole, as the interface states. The model lets a
   stopped fabric finish the packet that it has begun, and the testbench's
   stopped planes stop at a packet boundary.

A packet begun in the quiet period
   A header arrives just before a core reset, the quiet period ends early,
   and the payload then arrives with no header before it. The partition
   therefore leaves the quiet period in the dropping state, which holds
   until the next ``sop``.

A response ahead of every request
   With the fabric rules kept, no response reaches a partition ahead of its
   last request. The partition still treats a record outside the
   outstanding range as stale, so a fabric fault cannot pop an empty
   sequence FIFO.

Choices made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A read's packets are one packet, since the splitter's order is not part of
  the protocol.
* The model adds the reissue's retry when it takes the slot, and the design
  when it sends the packet. Each wait-out adds one more in both, so both end
  the packet with error at the same failure or wait-out.
* The plane of the last send is written back to the descriptor when the
  reissue sends, never when it only waits, so the descriptor store's write
  port is shared only with new packets, which a sending reissue holds back.
* A stale header (wrong epoch, or a sequence number outside the plane's
  last 128 requests) is dropped at the check stage with its payload, and a
  record behind the head at the record queue output. The packet is dropped
  either way. The credits of a packet dropped at the check return as it is
  checked, and those of a discarded record as its flits leave the ingress
  FIFO. A record being classified holds a timeout back, as the response path
  describes.
* The slot is freed at its final pair read, as described above. The model
  checks that no write reaches the slot in the cycle of that read and that
  no stale word reaches the host.
