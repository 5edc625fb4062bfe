# Regent-RQ

Regent-RQ is the read requester and reorder buffer for one host socket of a memory-fabric NIC. It takes host reads of up to 4 KB on a 128-bit request port, cuts them into 256-byte packets, sprays the packets over four fabric planes by deficit round robin, gathers the response flits into a 128-slot reorder buffer and returns the data in request order on a 512-bit response port. It is built in ASAP7 at 1.125 GHz as a top level, `regent_rq`, that holds four instances of one hardened partition, `rq_plane`, with 30 SRAM macros in all.

![rq_plane routed](runs/img/rq_plane_route.png)

The partition `rq_plane` after routing (route 1, at 82.08 um): link pins on the south edge, crossbar and request pins on the north edge, and the three register-file macros on the east edge. `runs/img/regent_rq_route_2.png` shows the routed top (M1 to M7), `runs/img/regent_rq_place_9_congestion.png` the earlier floorplan after its clock tree, with what is left of its global route overflow in red, and `runs/img/regent_rq_floorplan_2_cts.png` floorplan 2 after its tree.

**Status: not signed off.** The RTL is frozen at commit 38bf69e; a later RTL change needs a reason from a report, a review or a failing test. Both levels pass their bench with full line coverage. The partition is built at its freeze outline (83.16 um, 53.8% at the floorplan) and signed off: `signoff run` gives SIGNOFF PASS with 28 checks passed, its detailed route taking 1 hour 25 minutes on eight threads (runs/rq_plane_route_2.rst). The top's committed flow is floorplan 2: macro rows 11.52 um apart so that the upper row's wires reach M5 and M7 over the lower row, a band of 83.16 um, clock gates moved to their registers, the denser power grid of the IR study with straps of its own in the spine, timing-driven placement with its net weights capped at 1.3, and the project's own clock trunk (clock tree 3). Placement 11, its build with the signed-off partition's views, meets setup at placement (+1.3 ps) and after the tree's repair (0.0 ps at SS with placement parasitics), and a five-iteration global route of it keeps 993 overflow, the least of the three placements of floorplan 2 (runs/regent_rq_place_11.rst). The tree puts the partitions' four clock pins within 2.3 ps of one another and the top's registers between 516 and 599 ps, where the stock tree had 554 to 785 ps (runs/regent_rq_place_10.rst). The flow's 30-iteration global route of it had 199 overflow at iteration 10, against 316 for `fp2`, and had not finished at this commit; nothing of floorplan 2 is routed in detail. The static drop on floorplan 2's grid is estimated at 3.64% (VDD) and 3.67% (VSS) by the flow's own analysis on the placed database, over the top's 2%, at the descriptor macros and the spine beside them (runs/regent_rq_ir_floorplan_2.rst). The top's last routed database, route 2 of the earlier floorplan, failed its first whole `signoff run` on setup (-1,048.5 ps at SS), hold (-115.2 ps at FF), port register skew, slew and IR (runs/regent_rq_route_2.rst). Every open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named. Timing and power involve the register-file and SRAM macros, whose views are abstract and typical only, so every timing, power and IR figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | `rq_plane` +46.1 ps (`signoff`, route 2 at 83.16 um); `regent_rq` -1,048.5 ps routed (`signoff --only slack`, 2,633 of 18,521 endpoints, route 2); 0.0 ps after clock tree 3's repair on placement 11 with placement parasitics | runs/rq_plane_route_2.rst, runs/regent_rq_route_2.rst, runs/regent_rq_place_11.rst |
| Hold at SS and FF | slack at least 0 | `rq_plane` +2.4 ps (`signoff`, route 2); `regent_rq` -48.9 ps at SS and -115.2 ps at FF routed (`signoff --only slack`), on the partitions' link inputs | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Skew at port registers | within 5% of the period or 30 ps of the mean | `rq_plane` 31.2 ps at SS against 44.4 ps (`signoff`, route 2); `regent_rq` routed: 52.3 ps at SS (62 of 666 port registers of `clk` over), 37.8 ps at TT (`make port-clock`, `signoff --only clocks`) | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Sustained rate, all planes full, 454 ns round trip | at most 4,250 cycles per 1,000 packets | 4,250 | bench `test=workload`, runs/workload_rate.rst |
| Latency, last flit to first host word | at most 13 cycles | 12 | bench `test=latency` |
| Coverage | 90% of lines and branches at both levels | lines 100% at both levels, branches 99.0% (`rq_plane`) and 99.5% (`regent_rq`) | CI |
| SLVT share | at most 35% of cells | 8.6% of all cells routed (`regent_rq` 16.0%, the four partitions 2.8%) | `make check-targets` on route 2 and the partition's ECO |
| Partition utilization | 54% at RTL freeze | 53.8% at the floorplan (83.16 um die, the outline fixed at freeze) | `make check-targets`, runs/rq_plane_route_2.rst |
| Routing layers | M1 to M6 (partition), M1 to M7 with M8 and M9 for power (top) | `rq_plane` routed on M2 to M6; `regent_rq` routed on M2 to M7 with no violation, power on M8 and M9 | runs/rq_plane_route_1.rst, runs/regent_rq_route_2.rst |
| Channels between partitions | at most 12 um | 10.37 um | `make check-targets` |
| Global route of the top (plan finding R8) | no overflow | floorplan 2 (`fp2`, timing-driven placement): 0 after 30 iterations and after layer assignment, with 131 nets guided over three times their pins' half perimeter; placement 10 (untimed placement): 1,625 at iteration 20, not finished; placement 11 (committed flow): 993 after a five-iteration route of the placed design, against 1,219 for `fp2` by the same route; route 2 had 108 | runs/regent_rq_floorplan_2.rst, runs/regent_rq_place_10.rst, runs/regent_rq_place_11.rst, runs/regent_rq_place_9.rst |
| Static IR drop | at most 3% (1% partition, 2% top) | `rq_plane` 0.865% in `signoff` (route 2), within its 1%; `regent_rq` 3.48% (VDD) and 4.03% (VSS) in signoff run 1 of the top, over its 2%; summed 4.34% (VDD) and 4.85% (VSS) with the partition's route 2 (`check_targets.py ir`); the uniform M8 and M9 mesh with M7 pairs every 5.4 um read 1.62% and 1.78% on copies of route 2; floorplan 2's grid reads 3.64% and 3.67% in the flow's own analysis of placement 10, which read the route 2 copy about 1.1 points above `signoff`; all estimates | runs/rq_plane_route_2.rst, runs/regent_rq_route_2.rst, runs/regent_rq_ir_study_1.rst, runs/regent_rq_ir_floorplan_2.rst |
| Size | about 92,000 cells | 102,910 at first synthesis with 128 slots (4 x 16,439 + 37,154); 100,473 with 64 slots | runs/regent_rq_place_1.rst |
| Sign-off | SIGNOFF PASS at both levels | `rq_plane`: SIGNOFF PASS (28 checks passed, route 2 at 83.16 um); `regent_rq`: SIGNOFF FAIL in its first whole run on route 2 (23 checks pass, drc included; slack, electrical, clocks and ir open) | runs/rq_plane_route_2.rst, runs/regent_rq_route_2.rst |

