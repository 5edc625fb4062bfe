include = "signoff/rq_plane.limits.toml"
design = "designs/rq_plane.json"

# Synthesized netlist and the routed layout of the flow
[files]
synth = "build/rq_plane/results/asap7/rq_plane/base/1_2_yosys.v"
odb = "build/rq_plane/results/asap7/rq_plane/base/6_final.odb"
gds = "build/rq_plane/results/asap7/rq_plane/base/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/rq_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rq_plane.shift.sdc"]

# sequence FIFO and ingress FIFO macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# reorder data macro of the top, simulated by the bench around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Port budgets of the partition, split from the top-level paths (doc/budgets.rst)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Link ports under the top's die pins
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

# North ports toward the top's band registers
[[timing.port]]
name = ["plane_index*", "req_*", "wr_*", "evt_*", "weight*", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.48]

# Synchronized core reset from the top
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

# Ring chain between neighbours: an output budget and the next input budget cover one ring period and the wire
[[timing.port]]
name = ["ring_*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.5]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Power of the macros from the specification's SRAM estimates (two-port 128x64 and 64x64)
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
