regent_rq ECO 3: the routed views' own slew and capacitance misses, on route 6
================================================================================

ECO 3 is the top's ECO (``flow/regent_rq/eco.tcl``) as changed after
ECO 2, run by ``make signoff`` at commit 722e196 on eight threads. Its input
is route 6's routed views, which the finish stage wrote again from the kept
detailed route. ECO 2 is recorded in runs/regent_rq_eco_2.rst and route 6 in
runs/regent_rq_route_6.rst.

The cause
---------

ECO 2 repaired slew and capacitance on the nets that it changed and held
every other net, so the misses that the routed views already had stayed:
1,503 pins over 0.32 ns at SS (worst 0.537 ns at ``_39029_/B1``), 663 at TT
and 625 at FF, and ``_40821_/Y`` at 27.44 fF against 23.04 fF. Its worst
slew and capacitance were worse than route 5's (0.48 ns and 25.97 fF).

The misses after ECO 2 lie on 325 nets. 244 of them are driven by
placement buffers (``place*``), most with 2 to 10 loads over a span of 50 to
125 um, and the worst run along y = 160 um in the band under the macro rows. Their
wires, not their drivers, set the slew. ``net38059`` holds 7.4 kohm and
45.1 fF of wire for a span of 120 um, about twice the placement estimate's
3.9 kohm and 20.8 fF. A probe on ECO 2's views with the extracted parasitics
kept:

.. code-block:: text

   driver                 slew at place38060/Y    slew at _39029_/B1
   BUFx3_ASAP7_75t_L      144.6 ps                510.5 ps
   BUFx12f_ASAP7_75t_L     21.2 ps                452.3 ps

A larger driver therefore does not mend such a net, and a buffer beside the
loads would leave the same wire in front of its own input. Only a buffer
along the wire shortens it.

The mend
--------

After the hold repair and its legalization, the ECO now names the nets that
hold a pin over its slew or capacitance limit by the extracted parasitics
(the changed nets by their placement estimate) and keeps those that it has
not changed. It repairs the changed nets as before, then runs
``repair_design -max_wire_length 60`` on the routed nets over a limit alone,
with every other net held, and sizes for setup again. The buffers stand
along each wire at most 60 um apart, by the placement estimate, and the
driver is resized where that meets the limit. A database with any pin over a
limit is no longer left as it is when its timing meets the margins.

A trial of the edit up to legalization on route 6's views, before the run,
found 298 such nets and left 17 pins over the slew limit by the placement
estimate (15 to 28 ps over), against 1,796 on the routed views.

The run
-------

``make signoff`` kept every stage of both levels through the top's
detailed route, wrote the top's finish stage again (10 minutes) and ran the
ECO stage from 09:50 to 12:17 (147 minutes on eight threads: the figures
before the edit 2, the edit 134 with a detailed route of 120 minutes and a
peak of 38.2 GB, the final views and their figures the rest).

.. code-block:: text

   eco: routed 1796 pins over the slew limit, 1 over the capacitance limit
   [INFO RSZ-0051] Resized 2193 instances: 779 up, 0 up match, 0 down, 1414 VT
   [INFO RSZ-0032] Inserted 144 hold buffers.
   eco: 901 hold buffers placed at their loads
   eco: 298 routed nets over the slew or capacitance limit
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 35 nets.
   [WARNING RSZ-0065] max wire length less than 173u increases wire delays.
   [INFO RSZ-0034] Found 296 slew violations.
   [INFO RSZ-0037] Found 263 long wires.
   [INFO RSZ-0039] Resized 15 instances.
   [INFO RSZ-0038] Inserted 355 buffers in 297 nets.
   [INFO RSZ-0051] Resized 99 instances: 34 up, 0 up match, 0 down, 65 VT
   eco: placed setup WNS -130.0 ps, TNS -21182.7 ps, worst at u_banks.drain_data[429]$_SDFF_PP0_/D
   eco: placed hold WNS -4.8 ps, TNS -49.6 ps, worst at u_crossbar.g_plane[1].u_register.held_data[73]$_DFF_P_/D
   eco: placed 17 pins over the slew limit, 0 over the capacitance limit
   eco: 1820 instances new, resized or moved; wires taken off 375 nets
   eco: 6097 nets without wires before the detailed route
   [INFO DRT-0199]   Number of violations = 48617.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: wrote /work/main/build/regent_rq/results/asap7/regent_rq/base/6_1_fill.odb in 8071 s

Up to the hold repair the edit is ECO 2's, figure for figure. The
capacitance miss (``bank_addr[91]``, ``_40821_/Y``, 75 um) was among the
298 nets, but the resizer reported no capacitance violation and left it
alone, for a reason that was not traced. Its wire came out of the new
route 1.4 fF lighter. The detailed route began with 48,617 violations
against ECO 2's 28,383 and took 120 minutes against about 65.

The ECO's check passed:

.. code-block:: text

   corner figure                            start       result
   SS     setup WNS (ps)                   -240.2       -141.9
   SS     hold WNS (ps)                     -51.2         13.3
   SS     worst slew slack                -256.51      -133.24
   SS     worst capacitance slack           -4.62        -2.96
   SS     slew_pins                          1790          273
   TT     setup WNS (ps)                    -28.4         -7.2
   TT     slew_pins                           740          141
   FF     hold WNS (ps)                       -61         -1.3
   FF     slew_pins                           644          164
   PASS  eco check: setup, hold, slew and capacitance no worse than the routed views at SS, TT and FF

Sign-off
--------

