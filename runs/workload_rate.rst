Workload rate at the 454 ns round trip
======================================

The bench's workload run (``+test=workload``: 150 reads of 4 KB, all planes
full, host ready high, round trip 454 ns) printed
``FIGURE cycles_per_1000_packets 4885`` against the goal of at most 4250 on
the first complete RTL.

Diagnosis
---------

A slot spent about 95 cycles outside the fabric instead of the plan's 33.
``host_req_ready`` waited for 17 free slots, the most that one read can
need, which kept about 11 slots idle on average (118.6 packets in flight at
454 ns). Slots were freed when the final host word entered the output FIFO,
and a freed slot waited for the next read to be split, 56 cycles on average.

Fix
---

``host_req_ready`` now rises whenever the request register is free, and the
packets of a read take slots one at a time as they are freed. A slot is
freed when the drain issues its final read, and the sprayer may hand it out
in the same cycle. The partition's ``req_ready`` was also made to fall only
in a cycle that takes a packet (it had dropped without a take 1,412 times on
plane 0 in the planes run).

.. list-table:: Cycles per 1,000 packets against the round trip (bench workload case at other round trips, scratch copies)
   :header-rows: 1

   * - Round trip (cycles)
     - 450
     - 500
     - 511
     - 513
     - 515
     - 520
     - 530
     - 550
   * - Before
     - 4339
     - 4787
     - 4885
     - 4903
     - 4921
     - 4965
     - 5054
     - 5232
   * - After
     - 4250
     - 4250
     - 4250
     - 4281
     - 4266
     - 4297
     - 4375
     - 4535

.. list-table:: Cycles a slot spends outside the fabric at full rate
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Allocation to header at the plane port
     - 3
     - 3
   * - Payload flits after the header
     - 16
     - 16
   * - Last flit to completion event
     - 7
     - 7
   * - Completion event to head check
     - 6
     - 1
   * - Head check to slot freed
     - 6
     - 3
   * - Freed to allocated again
     - 56
     - 0
   * - Total
     - about 95
     - 30

The knee now lies at a 512 to 514 cycle round trip, so the 511 cycles of
the workload have a margin of about three cycles. The point at 513 cycles
(4281) comes from a pattern that repeats every packet: the drain's bank read
blocks the same plane's write, and the plane register takes one word every
two cycles, so that cycle is not recovered. Letting the plane register take
back-to-back words removed it in a scratch run, at the cost of a longer
``wr_ready`` path; it was not taken.

The window and back-pressure runs checked the old 17-slot rule and failed
until the bench followed the new rule.

Weights and short packets
-------------------------

The figures above use the reset weights. The sprayer first kept each
plane's quantum equal to its ``WEIGHT`` in flits. Scratch copies of the
workload case on the bench of commit 4316660 (Verilator 5.046, 150 reads of
4 KB, packets 400 to 2200 measured), with ``WEIGHT`` set on all four planes
before the traffic, printed at the 454 ns round trip 17,062, 8,562 and 5,729
cycles per 1,000 packets at equal weights of 1, 2 and 3, then 4,359 (4),
4,297 (8), 4,274 (16), 4,250 (17), 4,313 (18), 4,500 (34) and 5,428 (255).
Below 17 the turn moved one plane per cycle and refilled one weight, and
above 17 a plane took ``WEIGHT`` / 17 full packets in a row.

The sprayer now counts deficits in a unit of the smallest weight in use (at
least a sixteenth of the largest), and each quantum is 17 times the plane's
weight. The same measurement, from the case that
``python3 model/make_cases.py --out DIR/tests/cases --weights W0,W1,W2,W3``
writes, run as ``+test=workload_weights`` in DIR on the bench that
``signoff run signoff/regent_rq.toml --only bench`` built at commit 1b62a7a:

.. list-table:: Cycles per 1,000 packets at the 454 ns round trip
   :header-rows: 1

   * - Weights of planes 0 to 3
     - Cycles
   * - Equal: 1, 2, 3, 4, 8, 16, 17, 18, 34 or 255
     - 4250 for each
   * - 1, 2, 3, 4 and 17, 34, 51, 68
     - 6800
   * - 1, 64, 64, 64
     - 5632
   * - 1, 255, 255, 255
     - 5636

With unequal weights the plane with the largest share sets the rate: at 1,
2, 3, 4 the fourth plane carries four tenths of the packets at one full
packet every 17 cycles, so 1,000 packets take 400 x 17 = 6,800 cycles.
At 1, 255, 255, 255 the three heavy planes share the packets at 16 a visit.
The bench of commit 2b7c3e6, which registers the unit and scales a new
packet's two candidate costs before choosing, gave the same figures at 1, 1,
1, 1 and 255, 255, 255, 255 (4250), 1, 2, 3, 4 (6800) and 1, 255, 255, 255
(5636); the other rows were not run again.

The same bench with 2,400 aligned reads of one packet each, in place of the
4 KB reads, printed:

.. list-table:: Cycles per 1,000 packets against packet size (scratch copies)
   :header-rows: 1

   * - Read
     - Host words
     - 100 ns round trip
     - 454 ns round trip
   * - 64 bytes
     - 1
     - 3000
     - 4120
   * - 128 bytes
     - 2
     - 3000
     - 4166
   * - 192 bytes
     - 3
     - 3250
     - 4217

Packets of one or two host words drain at one every three cycles: the head
check waits for the next slot's descriptor, which the prefetch reads in the
two cycles after the check. Three-word packets are held to 3.25 cycles by
their links (13 flits a packet on each of four planes). At 454 ns the slots,
not the drain, set the rate. The scratch copies were not kept.
