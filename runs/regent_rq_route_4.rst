regent_rq route 4: the committed flow routed in detail
=====================================================

Route 4 is the first detailed route of the committed top flow: floorplan 2,
placement 13's settings, clock tree 6 with 12 registers a gate copy, and the
global route with its slew repair (*regent_rq global route 8*). ``make
signoff`` built it from an empty build folder on eight threads, after the
partition's route 4. The floorplan's bar for detailed routing was not met
(74 nets guided over three times their span), and the route was run because
the committed flow had never been routed and the bar has been missed by
every attempt. The final views were copied aside before the ECO stage that
follows in ``make signoff`` could edit them, and timed there.

.. image:: img/regent_rq_route_4.png

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42000.    (iteration 0, 25 min 51 s)
   [INFO DRT-0199]   Number of violations = 11080.    (iteration 1, 36 min 15 s)
   [INFO DRT-0199]   Number of violations = 9901.     (iteration 2, 20 min 29 s)
   [INFO DRT-0199]   Number of violations = 468.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.        (stubborn tiles)
   Elapsed time: 1:40:38[h:]min:sec. CPU time: user 42522.67 sys 2317.92 (742%). Peak memory: 36261784KB.
   Design area 62722 um^2 53% utilization.

The route is clean after nine iterations in 1 hour 41 minutes on eight
threads (route 3: 2 hours 19 minutes on twelve threads of the slower
machine), at 36.3 GB. The finish stage took 9 minutes. ``make
regent_rq-detour DETOUR_STAGE=5_route`` finds 82 nets routed over three
times their pins' span (51 reorder macro read data, 19 buffer nets, the
read chain and column nets, and ``clk_trunk_45_out`` at 343.8 um for
105.4 um): the route follows the global route's guides.

Timing
------

``signoff run --only slack,clocks,electrical`` (version 1.6d) on a copy of the
top's configuration whose files point at the copied views; the partitions
are timed by their abstract views and the macros by their typical views, so
every figure is an estimate:

.. code-block:: text

   fail setup/func/SS: -0.50918 ns (at least 0), u_banks.g_macro[13].u_sram.u_macro/rd_out[99] to u_banks.drain_data[99]$_SDFF_PP0_/D; 3114 of 19131 endpoints miss, by 312.3 ns in all
   fail output_setup/func/SS: -0.2186 ns (at least 0), u_sprayer.req_slot[22]$_DFF_P_/QN to scan_out[0]; 48 of 1123 endpoints miss, by 3.793 ns in all
   fail hold/func/SS: -0.25641 ns (at least 0), u_output.g_entry[3].word[61]$_DFF_P_/QN to u_output.g_entry[3].word[106]$_DFF_P_/SI; 1500 of 19128 endpoints miss, by 93.01 ns in all
   fail hold/func/FF: -0.24004 ns (at least 0), ...; 2654 of 19128 endpoints miss, by 204.3 ns in all
   fail slew/func/SS: 2130 pins over; worst clk_trunk_46/A 0.6436 ns (at most 0.32), wire43792/A 0.5039 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _38567_/Y 29.25 fF (at most 23.04), _39237_/Y 27.86 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.20004 ns (at most 0.04445), u_output.host_rsp_data[218]$_DFFE_PP_/CLK at 0.8257, mean 0.6257; 495 of 665 port registers over
   fail slew/func/TT: 148.5 ps (at most 60), u_output.g_entry[0].word[402]$_DFF_P_/CLK; 28 of 6510 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3 (clock tree 5, no slew repair)
     - Route 4 (committed flow)
   * - Setup at SS
     - -894.4 ps, 4,172 endpoints
     - -509.2 ps, 3,114 endpoints
   * - Hold at FF
     - -82.9 ps, 1,011 endpoints
     - -240.0 ps, 2,654 endpoints
   * - Pins over the slew limit at SS
     - 7,230 (worst 2.04 ns)
     - 2,130 (worst 0.64 ns, the detoured clock trunk net)
   * - Clock pins over 60 ps at TT
     - 811 (worst 235.0 ps)
     - 28 (worst 148.5 ps)
   * - Port registers of ``clk`` off the mean at SS
     - 69.9 ps, 19 of 665 over
     - 200.0 ps, 495 of 665 over
   * - Nets over three times their span
     - 202
     - 82

The slew repair at global route and the gate copies of 12 registers took
setup from -894.4 to -509.2 ps, the slew misses from 7,230 pins to 2,130,
and the clock slew misses from 811 pins to 28. The detoured trunk net
(*regent_rq global route 8*) undoes the clock: its 0.64 ns slew at
``clk_trunk_46/A`` leaves tap 48's 1,004 registers, the output FIFO among
them, about 180 ps late, so port register skew reads 200 ps (the host
response registers) and hold misses on 2,654 endpoints at FF,
the worst of them a scan shift path between FIFO entries on different taps.

Setup by path group
-------------------

The failing endpoints at SS, grouped by a diagnostic session on the copied
views with their SPEF (one path an endpoint, by the launching and capturing
cells):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Worst (ps)
   * - Plane 3 register to the reorder macros' write data
     - 1,167
     - -391.4
   * - Plane 2 register to the reorder macros' write data
     - 332
     - -441.4
   * - Read stage and macro read data to the drain register
     - 256
     - -509.2
   * - ``host_rsp_ready`` to the host response registers
     - 458
     - -113.1
   * - Crossbar owner registers to the write data
     - 253
     - -195.3
   * - Window head select
     - 164
     - -230.2
   * - Planes 0 and 1 to the write data
     - 33
     - -130.0

The write paths of planes 2 and 3 into the western macros (8, 9, 0 and 2)
hold half of the misses. After global placement their plane registers stand
at the die's east end (means x = 367 and 407 um), beside their partitions'
pins, while the bus runs to every column from x = 25 to 384 um. The placer
had no reason to move them: a register inside its bus's span changes the
bus's half perimeter in no way, and its input net pulls it to the partition.
Planes 0 and 1 stand at x = 39 and 99 um and miss by at most 130 ps; after
global placement the eastern macros' write gates stood west of their macros
(macro 15's at a mean x of 320 um, its pins at 384 um), which shortens their
reach. Holding
each plane register nearer the array's middle would shorten the worst write
path by up to about 170 um and lengthen its input from the partition, whose
budget leaves the top 480 ps; moving plane 3's register west would also send
its input leg and its bus back east across x = 290 um, the corner that
overflows. It has not been tried.

ECO
---

``make signoff`` went on to the ECO (``make regent_rq-eco``), which read the
same figures (setup -509.2 ps, hold -256.4 ps at SS). Its result is not in
this record.

Not done
--------

DRC, LVS, IR and the other layout checks were not run on route 4, nor the
project's flat timing, port clock and target checks; the ECO was stopped at
the end of the session, before its repair had finished. The flow now holds
the clock H-tree below y = 150 um, which kept every trunk net under 2.4
times its span at global route (``c11`` in *regent_rq global route 8*); it
has not been routed in detail.
