# Regent-RQ

Regent-RQ is the read requester and reorder buffer for one host socket of a memory-fabric NIC. It takes host reads of up to 4 KB on a 128-bit request port, cuts them into 256-byte packets, sprays the packets over four fabric planes by deficit round robin, gathers the response flits into a 128-slot reorder buffer and returns the data in request order on a 512-bit response port. It is built in ASAP7 at 1.125 GHz as a top level, `regent_rq`, that holds four instances of one hardened partition, `rq_plane`, with 30 SRAM macros in all.

![rq_plane routed](runs/img/rq_plane_route.png)

The partition `rq_plane` after routing: link pins on the south edge, crossbar and request pins on the north edge, and the three register-file macros on the east edge. `runs/img/regent_rq_place_7_congestion.png` shows the placed top with what is left of its global route overflow.

**Status: not signed off.** The RTL of both levels passes its bench with full line coverage. The partition is routed to GDS with no routing violation and has had a full `signoff` run, in which one port register misses its skew limit by 0.04 ps. The top is placed; its global route still overflows and its clock tree is not built, so it has no routed database, GDS or full `signoff` run. Every open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named. Timing and power involve the register-file and SRAM macros, whose views are abstract and typical only, so every timing, power and IR figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | `rq_plane` routed +54.1 ps (`signoff`); `regent_rq` placed -84.2 ps on the scan output `scan_out[5]`, every other endpoint within -1.9 ps | runs/rq_plane_route_1.rst, runs/regent_rq_place_8.rst |
| Hold at SS and FF | slack at least 0 | `rq_plane` routed +6.7 ps (`signoff`); `regent_rq` not routed | runs/rq_plane_route_1.rst |
| Skew at port registers | within 5% of the period or 30 ps of the mean | `rq_plane` 44.5 ps at SS against 44.4 ps (one register); `regent_rq` no tree | runs/rq_plane_route_1.rst |
| Sustained rate, all planes full, 454 ns round trip | at most 4,250 cycles per 1,000 packets | 4,250 | bench `test=workload`, runs/workload_rate.rst |
| Latency, last flit to first host word | at most 13 cycles | 12 | bench `test=latency` |
| Coverage | 90% of lines and branches at both levels | lines 100% at both levels, branches 99.0% (`rq_plane`) and 99.5% (`regent_rq`) | CI |
| SLVT share | at most 35% of cells | 6.5% of all cells, placed (`rq_plane` 2.5%, `regent_rq` 12.4%) | `make check-targets` on placement 6 |
| Partition utilization | 54% at RTL freeze | 55.3% at the floorplan; RTL not frozen | `make check-targets` |
| Routing layers | M1 to M6 (partition), M1 to M7 with M8 and M9 for power (top) | `rq_plane` routed on M2 to M6; top not routed | runs/rq_plane_route_1.rst |
| Channels between partitions | at most 12 um | 10.37 um | `make check-targets` |
| Global route of the top (plan finding R8) | no overflow | 1,105 gcell edges over capacity (5,132 before the read mux became two chains), at the lower macro row's pin corners | runs/regent_rq_place_7.rst |
| Static IR drop | at most 3% (1% partition, 2% top) | `rq_plane` passes its 1% in `signoff`; the top is not routed | runs/rq_plane_route_1.rst |
| Size | about 92,000 cells | 102,910 at first synthesis with 128 slots (4 x 16,439 + 37,154); 100,473 with 64 slots | runs/regent_rq_place_1.rst |
| Sign-off | SIGNOFF PASS at both levels | `rq_plane`: every check but `clocks` (port skew) and `record` passes or is listed; `regent_rq`: lock, design, bench, mutants and coverage pass | runs/rq_plane_route_1.rst, CI |

## Open items

- The top's placed setup is limited by the scan outputs on the west edge (-84.2 ps on `scan_out[5]`), whose long wires the repair buffers in long hops (runs/regent_rq_place_8.rst).
- The top's global route overflows by 1,105 gcell edges at the lower left corners of the lower macro row, so its detailed route has not been started.
- The top's clock tree: the reorder macros' clock pins have no ungated clock net near them, and the repair after the first tree reported -447 ps on a `ring_clk` synchronizer stage fed from `clk`. Both are described in runs/regent_rq_place_7.rst.
- One port register of the partition is clocked 0.04 ps early at SS; the ECO that would move it is not written.
- Flat timing across both levels, the top's scan shift simulation on its final netlist, the summed IR drop, the partition's outline at 54% and the RTL freeze wait for the routed top.
- The partition's detailed route took 3 hours 22 minutes, most of it on M2 and M3.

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
