# Regent-RQ

Regent-RQ is the read requester and reorder buffer for one host socket of a memory-fabric NIC. It takes host reads of up to 4 KB on a 128-bit request port, cuts them into 256-byte packets, sprays the packets over four fabric planes by deficit round robin, gathers the response flits into a 128-slot reorder buffer and returns the data in request order on a 512-bit response port. It is built in ASAP7 at 1.125 GHz as a top level, `regent_rq`, that holds four instances of one hardened partition, `rq_plane`, with 30 SRAM macros in all.

![regent_rq routed](runs/img/regent_rq_eco_2.png)

The top `regent_rq` after its detailed route and timing ECO (route 6 with ECO 2, on the current RTL, M1 to M7): the four partitions along the south edge with the host spine between the second and third, the band of top-level logic above them, and the two rows of eight reorder macros. `runs/img/rq_plane_route.png` shows the routed partition (route 5, on the current RTL).

**Status: not signed off.** The partition `rq_plane` is signed off, and the top `regent_rq` is not. The RTL was frozen at commit 38bf69e and changed after the top's layout for three faults, each shown first by a test that failed on it (commits 3d20cbd to 2b7c3e6, design review rows E1 to E8): `host_req_ready` now waits for each partition's `req_open` rather than its `req_ready`, the sprayer counts deficits in a unit of the smallest weight (at least a sixteenth of the largest) so that every equal weight gives 4,250 cycles per 1,000 packets, and requests carry a 32-bit plane sequence number that counts on through a core reset alone. Both levels pass their bench with full line coverage, and CI passes. `make signoff` laid both levels out again from that RTL. The partition (route 5, at its freeze outline of 83.16 um) has setup +42.9 ps at SS and hold +8.2 ps at FF, and its `signoff` run gives SIGNOFF PASS with 29 checks (runs/rq_plane_route_5.rst). The top (route 6: floorplan 2, clock tree 6 with its H-tree held below y = 150 um, the global route with its slew repair) routed cleanly in 1 hour 47 minutes, and `make signoff` then runs the timing ECO and checks its result against the routed views (ECO 2, 85 minutes, runs/regent_rq_eco_2.rst). After the ECO the top's `signoff` run gives SIGNOFF OPEN: 26 checks pass, DRC on a sample of 250 windows, LVS, routing, IR and gate-level simulation among them, and slack, clocks and electrical fail on pending rows. Setup misses by 132.9 ps at SS (575 endpoints, led by the read stage into the drain register) and is met at TT and FF, hold misses by 2.9 ps at TT and 12.3 ps at FF (91 endpoints, all host request inputs), port register skew is 45.7 ps against 44.45 ps at SS, 2 clock pins exceed 60 ps of slew at TT, and 1,503 pins exceed the slew limit. The ECO left every one of these figures at least as good as on the routed views before it (setup -240.2 ps at SS, hold -61.0 ps at FF, 1,790 slew pins). Flat timing across both levels misses setup in `func` at SS (-132.9 ps) and hold at FF by up to 20.8 ps. `make check-targets` passes the summed IR drop (2.76% and 2.43% against 3%), and fails the port registers of `clk` at SS and the partition's utilization (55.1% against 54% +- 1, from the 633 cells that the fixes added inside the freeze outline). The floorplan's bar of no net over three times its span stays missed (57 nets after the ECO, 60 before it, none a clock net). Every open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named. Timing and power involve the register-file and SRAM macros, whose views are abstract and typical only, so every timing, power and IR figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | `rq_plane` +42.9 ps (`signoff`, route 5 at 83.16 um); `regent_rq` -132.9 ps after ECO 2 (`signoff`, route 6, 575 of 19,280 endpoints; met at TT and FF) and -240.2 ps before it (2,164 endpoints) | runs/rq_plane_route_5.rst, runs/regent_rq_eco_2.rst |
| Hold at SS and FF | slack at least 0 | `rq_plane` +8.2 ps at FF (`signoff`, route 5); `regent_rq` met at SS, -2.9 ps at TT and -12.3 ps at FF after ECO 2 (`signoff`, route 6, 91 endpoints at FF, all host request inputs); -51.2 ps at SS and -61.0 ps at FF before it (820 endpoints at FF, the partitions' write data into the top's plane registers) | runs/rq_plane_route_5.rst, runs/regent_rq_eco_2.rst |
| Skew at port registers | within 5% of the period or 30 ps of the mean | `rq_plane` 27.5 ps at SS against 44.4 ps (`signoff` and `make port-clock`, route 5); `regent_rq` 45.7 ps at SS after ECO 2 (4 of 666 over), 40.9 ps at TT and 38.2 ps at FF (`signoff` and `make port-clock`, route 6); 45.7 ps at SS before the ECO (4 over) | runs/rq_plane_route_5.rst, runs/regent_rq_eco_2.rst |
| Sustained rate, all planes full, 454 ns round trip | at most 4,250 cycles per 1,000 packets | 4,250 at the reset weights, and at every equal weight from 1 to 255 | bench `test=workload`; `make_cases.py --weights`, runs/workload_rate.rst |
| Latency, last flit to first host word | at most 13 cycles | 12 | bench `test=latency` |
| Coverage | 90% of lines and branches at both levels | lines 100% at both levels, branches 99.0% (`rq_plane`) and 99.5% (`regent_rq`) | CI |
| SLVT share | at most 35% of cells | 10.1% of the 139,519 cells of the top and four partitions (14,059 SLVT; the top's own logic 20.1%, the partition 2.8%) | `make check-targets` on route 6 after ECO 2 (9.3% before it), runs/regent_rq_eco_2.rst |
| Partition utilization | 54% at RTL freeze | 55.1% at the floorplan of route 5 (83.16 um die, the outline fixed at freeze); the RTL at freeze gave 53.8% in the same outline, and the fixes after freeze added 633 cells | `make check-targets` on route 6's build, runs/regent_rq_route_6.rst |
| Routing layers | M1 to M6 (partition), M1 to M7 with M8 and M9 for power (top) | `rq_plane` routed on M2 to M6; `regent_rq` routed on M2 to M7 with no violation, power on M8 and M9 (`signoff`'s routing check passes at both levels) | runs/rq_plane_route_5.rst, runs/regent_rq_route_6.rst |
| Channels between partitions | at most 12 um | 10.152 um on floorplan 2 (10.15 um as the check prints it), passed by `make check-targets` on route 6 | runs/regent_rq_floorplan_2.rst, runs/regent_rq_route_6.rst |
| Global route of the top (plan finding R8) | no overflow | 0 after layer assignment on route 6 (2,319,080 um of wire); 60 nets over three times their span on its detailed route (57 after ECO 2), against the floorplan's bar of none, missed on every route of floorplan 2 | runs/regent_rq_route_6.rst, runs/regent_rq_eco_2.rst, runs/regent_rq_groute_8.rst |
| Static IR drop | at most 3% (1% partition, 2% top) | `regent_rq` 1.96% (VDD) and 1.60% (VSS) (`signoff`, route 6 after ECO 2; 1.95% before it); `rq_plane` 0.80% and 0.83% (`signoff`, route 5); summed 2.76% and 2.43% (`make check-targets` on route 6 after ECO 2); all estimates | runs/regent_rq_eco_2.rst, runs/rq_plane_route_5.rst |
| Size | about 92,000 cells | 110,425 at synthesis of the current RTL (4 x 17,450 + 40,625, `signoff`'s synthesized cells at both levels); 139,519 on route 6 after ECO 2, with the trees and repairs; 102,910 at first synthesis of the frozen RTL | runs/regent_rq_route_6.rst, runs/regent_rq_place_1.rst |
| Sign-off | SIGNOFF PASS at both levels | `rq_plane`: SIGNOFF PASS (29 checks passed under `signoff` 1.6d in `make signoff` at commit 6c7f542, route 5 at 83.16 um); `regent_rq`: SIGNOFF OPEN on route 6 after ECO 2 (26 checks pass, DRC, LVS, IR and gate-level simulation included; slack, clocks and electrical fail on pending rows; run on the views of `make signoff` at commit 21ae5d5, then again with `--record`) | runs/rq_plane_route_5.rst, runs/regent_rq_eco_2.rst |

## Open items

- The sprayer's deficit unit added two groups of setup misses at the top. A new packet's scaled cost misses by 70.7 ps at SS on route 6's routed views before the ECO (8 endpoints; 73.6 ps after the tree, 106.8 ps at the global route), because the packet's end feeds a 5 by 8 bit multiplier in the same cycle. Moving the scaling off that path (fractional deficits with quanta divided when a weight changes, or the end computed when the read is accepted) was not tried. 152 endpoints fail from the sprayer's registered weights (`weight_seen`) into the plane request registers, their clock gates, the descriptor macro and the unit (worst -51.1 ps), a group that route 5 did not show. The added fanout of the weights into the unit's minimum and maximum is a likely cause, not analysed (runs/regent_rq_route_6.rst).
- The top's clock tree (clock tree 6: clock tree 5 with the partition branch roots trimmed by size, runs/regent_rq_cts_6.rst) is the project's own trunk and partition branch; the tree builder grows only the taps, and each clock gate is copied beside every group of at most 12 of its registers (24 up to clock tree 5), which the copy drives directly, so that a gate's clock comes one gate delay before its registers' instead of about 260 ps (runs/regent_rq_cts_4.rst). The groups follow the scan chain, so that a shift path crosses between copies once a group, and the ring clock has a partition branch of its own and a balance step like `clk`'s (runs/regent_rq_cts_5.rst). On placement 13 (run before the chain split) it leaves the top's registers at about 462 to 551 ps at SS (placement parasitics, mean 501.5 ps; aim: about 60 ps apart), 1,561 hold buffers (aim: hundreds) and setup at -43.3 ps after the tree's repair, mostly on the enables that `host_rsp_ready` drives into 530 response registers within the 399 ps left by its port budget. The partition balance steps by one `BUFx4`, about 26 ps, which leaves the partitions up to 13 ps off the top's registers and moves hundreds of hold buffers on the link input ports; a finer step was not tried. A later clock on the response registers (useful skew of 25 or 60 ps) cleared their setup misses but added 2,500 to 3,100 hold buffers, and is not used. The insertion delay of about 500 ps is set by the partitions, whose branch takes 265 ps over about 400 um from the west-edge pin and whose own tree takes 250 ps on the mean, against the aim of about 350 ps. The balance works at SS only. On placement 13 clock tree 6 leaves the partitions 1.5 ps off the top's registers (-12.6 ps with clock tree 5), with 1,826 hold buffers, 182 of them on the link inputs that needed none with the partitions 12.6 ps early; `CLOCK_PARTITION_OFFSET` sets that offset; a run with the partitions about 6.5 ps early put 284 hold buffers on the link inputs, so it stays 0, and why clock tree 5 had none there was not found. Routed on clock tree 5 (route 3), the gate copies' nets, each an `ICGx4` driving up to 24 registers directly, carry nearly all of the 811 clock pins over 60 ps at TT (worst 235 ps), and port register skew reads 69.9 ps at SS; with 12 registers a copy the tree's own estimate at SS counts 266 clock pins over 60 ps against 2,204 with 24, for 2,328 hold buffers against 1,826 and setup after the repair at -50.8 ps against -42.2 ps (runs/regent_rq_cts_6.rst); the flow now copies each gate for every 12 registers. With the earlier layer adjustments that tree's global route left 185 edges over capacity at the lower macro row's pin corners and the stage stopped; with M4 0.10 and M5 to M7 0.05 (now the flow's) it routed with none and 160 nets over three times their span, the fewest of floorplan 2 (run g3, runs/regent_rq_groute_7.rst). A stronger copy, `ICGx8DC` for 24 registers, left setup after the tree at -84.5 ps with 3,592 hold buffers, and is not used.
- Floorplan 2's detour bar is missed by every attempt, and route 3 was routed in detail regardless (runs/regent_rq_route_3.rst): its 202 nets over three times their span are the global route's, and its worst setup paths run through them. The flow's global route of placement 13 left no overflow after layer assignment with clock trees 3, 4 and 5, but 239, 184 and 205 nets over three times their pins' half perimeter, most of them at x = 280 to 360 um, y = 140 to 180 um, where the read chains and plane buses of the eastern columns meet column 5's macro pins and the drain register, in a band whose cells fill only 20 to 43% of it; the worst setup at that stage is a plane bus wire into column 5 or 6 (-857 ps with clock tree 4, -1,098.3 ps with clock tree 5; runs/regent_rq_groute_4.rst to runs/regent_rq_groute_6.rst). Placement 14 held cells in place during global placement (flow/regent_rq/seed_place.tcl, runs/regent_rq_place_14.rst): the FIFO in dense bit slices over the spine, or the write gates in strips under their columns, overflowed the route several times more; a placement region was refused by the global placer, which counted 20,761 um2 of fixed area in any region; holding only the FIFO's drain and head registers in two layers over the spine (variant `s7`) cut the wire by 22% and the nets across x = 290 um from 4,051 to 2,548, but left 8 edges over capacity at the mouths of columns 2 to 4, where the bank logic then stood densest. The options are off in the committed flow. Clock nets held to M5 to M7 left 440 edges over capacity on M6, so they stay on M4 to M7. The project's timing target read figures at that stage from guides read back into a new session, which give no parasitics (the router's warning GRT-0008): those figures, in two earlier records, are void, and the target stops with FAIL at that stage. Placement 12 put 1,681 slew and 4,720 long-wire buffers against 40 and 1,183 for placement 11 (the same on four, six and eight threads), not analysed (runs/regent_rq_place_12.rst).
- The partition's detailed route took 1 hour 13 minutes on eight threads on the earlier machine (route 3) and 40 minutes on this one (route 4), with the same iterations; its first three iterations work on far more than the violations' surroundings, so its time follows the block's whole wiring rather than a few hard spots (runs/rq_plane_route_4.rst).
- The rebudget from flat timing has not been made. Route 6 after ECO 2 has its flat timing, but its setup misses lie on the top's own paths and its hold misses on host request inputs into the top's own registers, in flat timing as in `signoff` (runs/regent_rq_eco_2.rst). The partition is closed to the first split of the budgets.
- The top's static drop on route 6 is 1.96% on VDD after ECO 2 against its 2% (`signoff`, an estimate; 1.95% before it), up from 1.55% on route 5; the worst point lies in the top cell row at the north edge near x = 263 um, beside cells that the repairs placed there, and the rise was not analysed further. Summed with the partition's, the drop is 2.76% and 2.43% against 3% (`make check-targets`). `make regent_rq-ir-estimate` gives the flow's own `analyze_power_grid` estimate on a placed database, which `signoff` cannot extract; it read route 2's copy about 1.1 points above `signoff` (runs/regent_rq_ir_band.rst).
- The top's timing ECO (`flow/regent_rq/eco.tcl`, run by `make signoff` as `make regent_rq-eco-checked` after the finish stage) sizes for setup, repairs hold, places each new delay cell at its load, repairs slew and capacitance on the nets that it changed, sizes for setup again and routes the changed nets (runs/regent_rq_eco_2.rst). `flow/regent_rq/eco_figures.tcl` measures setup, hold, slew and capacitance of the final views one corner a session before and after the edit, and `scripts/eco_check.py` fails the stage where any of them is worse (a slack that stays at or above zero counts as no worse). It failed on route 6's first ECO, whose hold cells drove long wires (-654.1 ps at SS), and passes on ECO 2. It does not compare port skew or clock slew, and the ECO leaves the slew misses of the routed views (1,503 pins at SS, worst 0.537 ns, against route 5's 2,264 pins and 0.48 ns) and their capacitance miss (27.44 fF against route 5's 25.97 fF) as they are. Their wires set the slew, so sizing the drivers does not mend them. ECO 3 (commit 722e196, runs/regent_rq_eco_3.rst) also buffered those nets at least every 60 um. It cut the slew misses at SS to 273 pins (worst 0.453 ns) and met port register skew, but left the capacitance pin at 26.00 fF, setup at SS 9.0 ps worse (-141.9 ps), setup at TT missed (-7.2 ps) and hold at FF 0.4 ps worse, after routing 6,097 nets again. A new ECO may not leave a listed miss larger than before, so the flow keeps ECO 2. The resizer takes the wires off every net of a cell that it resizes, a threshold swap included, so ECO 2 routed 5,427 nets again; its detailed route needs the machine's memory to itself (37.5 GB at its peak on route 6's first ECO).
- Three global routes that ended with overflow stopped their stage right after the flow's antenna repair (EST-0005 from `estimate_parasitics -global_routing`), so they wrote no database and gave no timing; a fourth, run with `SKIP_ANTENNA_REPAIR=1`, went on past that point (runs/regent_rq_place_15.rst). The cause inside the repair was not traced. The committed flow's global route ends without overflow and is not affected.
- `make handoff` passed on route 6 after ECO 2: it wrote every view, and the flat GDS holds the 4 partitions and 30 macros that the netlists hold. The views carry the misses listed above, so they are for trial integration, not a release.
- Mutant 17 of the partition's `mutants` draw (the write clock of the sequence FIFO macro inverted) survives because no input reaches the one case that it changes. The inverted clock writes each entry half a cycle early, which shows only when a read takes the address being written in the same cycle. That needs 128 unread entries, but `req_ready` keeps the FIFO at 128 entries or fewer, and the staged register holds one of them whenever two or more are unread, so at most 127 are unread. `make formal` proves by induction that no write meets a read of its address (formal/sequence.sby), and `make formal-cover` reaches a full FIFO at cycle 132.
- Mutant 108 of the top's draw (bit 7 of `window_count` stuck at 0 at the input of `window_count + 8'd1` in `rq_window`) survives for the same reason. The bit is set only while all 128 slots are counted in the window, and the sprayer allocates a slot only while one is free, so the count is never incremented from 128. `make formal` proves this by induction (formal/window.sby), and fails to prove it without the sprayer's rule.
- Mutant 7 of the partition's draw (the constant 1 in `tail_sequence - record_sequence - 16'd1` of `rq_plane_match` made 0) survives because the term that it changes no longer decides anything. The receive check keeps only responses to the plane's last 128 requests, so a record at the window's output always lies behind the tail, and one more than 127 behind it also lies behind the head, which the other distance finds. No input reaches a case in which the mutant changes the outcome. This was found by reasoning and has no proof in `make formal`.
- Mutant 93 of the partition's draw (`!capture` stuck at 1 in `pending` of `rq_settings_cdc`) and mutant 23 of the top's draw (`access & access_write` stuck at 1 in `changed` of `u_plane1.u_registers`) make a plane's ring node send its settings to the core again whenever the crossing is idle. The core reloads values that it already holds, and a written setting reaches the core up to one `ring_clk` cycle earlier or later than it does now, never more than 3 `ring_clk` plus 3 `clk` cycles after the write's response leaves the node. That is inside the interface's bound of 8 `ring_clk` plus 4 `clk` cycles, so no bench that checks the interface can fail them.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its constraint, macro and supply checks, the floorplan check, the scan shift simulation through the placed partition's chains, the four-state simulation of both levels after reset, `signoff run --early` on the placed partition and on the synthesized top, and prints a closing line with the counts of passed and failed steps. On a clean checkout of commit c1d37c7 it took 10 minutes 42 seconds (9 passed, 0 failed) on the 15-core machine that built route 6, beside the top's `signoff` run; the top's mutants draw, with the directed run added to the bench, takes most of that. On the earlier, slower machine it took about 17 minutes alone (commit ceb975e).