## Open items

- The top's clock tree (clock tree 3) is the project's own trunk and partition branch, with the tree builder run on the taps and gated nets only, and a balance step after it (runs/regent_rq_place_10.rst). On placement 11 it puts the top's registers at 516 to 599 ps at SS (placement parasitics), 84 ps apart against the aim of about 60 ps, with 92 balance buffers and 2,908 hold buffers after the tree against the aim of a few hundred. Its insertion delay of about 550 ps is set by the partitions, whose branch takes 269 ps over about 400 um from the west-edge pin and whose own tree takes up to 281 ps, against the aim of about 350 ps. The same trunk inside the partition did not shorten the partition's tree (roots at 200 to 299 ps against the stock tree's 178 to 281 ps). Clock slew and port register skew have not been measured on it, since the top is not routed.
- Floorplan 2 has not been routed in detail. Its global route has no overflow, but 131 nets are guided over three times their pins' half perimeter, mostly write data into the lower macros of columns 3 and 5, against 36 on the earlier floorplan's clean global route.
- The partition's detailed route takes 1 hour 25 minutes on eight threads, not under an hour. What is left of its violations sits in the header record queue, whose 64 entry gates stand in two groups; cloning the gates per group of registers routed worse (runs/rq_plane_route_2.rst).
- The rebudget from flat timing has not been made: it needs the top routed on floorplan 2. The partition is closed to the first split of the budgets.
- The top's static drop on floorplan 2's grid is estimated at 3.64% (VDD) and 3.67% (VSS) on placement 10 by the flow's own `analyze_power_grid`, since `signoff` cannot extract a placed database. The drop sits at the descriptor macros and the spine's rows beside them, where the core's M5 and M6 straps meet every 10.8 um; with M5 and M6 near zero resistance it reads 1.76% and 1.68%. The bump points are renewed for floorplan 2 (`make regent_rq-sources`). The grid now gives the descriptor macros M5 and M6 straps every 2.7 um and runs a strap pair beside each of them down the spine; on a placed copy this reads 1.32% and 1.37% at the macros and 1.10% and 1.23% in the spine, with the top's worst point at 2.34% (VDD) in the row above the upper reorder macros, whose rail meets only two via stacks (runs/regent_rq_ir_spine.rst). That grid is committed but not yet built into a placement or a route.
- The top's timing ECO (`flow/regent_rq/eco.tcl`) ran as a trial on route 2 and its detailed route was killed when the machine ran out of memory (runs/regent_rq_eco_1.rst); it is not in `make signoff` yet.
- The hand-off views are tried on route 2 with the 82.08 um partition; floorplan 2 has none until both levels are routed on it.
- Mutant 17 of the partition's `mutants` draw (the write clock of the sequence FIFO macro inverted) survives because no input reaches the one case that it changes. The inverted clock writes each entry half a cycle early, which shows only when a read takes the address being written in the same cycle. That needs 128 unread entries, but `req_ready` keeps the FIFO at 128 entries or fewer, and the staged register holds one of them whenever two or more are unread, so at most 127 are unread. `make formal` proves by induction that no write meets a read of its address (formal/sequence.sby), and `make formal-cover` reaches a full FIFO at cycle 132.
- Mutant 108 of the top's draw (bit 7 of `window_count` stuck at 0 at the input of `window_count + 8'd1` in `rq_window`) survives for the same reason. The bit is set only while all 128 slots are counted in the window, and the sprayer allocates a slot only while one is free, so the count is never incremented from 128. `make formal` proves this by induction (formal/window.sby), and fails to prove it without the sprayer's rule.
- Mutant 93 of the partition's draw (`!capture` stuck at 1 in `pending` of `rq_settings_cdc`) and mutant 23 of the top's draw (`access & access_write` stuck at 1 in `changed` of `u_plane1.u_registers`) make a plane's ring node send its settings to the core again whenever the crossing is idle. The core reloads values that it already holds, and a written setting reaches the core up to one `ring_clk` cycle earlier or later than it does now, never more than 3 `ring_clk` plus 3 `clk` cycles after the write's response leaves the node. That is inside the interface's bound of 8 `ring_clk` plus 4 `clk` cycles, so no bench that checks the interface can fail them.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its constraint, macro and supply checks, the floorplan check, the scan shift simulation through the placed partition's chains, the four-state simulation of both levels after reset, `signoff run --early` on the placed partition and on the synthesized top, and prints a closing line with the counts of passed and failed steps. It took 19 minutes on 15 cores on a clean checkout of commit a23bbf1, beside a global route.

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
