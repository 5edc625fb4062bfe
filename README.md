# Regent-RQ

Regent-RQ is the read requester and reorder buffer for one host socket of a memory-fabric NIC. It takes host reads of up to 4 KB on a 128-bit request port, cuts them into 256-byte packets, sprays the packets over four fabric planes by deficit round robin, gathers the response flits into a 128-slot reorder buffer and returns the data in request order on a 512-bit response port. It is built in ASAP7 at 1.125 GHz as a top level, `regent_rq`, that holds four instances of one hardened partition, `rq_plane`, with 30 SRAM macros in all.

![regent_rq placed](runs/img/regent_rq_place.png)

The top after placement: the four partitions on the south edge, the host spine between `u_plane1` and `u_plane2` with the descriptor store, and the two rows of reorder macros. `runs/img/rq_plane_place.png` shows the placed partition.

**Status: not signed off.** The RTL of both levels is complete and passes its bench; both levels are placed on their designed floorplans. Clock trees, routing, GDS and the full `signoff` run are not done yet. Every open item stands in `signoff/pending` with its figure.

## Targets

Figures from the runs named; placed timing uses ideal clocks and the abstract views of the SRAM macros, so every timing and area figure below is an estimate until the levels are routed and extracted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | `rq_plane` placed +103.4 ps, +43.8 ps after its clock tree; `regent_rq` placed -7.2 ps (TNS -53.4 ps) after a repair step, -191.4 ps without it | runs/rq_plane_place_2.rst, runs/regent_rq_place_3.rst |
| Hold at SS and FF | slack at least 0 | not measured on a routed layout; `rq_plane` +2.3 ps at FF after its clock tree | runs/rq_plane_place_2.rst |
| Sustained rate, all planes full, 454 ns round trip | at most 4,250 cycles per 1,000 packets | 4,250 | bench `test=workload`, runs/workload_rate.rst |
| Latency, last flit to first host word | at most 13 cycles | 12 | bench `test=latency` |
| SLVT share | at most 35% of cells | `rq_plane` 2.2% placed; `regent_rq` not counted yet | runs/rq_plane_place_1.rst |
| Partition utilization | 54% at RTL freeze | 55.5% placed (54.2% at floorplan); RTL not frozen | runs/rq_plane_place_1.rst |
| Routing layers | M1 to M6 (partition), M1 to M7 with M8 and M9 for power (top) | set in the flow; no level routed yet | |
| Channels between partitions | at most 12 um | 10 um by floorplan | flow/regent_rq/floorplan.tcl |
| Global route of the top (plan finding R8) | no overflow | 4,931 gcell edges over capacity (102,432 on the first placement), in the band where it meets the lower macro row | runs/regent_rq_place_3.rst |
| Static IR drop | at most 3% (1% partition, 2% top) | not measured | |
| Size | about 92,000 cells | 102,910 at first synthesis with 128 slots (4 x 16,439 + 37,154); 100,473 with 64 slots | runs/regent_rq_place_1.rst |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; the rest is open in `signoff/pending` | CI |

## Open items

- The top's placed setup at SS is -7.2 ps only after a timing repair step; the read mux's select and the write crossbar still lead, and their structural fixes remain (runs/regent_rq_place_1.rst to runs/regent_rq_place_3.rst).
- The top's global route overflows by 4,931 gcell edges, in the band where the read and write data meet the lower macro row, so detailed routing has not been started.
- Clock trees, routing, GDS, views, power and IR, flat timing, coverage and RTL freeze are the next work; `signoff/pending` lists each sign-off check that is open.

The figures above come from the runs named: the partition's on its RTL with the clock-gate enable change (commit 29d1e10), the top's third placement on the top RTL as it stands (unchanged since commit a2a95b8) with the first partition abstract.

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
| `make handoff` | Copies GDS, netlist, SPEF, LEF, Liberty, SDC and pin order of both levels to `build/handoff/` |
| `make -C model` | The two Murphi protocol models (outside CI) |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command (its sign-off), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3 and, for `make -C model`, Debian's `rumur`. `scripts/install_tools.sh` installs the Debian packages that the checks use and fails when a tool is missing.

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