The top's ``signoff`` run inside the same ``make signoff`` (41 minutes,
``signoff`` 1.6d) gave SIGNOFF OPEN with 27 checks passed, and slack,
clocks and electrical open:

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` 1.6d unless named)
     - Route 6, routed
     - After ECO 2
     - After ECO 3
   * - Setup, func/SS
     - -240.2 ps (2,164 endpoints)
     - -132.9 ps (575, 13.49 ns in all)
     - -141.9 ps (611, 13.95 ns in all)
   * - Setup, func/TT and FF
     - -28.4 ps (18), met
     - +1.2 ps, +80.8 ps
     - -7.2 ps (1), +73.0 ps
   * - Hold, func/SS, TT, FF
     - -51.2, not read, -61.0 ps (820 at FF)
     - +11.6, -2.9 (8), -12.3 ps (91 at FF)
     - +9.2, -4.5 (7), -12.7 ps (81 at FF)
   * - Slew at SS: worst, pins over 0.32 ns
     - 0.577 ns, 1,790
     - 0.537 ns, 1,503
     - 0.453 ns, 273
   * - Pins over the slew limit at TT, FF
     - not read
     - 663, 625
     - 141, 164
   * - Worst capacitance, pins over
     - 27.66 fF, 1
     - 27.44 fF, 1
     - 26.00 fF, 1
   * - Port register skew at SS
     - 45.7 ps (4 over)
     - 45.7 ps (4 over)
     - 43.5 ps (none over)
   * - Clock slew at TT
     - 86.6 ps (5 pins)
     - 84.8 ps (2 pins)
     - 83.6 ps (2 pins)
   * - Nets over three times their span (``make regent_rq-detour``)
     - 60
     - 57
     - 59
   * - IR drop, VDD and VSS (estimate)
     - 1.95%, 1.60%
     - 1.96%, 1.60%
     - 1.95%, 1.60%
   * - Power at TT (estimate)
     - 304.54 mW
     - 304.82 mW
     - 304.68 mW

Slew at every corner, capacitance and port register skew improved, and
port register skew now passes. Route 5's bar for slew (0.48 ns; 2,264, 690
and 600 pins) is met, and the capacitance bar (25.97 fF) is missed by
0.03 fF. Setup at SS and TT, hold at TT and FF and the detours came out
worse than after ECO 2. The setup path is the same read chain from macro 8
into ``drain_data[429]`` with no new cell on it: its wires came out of the
new route 6.3 ps slower and its capture clock 2.7 ps earlier, as the
router rerouted their neighbours. Of the 59 detours, 55 are among ECO 2's;
one is a new buffer's net (``net49329``, 161.1 um for 52.2 um) and three are
older nets routed a little longer (3.05 times).
The next groups are ``host_rsp_ready`` into the output registers (-76.4 ps,
-78.8 ps after ECO 2) and the owner registers into a macro's write data
(-74.5 ps, -70.9 ps after ECO 2). The hold misses are the same host request
inputs into ``u_request`` as after ECO 2.

Outcome
-------

ECO 3 is not adopted. A new ECO may not leave a listed miss larger than
before, and ECO 3 leaves setup at SS 9.0 ps and hold at FF 0.4 ps worse
than ECO 2, misses setup at TT, and adds two detours. The flow's ECO is
therefore ECO 2 again (``flow/regent_rq/eco.tcl`` as at commit 21ae5d5, with
the comment of c1d37c7), and the delivered views, the README, the run table
and ``runs/signoff.csv`` stay on ECO 2. The mend is kept at commit 722e196.

The setup loss came from routing, not from new cells on the path. A likely
cause, not tested, is the number of nets that the ECO routes again (6,097).
The resizer takes the wires off every net of a cell that it resizes, so the
1,414 threshold swaps of the first sizing unwire every net of those cells,
although the old wires would still fit, and the router then moves their
neighbours, the read chain among them. A next attempt should keep the wires
of cells that only changed threshold, buffer ``bank_addr[91]`` by name, and
compare setup of each group before and after the route.

The rest of the same ``make signoff`` ran on ECO 3's views:

.. code-block:: text

   FAIL  flat func/SS setup: WNS -141.9 ps, TNS -9849.9 ps
   PASS  flat func/SS hold: WNS 3.4 ps, TNS 0.0 ps
   PASS  flat func/FF setup: WNS 73.0 ps, TNS 0.0 ps
   FAIL  flat func/FF hold: WNS -19.7 ps, TNS -1667.3 ps
   FAIL  flat shift/FF hold: WNS -13.4 ps, TNS -942.0 ps
   PASS  port register clock regent_rq SS clk: worst 43.5 ps off the mean 532.4 ps (...), 0 of 666 over, at most 44.4 ps
   PASS  static IR drop on VDD 2.75% (rq_plane 0.801% + regent_rq 1.95%), at most 3%
   FAIL  rq_plane utilization 55.1% (cells and macros over the core), target 54% +- 1

Flat hold at FF came out better than after ECO 2 (-19.7 ps against
-20.8 ps in ``func``, -13.4 ps against -17.9 ps in ``shift``), and
``make check-targets`` failed only on the partition's utilization. The
top's scan shift simulation (20 minutes) and ``make handoff`` passed, and
the partition's ``signoff`` run in the same ``make signoff`` gave SIGNOFF
PASS (29 checks) again.

Not done or not checked: no ``signoff run --record`` was made on ECO 3, so
``runs/signoff.csv`` keeps ECO 2's figures. The next attempt's changes were
not tried.
