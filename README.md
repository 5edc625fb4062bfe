# Regent-RQ

Regent-RQ is the read requester and reorder buffer for one host socket of a memory-fabric NIC. It takes host reads of up to 4 KB on a 128-bit request port, cuts them into 256-byte packets, sprays the packets over four fabric planes by deficit round robin, gathers the response flits into a 128-slot reorder buffer and returns the data in request order on a 512-bit response port. It is built in ASAP7 at 1.125 GHz as a top level, `regent_rq`, that holds four instances of one hardened partition, `rq_plane`, with 30 SRAM macros in all.

![rq_plane routed](runs/img/rq_plane_route.png)

The partition `rq_plane` after routing: link pins on the south edge, crossbar and request pins on the north edge, and the three register-file macros on the east edge. `runs/img/regent_rq_route_2.png` shows the routed top (M1 to M7), and `runs/img/regent_rq_place_9_congestion.png` the top after its clock tree, with what is left of its global route overflow in red.

**Status: not signed off.** The RTL is frozen at commit 38bf69e; a later RTL change needs a reason from a report, a review or a failing test. Both levels pass their bench with full line coverage. The partition is routed to GDS and signed off: `signoff run` gives SIGNOFF PASS after an ECO that moved one early port register (runs/rq_plane_eco_1.rst). The top is routed to GDS with no routing violation (route 2, 10 iterations in 3 hours 7 minutes on 14 threads, runs/regent_rq_route_2.rst). Its first whole `signoff run` (both modes, every check, 2 hours 50 minutes) passes 23 checks, `drc` among them with no judged marker in the windows it drew, and misses timing, electrical, clocks and IR: setup by 1,048.5 ps at SS, from about 250 nets that the router sent round on M2 and M3 at the mouths of the macro channels, and hold by 115.2 ps at FF on the partitions' link inputs, where clock nets routed on M2 and M3 delay the partitions' clock pins. Its port register skew (52.3 ps at SS against 44.45) and static drop (3.48% and 4.03% against 2%, an estimate) miss too. The flow now buffers the long clock leaves, so that the global router counts their long runs as clock nets (M4 and up), and a global route with layer adjustments ended its 30 iterations at 1 gcell edge over capacity, but its layer assignment left 292 on M4 against route 2's 108 (runs/regent_rq_groute_3.rst); neither has been routed in detail yet. Every open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named. Timing and power involve the register-file and SRAM macros, whose views are abstract and typical only, so every timing, power and IR figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | `rq_plane` +50.1 ps after its ECO (`signoff`); `regent_rq` -1,048.5 ps routed (`signoff --only slack`, 2,633 of 18,521 endpoints), +0.3 ps after the clock tree's repair with placement parasitics | runs/rq_plane_eco_1.rst, runs/regent_rq_route_2.rst |
| Hold at SS and FF | slack at least 0 | `rq_plane` +7.1 ps after its ECO (`signoff`); `regent_rq` -48.9 ps at SS and -115.2 ps at FF routed (`signoff --only slack`), on the partitions' link inputs | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Skew at port registers | within 5% of the period or 30 ps of the mean | `rq_plane` 38.3 ps at SS against 44.4 ps after its ECO (`signoff`, `make rq_plane-eco`); `regent_rq` routed: 52.3 ps at SS (62 of 666 port registers of `clk` over), 37.8 ps at TT (`make port-clock`, `signoff --only clocks`) | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Sustained rate, all planes full, 454 ns round trip | at most 4,250 cycles per 1,000 packets | 4,250 | bench `test=workload`, runs/workload_rate.rst |
| Latency, last flit to first host word | at most 13 cycles | 12 | bench `test=latency` |
| Coverage | 90% of lines and branches at both levels | lines 100% at both levels, branches 99.0% (`rq_plane`) and 99.5% (`regent_rq`) | CI |
| SLVT share | at most 35% of cells | 8.6% of all cells routed (`regent_rq` 16.0%, the four partitions 2.8%) | `make check-targets` on route 2 and the partition's ECO |
| Partition utilization | 54% at RTL freeze | 55.3% at the floorplan (82.08 um die); 54% needs a die of 83.03 um, derived at freeze and not built | `make check-targets` |
| Routing layers | M1 to M6 (partition), M1 to M7 with M8 and M9 for power (top) | `rq_plane` routed on M2 to M6; `regent_rq` routed on M2 to M7 with no violation, power on M8 and M9 | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Channels between partitions | at most 12 um | 10.37 um | `make check-targets` |
| Global route of the top (plan finding R8) | no overflow | 108 gcell edges over capacity after 30 iterations (route 2); with layer adjustments 1 after 30 iterations and 292 (M4) after layer assignment, not routed in detail | runs/regent_rq_place_9.rst, runs/regent_rq_groute_3.rst |
| Static IR drop | at most 3% (1% partition, 2% top) | `rq_plane` 0.896% in `signoff` (run 3), within its 1%; `regent_rq` 3.48% (VDD) and 4.03% (VSS) in signoff run 1 of the top, over its 2%; summed 4.92% (`make check-targets`); a uniform M8 and M9 mesh with denser M7 straps over the partitions read 1.62% and 1.78% on copies of route 2, not in the flow; all estimates | runs/rq_plane_eco_1.rst, runs/regent_rq_route_2.rst, runs/regent_rq_ir_study_1.rst |
| Size | about 92,000 cells | 102,910 at first synthesis with 128 slots (4 x 16,439 + 37,154); 100,473 with 64 slots | runs/regent_rq_place_1.rst |
| Sign-off | SIGNOFF PASS at both levels | `rq_plane`: SIGNOFF PASS (27 checks passed, run 3); `regent_rq`: SIGNOFF FAIL in its first whole run on route 2 (23 checks pass, drc included; slack, electrical, clocks and ir open) | runs/rq_plane_eco_1.rst, runs/regent_rq_route_2.rst |

