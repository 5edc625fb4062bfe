rq_plane route 2: the partition at its freeze outline
=====================================================

The partition was built again from synthesis to GDS at the outline fixed at
RTL freeze, a die of 83.16 um (core 81.0 um), on eight threads in one flow
run. Two changes went in with the outline, both from the detailed route of
route 1, which took 3 hours 22 minutes.

Cause
-----

Route 1's global route reported, at its fifth congestion iteration, gcells in
the middle of the partition with 209 wires on 21 vertical tracks, all of them
gated clocks of the header record queue
(``clknet_0_u_records.g_entry[N].entry_clk``). Each of the queue's 64 entry
gates clocks 37 registers, one in each bit slice, and the slices spread an
entry over 60 to 90 um. The placer had pulled the 64 gates round the write
address decoder, 18.5 um on average from their registers' median, so the 64
gated trees all started at one spot. The detailed route's stubborn
violations sat on the same nets. Its guides also put 41% of M2's and 46% of
M3's capacity to use against 26%, 16% and 5% on M4 to M6, and M2 and M3 held
most of its violations (first iteration: 1,749 eolKeepOut and 1,379 Recheck
markers on M2, 980 Recheck and 565 spacing markers on M3).

Fix
---

* After global placement every clock gate moves to the median of its
  registers (``flow/lib/clock_gates.tcl``): 72 gates, 12.2 um on average.
  The record queue's gates now stand in two groups, one for each half of
  the bit slices, rather than at the decoder.
* Global-route layer adjustments of 0.50 on M2, 0.40 on M3 and 0.20 on M4
  to M6 (``GROUTE_LAYER_ADJUSTMENTS``), in place of the platform's 0.25.

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2         95290    43710   45.87%
   M3        161688    80550   49.82%
   M4        164126    50367   30.69%
   M5        165966    40642   24.49%
   M6        126847     7585    5.98%
   Total     713917   222854   31.22%   overflow 0

Result
------

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Route 1 (82.08 um, six threads)
     - Route 2 (83.16 um, eight threads)
   * - Iteration 0
     - 8,235 violations, 30 min
     - 6,849 violations, 17 min
   * - Iteration 1
     - 1,063, 51 min
     - 752, 28 min
   * - Iteration 2
     - 728, 44 min
     - 545, 24 min
   * - Iteration 3
     - 29, 23 min
     - 14, 14 min
   * - Later iterations
     - 11, 11 and 0, 17 and 38 min
     - 0, 3 min
   * - Elapsed
     - 3 h 22 min
     - 1 h 25 min
   * - CPU time
     - 17 h 50 min
     - 9 h 43 min
   * - Wire length and vias
     - 127,822 um, 205,628
     - 126,693 um, 200,444

The whole flow from synthesis to GDS took 1 hour 53 minutes on eight
threads. The router's CPU time fell by 46%, and it needed five iterations
instead of seven. The aim of under an hour of detailed routing on eight
threads was not reached. In route 2's iteration 1, 752 markers remained, and
binning them by 10 um shows them in the middle of the partition (x 20 to
60 um, y 30 to 60 um), 254 of them on clock nets, while the 327 link pins on
the south edge (41 markers in the lowest 10 um) and the north edge (2) were
not where the router struggled.

The two groups of record gates are what remains of the hub. A variant split
each gate's registers into groups of at most 16 within 30 um and gave each
group a copy of the gate at its median (359 copies, 431 gates in all). Its
global route needed 8.7% more wire (242,305 against 222,854 units, the
enables now reaching every copy), its tree's worst setup slack before repair
was -139.6 ps against -93.8 ps, and its first detailed-route iteration held
3,490 violations at 60% against 2,264. It was stopped there and is not in the
flow. That iteration ran beside other jobs, so its times are not compared.

Sign-off
--------

``signoff run signoff/rq_plane.toml -j 4`` on the final database (after
``make rq_plane-eco``, which found nothing to move: setup +45.4 ps at SS,
hold +1.5 ps at FF, every port register within 31.3 ps of its clock's mean)
passed every check but ``record``, whose die and core areas still held route
1's outline:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail core_area_um2: 6561, recorded as 6387.2 (within 128)
           fail die_area_um2: 6915.6, recorded as 6737.1 (within 135)
   figures: synth_cells=16817 die_area_um2=6915.6 core_area_um2=6561 cell_area_um2=3056.4
   wire_length_um=1.2669e+05 power_mw=32.489 setup_slack_ns=0.046073 hold_slack_ns=0.002374
   SIGNOFF FAIL rq_plane (not signed off): 28 passed; failed: record

The run with ``--record`` then renewed ``runs/signoff.csv`` and passed
every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rq_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_drop_pct=0.865 clock_latency_ns=0.2698 clock_skew_ns=0.0858 port_skew_ns=0.0312 clock_slew_ps=32.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1 (82.08 um, after its ECO)
     - Route 2 (83.16 um)
   * - Utilization at the floorplan (``make check-targets``)
     - 55.3%
     - 53.8%
   * - Setup slack at SS
     - +50.1 ps
     - +46.1 ps
   * - Hold slack
     - +7.1 ps
     - +2.4 ps
   * - Worst port register from its clock's mean at SS
     - 38.3 ps
     - 31.2 ps
   * - Static drop
     - 0.896%
     - 0.865%
   * - Cell area
     - 3,037.8 um2
     - 3,056.4 um2

The scan shift simulation on the final netlist passed (``make scan-shift
LEVEL=rq_plane``: 2 chains of 4,078 and 181 flops, 0 failed checks, 193 s).
The abstract for the top (``make rq_plane-abstract``) was written from this
database. The partition's constraints are still the first split; the one
rebudget from flat timing comes once the top is routed on floorplan 2.
