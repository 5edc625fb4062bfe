Regent-RQ design review
=======================

The plan was reviewed against the requirements alone before any design work,
by working concrete cases through it. Each row gives the failing case that
was shown, its severity, the fix now in the specification, and the test or
run that covers it. Rows R1 to R13 are the findings of that review. Rows D1
to D6 are cases decided in a second reading of the plan, which the interface
page now states. Rows P1 to P3 were found by the protocol models. Rows F1 to
F9 are the findings of a review of the second top floorplan, its power grid
and its clock gate placement, made on the specification alone before the
floorplan was built. Rows E1 to E3 are faults found in the laid-out design,
each with a test that failed on it, and rows E4 to E8 are the findings of a
review of their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The host holds ``host_rsp_ready`` low for three cycles after word 0,
       and words 2 and 3 of the slot are overwritten, since only the drain and
       output registers lie between the macros and the pins.
     - Serious
     - An output FIFO of at least six host words at the pins. Each pair read
       is issued only against a free entry, counted per host word.
     - ``test=backpressure``, with ``test=workload`` still at most 4250;
       model ``pipeline``
   * - R2
     - Plane 0 returns slot 5 and then slot 9, one flit each, while the
       crossbar holds plane 0. Header 9 pops its sequence entry, and flit 5
       leaves with no slot.
     - Serious
     - A header record queue beside the ingress FIFO, 64 deep, gives each
       word its slot and index.
     - ``test=reads`` (16-byte packets among full ones),
       ``test=backpressure``; model ``messages``
   * - R3
     - Headers and dropped flits never return credits. Four header CRC
       errors exhaust the 64 credits, and the link stops after 64 packets
       even with no error.
     - Serious
     - One credit back for every flit that leaves the port register.
     - ``test=errors`` (five header errors and two stale packets, then 1,000
       packets)
   * - R4
     - All timers lowered with the window full. Each partition times out one
       entry a cycle, ``evt_*`` has no ready, events are lost and the head
       stops for good.
     - Serious
     - A 128-bit pending-reissue map that takes four events a cycle, served
       by a find-first search.
     - ``test=window`` (timers lowered with the window full); model
       ``pipeline``
   * - R5
     - Enable mask 0001 and plane 0 loses slot 9. Plane 0 is barred while
       another plane has a weight, none is eligible, and the block hangs.
     - Serious
     - Candidates are enabled planes with a nonzero weight, the failed plane
       only as the sole candidate, and no candidate completes with error.
     - ``test=planes`` (mask 0001 with an error on plane 0, mask changed in
       mid-traffic); model ``pipeline_eager``
   * - R6
     - ``rst_n`` alone with sequence numbers 0 to 5 outstanding on plane 2.
       After release old response 0 matches the new head and returns old
       data under a new tag.
     - Serious
     - A quiet period after the core reset, and the epoch (D4).
     - ``test=core_reset`` (100 packets in flight, a read in the first
       cycle after the reset); model ``messages``
   * - R7
     - Two ring writes to a weight (8, then 0) leave the toggle at 0, so after
       ``rst_n`` alone the core keeps the default while a ring read returns 0.
     - Serious
     - Each node toggles once at its reset release, and the core asks for its
       settings again at its own, with the sprayer idle until they arrive.
     - ``test=core_reset`` (even and odd write counts), ``test=ring_reset``
   * - R8
     - About 1,800 wires cross over ``u_plane1``. A 50 um band gives 1,367
       tracks, and a 10 um column channel 481 against 1,042 macro pins.
     - Serious
     - A 70 um band, M6 over the macro rows, 18 um column channels (14 um
       overflowed at the channels' mouths) and an outline of about 400 x
       267 um.
     - Top floorplan and global route, overflow by layer over ``u_plane1``,
       ``u_plane2`` and the channels
   * - R9
     - The partition's three macros with halos need 93.6 to 101.6 um on a
       94 um edge.
     - Minor
     - The two ingress macros side by side, a column of about 64 um, in an
       80 x 80 um partition.
     - Partition floorplan and the CI floorplan check
   * - R10
     - 662 host pins in the 60 um spine, where M5 at two tracks a pin holds
       625.
     - Minor
     - Host pins on M5 and M7.
     - Pin placement, the CI pin-side check, global route of the spine's foot
   * - R11
     - The covered round trip was given as 484 ns, but 33 of a slot's 544
       cycles are spent outside the fabric.
     - Minor
     - The specification states 454 ns for 128 slots and 212 ns for 64.
     - ``test=workload`` at 454 ns, ``test=latency`` at 400 and 470 ns
   * - R12
     - Going from 128 to 64 slots removes only about 300 cells (0.3%), so
       ``SLOTS`` barely moves the count.
     - Minor
     - ``SLOTS`` is still set by its rule after the first synthesis, and the
       planned count is corrected to the measured one.
     - Synthesis at 64 and 128 slots, both counts recorded
   * - R13
     - The top's IR share rests on no stated source model. One point a bump
       reads about 3.3%.
     - Minor
     - Bumps on a 50 um pitch, each as source points along the M9 straps
       under a 16 um pad.
     - ``signoff`` IR at the top with those sources
   * - D1
     - A packet's outcome with its last word and a gap or timeout of the next
       entry want one plane's ``evt_*`` in the same cycle.
     - Serious
     - The outcome has priority. A gap or timeout is popped only in a cycle
       with no last word offered.
     - ``test=errors`` (gap and timeout against a last word); model
       ``messages``
   * - D2
     - A core reset in mid-traffic drops flits staged or arriving without a
       credit, and the fabric's count never recovers.
     - Serious
     - ``planeN_link_up``, low in core reset. The fabric zeroes its count
       and the block returns 64 credits after it rises.
     - ``test=core_reset`` (credits back to 64 at idle, traffic after the
       reset)
   * - D3
     - After a burst loss new headers arrive before the skipped entries are
       popped, one a cycle, and the link cannot be stalled.
     - Serious
     - Matching at the header record queue's output, with the payload held
       while the gaps are popped and stale payload discarded there.
     - ``test=errors`` (burst loss of 40, then two back to back); model
       ``messages``
   * - D4
     - A late response from before a core reset matches a new request, since
       sequence numbers restart.
     - Serious
     - ``EPOCH`` counts core resets in each ring node. The core writes it into
       every header and drops responses with another epoch.
     - ``test=core_reset`` (responses delayed by three timeouts); model
       ``messages_resets``
   * - D5
     - A reissue waits for ever on a plane whose ``req_ready`` is stuck low,
       and holds back every new packet.
     - Serious
     - Ready candidates only, the failed plane after 2048 cycles, a retry
       counted after another 2048, and reissues first only while a candidate
       is ready.
     - ``test=planes`` (planes that stop returning credits, a stopped plane
       with a reissue pending); models ``messages`` and ``pipeline_eager``
   * - D6
     - The data layout of unaligned reads was undefined.
     - Serious
     - Bytes keep their address lanes, each packet returns the host words it
       touches, and the drain reads only those.
     - ``test=reads`` (32 bytes at 0x1F0, 16 bytes at 0x108, random
       alignments), ``test=latency`` layouts; model ``pipeline``
   * - P1
     - A ring reset between two core resets, or during one, sets ``EPOCH``
       back, and a response from before it matches a new request.
     - Serious
     - A ring reset alone keeps ``EPOCH``. A core reset that overlaps a
       ring reset is not counted and ``EPOCH`` is cleared, and the fabric
       port is reset with both resets.
     - Models ``messages_resets`` (ring reset between two core resets) and
       ``messages`` (ring reset during a core reset); ``test=ring_reset``
       must deliver no response from before such a reset
   * - P2
     - A fabric that stops after a header and before its payload leaves a
       matched packet that no timeout covers, and the window stops.
     - Minor
     - None in the block. The fabric delivers each packet whole, as the
       interface states.
     - Model ``messages``; the plane models stop only at a packet boundary
   * - P3
     - The quiet period ends between a header and its payload, and the
       payload arrives with no header.
     - Minor
     - The partition leaves the quiet period dropping flits until the next
       ``sop``.
     - Model ``messages``; ``test=core_reset``
   * - F1
     - The plan listed no M6 straps, so the macros' M5 straps could reach M8
       only by stacks through M6 and M7, and their landings would take M6
       over the upper macro from 576 to about 180 tracks (76% to 89% use of
       the upper row's way east).
     - Serious
     - The specification now states the whole grid: M5 and M6 straps every
       10.8 um, M7 pairs every 5.4 um, each pair of adjacent layers joined
       where they cross and no layer skipped. The macros' own M5 straps join
       M6.
     - Global route of top floorplan 2 (overflow by layer); detour report
   * - F2
     - The rails' via stacks to M5 break M4 tracks in the band. At an M5
       pitch of 5.4 um and counting every broken track as lost, the band's
       busiest cut ran at about 99%.
     - Serious
     - The core's M5 and M6 straps are 10.8 um apart, and the macros take
       M5 straps of their own. The cut table gives the band's M4 both with
       and without the broken tracks (70% to 83% on M4 and M6, 54% to 62%
       with M2).
     - Global route of top floorplan 2
   * - F3
     - The plan put the partition's two ingress macros side by side, so the
       east macro's 208 pins would face the west macro's blockage.
     - Serious
     - No change to the layout: the macro script already leaves an 8 um
       channel between them. The specification now says so.
     - Partition route at the freeze outline (pin access of the east macro)
   * - F4
     - Each header record entry's 37 registers lie in 37 bit slices across
       the queue, so the medians of all 64 entries fall near one or two
       points, and the gated trees again leave there.
     - Moderate
     - Open. The placed partition shows the gates in two groups about 16 um
       apart. Cloning each entry's gate for each group of at most 16
       registers within 30 um was tried and routed worse (more enable wire,
       more violations), and at the top cloning deepened the gates' own tree.
     - rq_plane route 2 and regent_rq clock tree 2 in the run records
   * - F5
     - An M7 strap pair with its spacing takes 24.7% of M7, not 22%.
     - Minor
     - The cut table uses 25%. Every cut stays under 75%.
     - None needed
   * - F6
     - About a quarter of the host pins on M7 lie under an M7 strap pair and
       need a jog to M6 in the 1.08 um below the core's edge.
     - Minor
     - None in the floorplan. The first M6 strap lies 1.6 um in, so the jogs
       have M6 tracks. An earlier route had a tenth of these pins under
       straps and routed them clean.
     - Detailed route of floorplan 2 (pin access)
   * - F7
     - An 83.16 um partition is not a whole number of 0.432 um steps, so the
       channels are 10.152 um and the spine 60.264 um, not 10.4 and 60.
     - Minor
     - The specification states the partitions' x positions and the widths.
     - ``make check-floorplan`` (channels at most 12 um)
   * - F8
     - A lower-row macro's clock pin lies at its north-west corner, in the
       soft-blocked channel and gap, 46.6 um from the band's rows.
     - Minor
     - None needed: the flow places each macro clock's ``BUFx4`` 2 um west of
       the pin before the tree, and detailed placement honours no soft
       blockage. The specification now says so.
     - Top clock tree report
   * - F9
     - The south edge carries 1,970 pins, 9.4% above the requirement's
       "about 1,800".
     - Minor
     - None: the count follows from the link's fields (327 a plane) and the
       host ports (662).
     - ``make check-floorplan`` (pin order)
   * - E1
     - A core reset alone while plane 3's fabric holds both of its buffer's
       requests: planes 0 to 2 return credits, plane 3's returns none, and
       ``host_req_ready`` stays low for good, since it waited for each
       partition's ``req_ready`` to be high once. Disabling plane 3 does not
       help.
     - Serious
     - Each partition drives ``req_open`` (settings and epoch held, quiet
       period over), and ``host_req_ready`` waits for those, not for
       ``req_ready``.
     - ``test=ready_without_credit`` (four variants)
   * - E2
     - ``WEIGHT`` 1 on every plane: the turn moved one plane per cycle and
       refilled one weight, so a full packet of 17 flits left once every 17
       cycles (96 headers in 1,572 cycles against 100 at the reset weights).
     - Serious
     - Each quantum is 17 times ``WEIGHT`` and each flit costs the smallest
       weight in use, so the lightest plane pays one full packet a visit.
     - ``test=small_weights``; weighted workload copies (run records,
       *Workload rate at the 454 ns round trip*)
   * - E3
     - A response held by the fabric across 16 core resets, or until its
       plane's 16-bit sequence number came round after 65,536 requests, was
       returned as a later read's data.
     - Minor
     - A 32-bit sequence number that counts on through a core reset alone,
       a check that keeps only the plane's last 128 requests, and a stated
       limit of 2^32 cycles on the fabric.
     - ``test=alias_epoch``, ``test=alias_sequence``
   * - E4
     - Weights 1, 255, 255 and 255 under the fix of E2: a heavy plane takes 255
       full packets a visit, more than the 128 slots, and the rate falls to
       about 10,600 cycles per 1,000 packets against 5,659 from the shares.
     - Moderate
     - The cost unit is at least a sixteenth of the largest weight, which
       holds a visit to 16 full packets. The rate is then 5,636.
     - Weighted workload copies (run records)
   * - E5
     - A ring write that changes the smallest weight leaves the deficits and
       the waiting packet's cost in the old unit: one plane can take hundreds
       of packets in a row, or a packet waits about 1,000 cycles with slots
       free.
     - Minor
     - The deficits are cleared when the unit changes, and the waiting
       packet's cost is scaled again each cycle.
     - ``test=weight_change``
   * - E6
     - After a core reset, a plane that is disabled but whose fabric still
       delivers old flits less than ``TIMEOUT`` apart keeps its partition in
       the quiet period, and ``host_req_ready`` low, for as long as the
       flits come.
     - Moderate
     - None in the design: ``host_req_ready`` waits for all four quiet
       periods, as the reset rules state, because a partition leaves the
       quiet period only when its fabric is idle. The interface gives the
       rule.
     - Not covered
   * - E7
     - The interface's partition port table did not list ``req_open``, said
       that ``host_req_ready`` waits for free slots against the
       specification, gave no limit for the stale check, and allowed a
       power-up with one reset alone, which leaves the sequence count
       unknown.
     - Minor
     - The interface lists ``req_open``, drops the slot clause, gives the
       2^32-cycle limit and requires both resets together at power-up.
     - Four-state simulation (both resets together at power-up)
   * - E8
     - The protocol model restarts the sequence number at each core reset and
       never wraps the epoch, so the block's rejection of a response by a
       sequence number behind the head after 16 core resets is not explored.
     - Minor
     - None in the model. The specification lists it among the model's
       omissions.
     - ``test=alias_epoch``
