regent_rq route 6: the top on the new RTL, through the global route
===================================================================

Route 6 is the committed top flow on the RTL with ``req_open``, the sprayer's
deficit unit and the 32-bit plane sequence (commit 2b7c3e6), built by
``make signoff`` on eight threads over the partition's route 5. Synthesis
started at 21:17, the clock tree ended at 21:56 and the global route with
its slew repair at 22:45 (49 minutes). The detailed route started at 22:45
and was still running when this record was written.

The first build of this RTL (commit 1b62a7a) was stopped after its clock
tree, because its two worst setup paths at SS were new with the deficit
unit: the splitter's scaled cost (``u_request.offset`` to ``pkt_cost``,
-74.7 ps) and the unit compare that clears the deficits (from
``u_sprayer.weight_seen`` into ``deficit``, -73.9 ps). Commit 2b7c3e6
registers the unit and scales a new packet's two candidate costs before
``fits`` chooses; the build was started again from synthesis.

Results through the clock tree
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (earlier RTL)
     - Route 6
   * - Setup after the tree's repair (the flow's figure)
     - -46.1 ps, 660 endpoints
     - -73.4 ps, 459 endpoints
   * - Hold buffers
     - 2,392
     - 2,906
   * - ``make regent_rq-timing TOP_TIMING_STAGE=4_cts``, SS
     - not run
     - setup -73.6 ps (TNS -4,536 ps), hold +16.0 ps
   * - The same, FF
     - not run
     - setup +131.0 ps, hold +2.5 ps
   * - Synthesis (top only)
     - not recorded here
     - 36,103 cells, 45,393 um2 with macros

.. code-block:: text

   -73.6 u_request.length[2]   -> u_request.pkt_cost[11]
   -63.9 u_request.length[2]   -> u_request.pkt_cost[12]
   -54.3 u_request.length[2]   -> u_request.pkt_cost[10]
   -34.1 host_rsp_ready        -> u_output.host_rsp_data[221]
   -32.8 u_request.offset[4]   -> u_request.pkt_cost[7]

The unit compare is gone from the list. The scaled cost still leads it: a
new packet's end (``offset + length - 1``) feeds the 5 by 8 bit multiplier
of the fitting cost, about 800 ps of logic, and the capturing register's
clock arrives 78 ps before the launching one. The flow's repair could not
close it. Taking the multiplier off the packet path needs a change of
structure, for example deficits kept in flits with a fractional part and
each quantum divided by the unit when a weight changes, or the first
packet's end computed when the read is accepted; neither was tried.

Global route
------------

.. code-block:: text

   Total         11438941       3717327           32.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2319080 um
   post_groute: 2568 pins over their slew or capacitance limit on the global route
   post_groute: 71 pins over their slew or capacitance limit after the repair
   post_groute: worst setup -223.4 ps, worst hold -52.9 ps at both corners
   post_groute: 1534 setup endpoints missing, listed in 5_1_grt_setup_endpoints.txt

.. list-table::
   :header-rows: 1

   * - At the end of the global route stage
     - Route 5 (earlier RTL)
     - Route 6
   * - Overflow after layer assignment
     - 0
     - 0
   * - Wire length of the global route
     - 3,088,762 um
     - 2,319,080 um
   * - Worst setup, worst hold (``post_groute.tcl``, both corners)
     - -260.3 ps, -67.8 ps
     - -223.4 ps, -52.9 ps

Failing setup endpoints grouped by launching and capturing register (from
``5_1_grt_setup_endpoints.txt``, worst slack in brackets): 525 from the
crossbar's owner registers into the macros' write data (-223.4 ps), 512 from
``host_rsp_ready`` into the output registers (-81.2 ps), 152 from the
sprayer's registered weights into the plane request and descriptor registers
(-51.7 ps), 78 from the read stage into the drain register (-137.8 ps), 38
from the completion map into the window's head select and read tag
(-89.5 ps), and 16 on the splitter's scaled cost (-106.8 ps). The flow's
own figure at the stage's end, -378.2 ps, is taken before the
``post_groute.tcl`` repair. The wire is a quarter shorter than route 5's at
the same stage; why was not analysed.

Not done: the detailed route, the ECO and the top's sign-off on this RTL,
the detour report, and flat timing across both levels.
