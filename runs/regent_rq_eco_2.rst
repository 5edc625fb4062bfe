regent_rq ECO 2: the timing ECO mended, on route 6
==================================================

ECO 2 is the top's timing ECO (``flow/regent_rq/eco.tcl``) as changed
after route 6's first ECO, run by ``make signoff`` at commit 21ae5d5 on
eight threads. Its input is route 6's routed views, which the finish stage
wrote again from the kept detailed route (the same figures to the tenth of
a picosecond). Route 6 and its first ECO are recorded in
runs/regent_rq_route_6.rst.

The first ECO
-------------

The first ECO repaired slew and capacitance, then setup by sizing, then
hold, and nothing after the hold repair. ``flow/regent_rq/eco_figures.tcl``
measures the final views one corner a session, as ``signoff`` does, and
``scripts/eco_check.py`` compares two sets of them. Run on route 6's views
before and after the first ECO, its setup, slew and capacitance figures
equal those of the two ``signoff`` runs, and the check fails:

.. code-block:: text

   corner figure                            start       result
   SS     setup WNS (ps)                   -240.2       -654.1
   SS     hold WNS (ps)                     -51.2         12.3
   SS     worst slew slack                -256.51      -1864.7
   SS     worst capacitance slack           -4.62       -46.56
   SS     slew                             576.51      2184.70
   SS     capacitance                       27.66        69.60
   TT     setup WNS (ps)                    -28.4       -307.2
   FF     setup WNS (ps)                     76.8       -210.3
   FF     hold WNS (ps)                       -61          0.4
   ...
   FAIL  eco check: setup WNS (ps) at SS: -654.1 against -240.2
   FAIL  eco check: worst slew slack at SS: -1864.7 against -256.51
   FAIL  eco check: worst capacitance slack at SS: -46.56 against -4.62
   FAIL  eco check: setup WNS (ps) at TT: -307.2 against -28.4
   FAIL  eco check: worst slew slack at TT: -1401.87 against -221.76
   FAIL  eco check: worst capacitance slack at TT: -46.65 against -4.66
   FAIL  eco check: setup WNS (ps) at FF: -210.3 against 76.8
   FAIL  eco check: worst slew slack at FF: -1220.38 against -206.75
   FAIL  eco check: worst capacitance slack at FF: -46.79 against -4.73

Slew and capacitance are in the report's units (ps and fF). The check's
hold figure after the first ECO (+0.4 ps at FF) is better than ``signoff``'s
(-18.7 ps on host request inputs). Both take the host inputs' budgets from
the mean clock arrival of the registers; why the two differ on those inputs
was not traced.

Its damage came from new nets routed far beyond their span. The delay cell
``hold49392`` stood halfway between its driver and its load (36.6 and
36.2 um), and its output net ``net49391`` was routed 441.9 um for a span of
36.0 um, hence 69.6 fF and 2.18 ns at ``_36311_/B1``. Of the 93 nets over
three times their span after the first ECO, 37 were new to the list, most
of them nets of the slew repair's buffers under the macro rows, where the
write gates meet the macros' pins (``net48505``, 527.9 um for 109.0 um,
gave 1.56 ns at ``place35559/A``). The hold repair had timed its new nets
by their placement estimate with the slew repair already done, so nothing
saw them again.

A probe on the partition's routed database showed that the resizer takes
the wires off every net of a cell that it resizes, a threshold swap
included, and of every net that it buffers: four resized cells left six
nets unwired, and a hold repair that reported 4 buffers left 1,341. The
resizer's summary line counts its last pass only.

The mend
--------

The ECO now sizes for setup (threshold swaps and larger sizes, no
buffering), repairs hold, moves each new delay cell to the load at the
end of its chain and legalizes, estimates every changed net from the
legal placement (the unchanged nets keep their extracted parasitics),
repairs slew and capacitance on the changed nets only, and sizes for setup
again. A threshold swap counts as unmoved, so its cell stays locked while
the rest is legalized. ``make signoff`` runs the ECO as
``make regent_rq-eco-checked``, which measures the routed views before the
edit and the final views after it and fails on any slack that is worse.
A slack that stays at or above zero counts as no worse.

