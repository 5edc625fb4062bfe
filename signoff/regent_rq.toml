include = ["signoff/regent_rq.limits.toml", "signoff/regent_rq.sources.toml"]
design = "designs/regent_rq.json"

# Synthesized netlist and the routed layout of the flow
[files]
synth = "build/regent_rq/results/asap7/regent_rq/base/1_2_yosys.v"
odb = "build/regent_rq/results/asap7/regent_rq/base/6_final.odb"
gds = "build/regent_rq/results/asap7/regent_rq/base/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/regent_rq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regent_rq.shift.sdc"]

# reorder data and descriptor store macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Hardened partition, by its abstract from the partition's flow
[[macro]]
name = "rq_plane"
lef = "build/rq_plane/abstract/rq_plane.lef"
gds = "build/rq_plane/results/asap7/rq_plane/base/6_final.gds"
lib = { slow = "build/rq_plane/abstract/rq_plane_SS.lib", typical = "build/rq_plane/abstract/rq_plane_TT.lib", fast = "build/rq_plane/abstract/rq_plane_FF.lib" }

# Power of the macros from the specification's SRAM estimates; the bump sources are in the included
# fragment, and each partition counts with its own run's power
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