Other targets:

| Command | What it does |
|---|---|
| `make rq_plane-place` | Synthesis, floorplan, power grid, scan and placement of the partition |
| `make rq_plane-abstract` | The partition's LEF, one Liberty view per corner and the mean clock arrival at its registers per corner, for the top |
| `make regent_rq-timing` | Setup and hold of the top at SS and FF; `TOP_TIMING_STAGE=4_cts` after the tree, `5_1_grt` with the global route's parasitics |
| `make regent_rq-ir-estimate` | The top's static drop on a placed database by the flow's own `analyze_power_grid`, one session a net, with the signoff configuration's macro power and bump points (an estimate) |
| `make regent_rq-place` | The same for the top, with the partition's abstract |
| `make check-floorplan LEVEL=rq_plane` | Floorplan, pin, macro, layer and scan targets of a placed level |
| `make signoff` | Builds both levels to GDS stage by stage, ECOs included, keeping every stage whose inputs are unchanged, runs `signoff` at both levels and every script below, and writes the hand-off views (hours; see Full rebuild) |
| `make regent_rq-eco-checked` | The top's timing ECO on its routed views, its final views again, and the check that fails where setup, hold, slew or capacitance at SS, TT or FF is worse than on the routed views |
| `make check-targets` | SLVT share, partition utilization, channels between partitions, south pin order, IR drop summed over both levels, clock arrival at port registers |
| `make flat-timing` | Setup and hold across both levels, flat, in `func` and `shift` at SS and FF, with each port's worst instance |
| `make scan-shift LEVEL=...` | Shifts patterns through every scan chain of a level's gate-level netlist (the top's through the partitions) |
| `make four-state` | Icarus simulation of both levels in which no control output may be unknown after reset |
| `make handoff` | Writes the hand-off views to `build/handoff/`: the partition's LEF and Liberty (SS, TT and FF for `func` and `shift`), GDS, netlist, SPEF and SDC of the partition, the top and the flat design, and the pin order; fails when a view can't be written or the flat GDS's partitions and macros differ from the netlists |
| `make -C model` | The two Murphi protocol models (outside CI) |
| `make formal` | SymbiYosys proofs of the sequence FIFO's and the window's bounds behind two surviving mutants (outside CI); `make formal-cover` shows the full FIFO reachable |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