The run
-------

``make signoff`` kept every stage of both levels through the top's
detailed route, wrote the top's finish stage again (9 minutes) and ran the
ECO stage from 05:58 to 07:23 (85 minutes on eight threads: the figures
before the edit about 2, the edit 76 with its detailed route starting about
17 minutes in, and the final views and their figures the rest).

.. code-block:: text

   eco: routed setup WNS -240.2 ps, TNS -137273.8 ps, worst at u_banks.g_macro[7].u_sram.u_macro/wd_in[244]
   eco: routed hold WNS -61.0 ps, TNS -21875.1 ps, worst at u_crossbar.g_plane[1].u_register.held_data[12]$_DFF_P_/D
   [INFO RSZ-0051] Resized 2193 instances: 779 up, 0 up match, 0 down, 1414 VT
   [INFO RSZ-0046] Found 823 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 144 hold buffers.
   eco: 901 hold buffers placed at their loads
   eco: 3138 of 3138 changed nets estimated from the legal placement
   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 35 nets.
   [INFO RSZ-0051] Resized 104 instances: 29 up, 0 up match, 0 down, 75 VT
   eco: placed setup WNS -130.0 ps, TNS -21337.7 ps, worst at u_banks.drain_data[429]$_SDFF_PP0_/D
   eco: placed hold WNS -4.8 ps, TNS -49.6 ps, worst at u_crossbar.g_plane[1].u_register.held_data[73]$_DFF_P_/D
   eco: 1445 instances new, resized or moved; wires taken off 60 nets
   eco: 5427 nets without wires before the detailed route
   [INFO DRT-0199]   Number of violations = 28383.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: wrote /work/release/build/regent_rq/results/asap7/regent_rq/base/6_1_fill.odb in 4551 s

The first sizing took the estimate from -240.2 to -130.2 ps, where the read
stage into the drain register (``drain_data[429]``) stopped it. The first
ECO, whose slew repair buffered 371 nets before its sizing, ended that
sizing at -94.3 ps on an output register; those buffers' nets were among
its worst detours once routed. The hold repair met its margin (+5.0 ps) with
the resizer's setup guard, and the second sizing ended at -130.0 ps
(104 cells). The slew repair
on the changed nets found 35 misses, against 371 on every net in the first
ECO. Placed at their loads, the 901 delay cells and the resized cells moved
at most 2.0 um when legalized (368.6 um in all). Before the detailed
route 5,427 nets had no wires: the new cells' nets, the nets from which the
resizer had taken them, and 60 nets of moved cells that the script cleared.

The ECO's check on the final views passed:

.. code-block:: text

   corner figure                            start       result
   SS     setup WNS (ps)                   -240.2       -132.9
   SS     hold WNS (ps)                     -51.2         13.5
   SS     worst slew slack                -256.51      -216.88
   SS     worst capacitance slack           -4.62         -4.4
   SS     setup_endpoints                    2252          676
   SS     slew_pins                          1790         1503
   TT     setup WNS (ps)                    -28.4          1.2
   TT     hold WNS (ps)                     -54.7          7.8
   FF     setup WNS (ps)                     76.8         72.9
   FF     hold WNS (ps)                       -61         -6.1
   FF     hold_endpoints                      729           10
   PASS  eco check: setup, hold, slew and capacitance no worse than the routed views at SS, TT and FF

Setup at FF stays met (+76.8 to +72.9 ps in the check, +80.8 ps in
``signoff``), which the check counts as no worse. ``make regent_rq-detour
DETOUR_STAGE=6_final`` finds 57 nets over three times their span, all of
them on the list of the routed views before the ECO (60), and none new.

Sign-off and checks
-------------------

The steps after the ECO ran in the same ``make signoff``, which ended with
7 steps passed and 3 failed:

.. code-block:: text

   regent_rq_finish      PASS  9
   signoff_rq_plane      PASS  14
   scan_shift_rq_plane   PASS  1
   four_state            PASS  0
   regent_rq_eco         PASS  85
   signoff_regent_rq     FAIL  34
   check_targets         FAIL  5
   flat_timing           FAIL  6
   scan_shift_regent_rq  PASS  16
   handoff               PASS  5