## Open items

- The top's global route leaves 108 gcell edges over capacity at the lower left corners of the lower macro row, where 256 read data pins of each macro fill every M4 track of its bottom 12.3 um. Wider channels (14 to 18 um) cut it from 1,105; mirroring the upper row made it worse (runs/regent_rq_place_9.rst). Layer adjustments of 0.45 (M2), 0.35 (M3), 0.25 (M4) and 0.10 (M5 to M7) took it to 1 after 30 iterations, but the layer assignment then left M4 over by one track on 290 edges (runs/regent_rq_groute_3.rst); two more global routes, the second with M4 at 0.15, had not finished when this was written.
- The top's route is clean but leaves long detours: 247 nets are routed at more than three times their pins' half perimeter (58,664 um of extra wire, most on M2 and M3) in the band's top 30 um and the column channels, and they set the setup misses (flat timing func/SS -1,048.5 ps). The channel mouths need room at placement and global route.
- On route 2, 906 of the top's 936 leaf clock nets have most of their wire on M2 and M3: the global router keeps only clock nets that drive no register on M4 and up. The last clock net to `u_plane2`'s clock pin alone adds 170 ps of wire delay, which sets the hold misses on the link inputs. The tree step now buffers each register sink of the clock nets over 100 um (19 buffers on placement 9, runs/regent_rq_groute_3.rst); no route has been made with it yet.
- The detailed route of the clean global route (runs/regent_rq_groute_3.rst) started with 38,109 violations against route 2's 52,409 and was stopped in its fourth iteration when this pass ended; it needs about three hours with the machine to itself. Setup reads -186.8 ps at that global route, on the drain registers and the macros' write data.
- The top's static drop is 3.48% (VDD) and 4.03% (VSS) against its 2%, worst over the partitions, at 299.7 mW on 0.113 mm2 (an estimate). On copies of route 2, a uniform M8 and M9 mesh of 2 um straps with M7 straps of both nets every 5.4 um over the partitions reads 1.62% and 1.78%; it needs a new floorplan and route (runs/regent_rq_ir_study_1.rst).
- The top's timing ECO (`flow/regent_rq/eco.tcl`, which `make regent_rq-eco` runs) ran as a trial on route 2 into a scratch folder: resizing took setup to -741.3 ps by its own estimate and hold repair stopped at -39.9 ps, and its detailed route was killed at 10% when the machine ran out of memory (runs/regent_rq_eco_1.rst). An ECO's detailed route on the top needs the machine to itself. The scan shift passes on the routed top netlist (`make scan-shift LEVEL=regent_rq`, 1,963 s).
- The top's clock tree puts chains of ten delay buffers in front of its ungated registers to match the gated branches, for an insertion delay of about 650 ps, and its registers' arrivals span 180 ps; the hold repair after the tree inserted 5,939 buffers (runs/regent_rq_place_9.rst).
- The partition is built at 55.3% utilization; the outline derived at freeze (83.03 um) needs the top's die to grow to 423.792 um.
- The partition's detailed route took 3 hours 22 minutes, most of it on M2 and M3.
- Mutant 17 of the partition's `mutants` draw (the write clock of the sequence FIFO macro inverted) survives because no input reaches the one case that it changes. The inverted clock writes each entry half a cycle early, which shows only when a read takes the address being written in the same cycle. That needs 128 unread entries, but `req_ready` keeps the FIFO at 128 entries or fewer, and the staged register holds one of them whenever two or more are unread, so at most 127 are unread. `make formal` proves by induction that no write meets a read of its address (formal/sequence.sby), and `make formal-cover` reaches a full FIFO at cycle 132.
- Mutant 108 of the top's draw (bit 7 of `window_count` stuck at 0 at the input of `window_count + 8'd1` in `rq_window`) survives for the same reason. The bit is set only while all 128 slots are counted in the window, and the sprayer allocates a slot only while one is free, so the count is never incremented from 128. `make formal` proves this by induction (formal/window.sby), and fails to prove it without the sprayer's rule.
- Mutant 93 of the partition's draw (`!capture` stuck at 1 in `pending` of `rq_settings_cdc`) and mutant 23 of the top's draw (`access & access_write` stuck at 1 in `changed` of `u_plane1.u_registers`) make a plane's ring node send its settings to the core again whenever the crossing is idle. The core reloads values that it already holds, and a written setting reaches the core up to one `ring_clk` cycle earlier or later than it does now, never more than 3 `ring_clk` plus 3 `clk` cycles after the write's response leaves the node. That is inside the interface's bound of 8 `ring_clk` plus 4 `clk` cycles, so no bench that checks the interface can fail them.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its constraint, macro and supply checks, the floorplan check, the scan shift simulation through the placed partition's chains, the four-state simulation of both levels after reset, `signoff run --early` on the placed partition and on the synthesized top, and prints a closing line with the counts of passed and failed steps. It takes about 30 minutes on 15 cores.

Other targets:

| Command | What it does |
|---|---|
| `make rq_plane-place` | Synthesis, floorplan, power grid, scan and placement of the partition |
| `make rq_plane-abstract` | The partition's LEF and one Liberty view per corner, for the top |
| `make regent_rq-place` | The same for the top, with the partition's abstract |
| `make check-floorplan LEVEL=rq_plane` | Floorplan, pin, macro, layer and scan targets of a placed level |
| `make signoff` | Rebuilds both levels to GDS from empty result folders, runs `signoff` at both levels and every script below, and writes the hand-off views (hours) |
| `make check-targets` | SLVT share, partition utilization, channels between partitions, south pin order, IR drop summed over both levels, clock arrival at port registers |
| `make flat-timing` | Setup and hold across both levels, flat, in `func` and `shift` at SS and FF, with each port's worst instance |
| `make scan-shift LEVEL=...` | Shifts patterns through every scan chain of a level's gate-level netlist (the top's through the partitions) |
| `make four-state` | Icarus simulation of both levels in which no control output may be unknown after reset |
| `make handoff` | Writes the hand-off views to `build/handoff/`: the partition's LEF and Liberty (SS, TT and FF for `func` and `shift`), GDS, netlist, SPEF and SDC of the partition, the top and the flat design, and the pin order; fails when a view can't be written or the flat GDS's partitions and macros differ from the netlists |
| `make -C model` | The two Murphi protocol models (outside CI) |
| `make formal` | SymbiYosys proofs of the sequence FIFO's and the window's bounds behind two surviving mutants (outside CI); `make formal-cover` shows the full FIFO reachable |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (its sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3, for `make -C model` Debian's `rumur`, and for `make formal` SymbiYosys with Yices. `scripts/install_tools.sh` installs the Debian packages that the checks use and fails when a tool is missing.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, synchronizers, CRC, ring node, crossings), `plane/` (the partition), `top/` (the top), `models/` (behavioral models of the kit's macros) |
| `tb/`, `tests/cases/` | The self-checking top-level testbench and the cases that the reference model writes |
| `model/` | The Python reference model and the Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | The Tcl flow library and each level's setup, floorplan, power grid, scan and clock files; make targets |
| `floorplan/` | The south-edge pin order |
| `signoff/` | `signoff` configurations, the specification's locked limits and the pending list |
| `doc/` | The specification, the interface, the design review, budgets and integration notes |
| `runs/` | The table of runs, a record of each run that decided something, and layout pictures |
| `scripts/` | CI and the project's own checks |