Builds go to `build/`, which may be a link to a cache folder.

### Full rebuild

`make signoff` builds each level one stage at a time (synthesis, floorplan, placement, clock tree, global route, detailed route, finish, ECO, and the partition's abstract) on `SIGNOFF_CORES` threads (8 by default). The results repeat only at a fixed thread count, so keep it. `scripts/stages.py` records each finished stage under `build/LEVEL/stages/` with a hash of what it reads: the tool versions and the flow's own scripts, the level's RTL (for the partition, the sources that its design description lists; for the top, every RTL file), its constraints and the pin order, the settings of the level's `config.mk` that the stage reads first, the hook scripts that those settings name with every project script that they source, and the record of the stage before it. At the top, synthesis also reads the partition's abstract. The hash is taken when the stage starts, so a file edited while the stage runs makes it run again next time. A setting that the stage table in `scripts/stages.py` does not name counts as a synthesis input.

A stopped run resumes where its inputs last changed: run `make signoff` again. It keeps every stage whose record matches, gives the kept results new dates in build order so that make takes them as current, and removes the results of the first changed stage and of every stage after it. A changed ECO script takes its level back to the finish stage, since the ECO edits the finish stage's results in place. The `signoff` runs are kept the same way, with their verdicts, when nothing that they read has changed. Dates alone never decide, so a fresh checkout over a kept build folder resumes too.

On the 15-core machine of routes 4 to 6, the steps took: the partition's flow to GDS 54 minutes, its ECO and abstract 5 (route 4), and its `signoff` run 15 on four jobs beside the top's detailed route (route 5); the top's synthesis 2, floorplan 2, placement 21, clock tree 15, global route with its slew repair 49, detailed route 107 and finish 8 (route 6). On route 6 the top's ECO stage took 85 minutes (ECO 2), its `signoff` run 34 minutes (eight jobs), `make check-targets` 5, `make flat-timing` 6 and the top's scan shift simulation 16. A full run from an empty build folder therefore takes about seven and a half hours, more than one session, and resumes from its kept stages; the top's detailed route and its ECO each need the machine's memory to themselves.

Once the partition's abstract is written, its `signoff` run, its scan shift and the four-state simulation run beside the top's build on `SIGNOFF_SIDE_CORES` threads (6). Each step's verdict and duration go to `build/signoff_logs/durations.tsv`, and the last lines count the steps that passed and failed.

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