``signoff run signoff/regent_rq.toml -j 6 --record`` on the same views then
wrote the figures to ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF OPEN regent_rq (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition's ``signoff`` run gave SIGNOFF PASS (29 checks) again, the
top's scan shift simulation passed through all six chains on the ECO's
netlist, and ``make handoff`` wrote every view. Its ``signoff``
run failed ``record`` only because ``runs/signoff.csv`` held the first
ECO's figures; ``signoff run --record`` was then run on the same views
(below). ``flat_timing`` and ``check_targets`` fail on pending rows.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` 1.6d unless named)
     - Route 6, routed
     - After the first ECO
     - After ECO 2
   * - Setup, func/SS
     - -240.2 ps (2,164 endpoints)
     - -654.1 ps (1,660)
     - -132.9 ps (575, 13.49 ns in all)
   * - Setup, func/TT and FF
     - -28.4 ps (18), met
     - -307.2 ps (86), -210.3 ps (22)
     - +1.2 ps, +80.8 ps
   * - Hold, func/SS, TT, FF
     - -51.2, not read, -61.0 ps (820 at FF)
     - met, -9.8, -18.7 ps (91 at FF)
     - +11.6, -2.9 (8), -12.3 ps (91 at FF)
   * - Worst slew at SS, pins over 0.32 ns
     - 0.577 ns, 1,790
     - 2.185 ns, 1,067
     - 0.537 ns, 1,503
   * - Worst capacitance, pins over
     - 27.66 fF, 1
     - 69.60 fF, 1
     - 27.44 fF, 1
   * - Port register skew at SS
     - 45.7 ps (4 over)
     - 45.9 ps (11 over)
     - 45.7 ps (4 over)
   * - Clock slew at TT
     - 86.6 ps (5 pins)
     - 86.5 ps (4 pins)
     - 84.8 ps (2 pins)
   * - Nets over three times their span (``make regent_rq-detour``)
     - 60
     - 93
     - 57
   * - Flat timing, func/SS setup and hold (``make flat-timing``)
     - -240.2, -76.8 ps
     - -654.1, -4.4 ps
     - -132.9, +3.6 ps
   * - Flat timing, func/FF setup and hold
     - +76.8, -73.8 ps
     - -210.3, -25.2 ps
     - +80.8, -20.8 ps
   * - Flat timing, shift/FF hold
     - -73.8 ps
     - -17.4 ps
     - -17.9 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.95%, 1.60%
     - 1.95%, 1.60%
     - 1.96%, 1.60%
   * - Power at TT (estimate)
     - 304.54 mW
     - 304.96 mW
     - 304.82 mW
   * - Cells, top and four partitions (``make check-targets``)
     - not read
     - 139,668 (SLVT 9.8%)
     - 139,519 (SLVT 10.1%)

The worst setup paths at SS now run from macro 8's read data into the drain
register (-132.9 ps), from ``host_rsp_ready`` into the output registers
(-78.8 ps) and from the crossbar's owner registers into a macro's write data
(-70.9 ps), the structural groups of route 6. The hold misses at TT and FF
are all from host request inputs into ``u_request``'s registers
(``host_req_data[86]`` into ``tag[9]``, -12.3 ps at FF). The ECO's check reads
hold at FF as -6.1 ps instead, as it read +0.4 ps against ``signoff``'s
-18.7 ps after the first ECO. The difference on these inputs was not
traced, and ``make flat-timing`` agrees with ``signoff`` (-20.8 ps on the
same inputs). The worst slew (``_39029_/B1``) and
capacitance (``_40821_/Y``) are the routed views' own pins, which the ECO
no longer repairs.

Not done or not checked: the ECO does not repair the slew misses that the
routed views already had (1,503 pins at SS remain), and its check does not
compare the port skew or the clock slew, which ``signoff`` reads. Its hold
figure on the host request inputs reads better than ``signoff``'s, so hold
there is judged by ``signoff`` alone. The setup misses that remain lie on
the structural groups of route 6, and the hold misses on the host inputs
were not analysed further. A full detailed route of the ECO'd database,
which might have routed the 5,427 changed nets more directly, was not
tried.
