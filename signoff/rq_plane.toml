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

# Scan chains stitched by the flow onto the RTL's scan ports, compared with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop to a scan flop and stitches the chains by location; the RTL ties scan_out low."

# The request header's kind field is always 1 and its top bits are reserved, so these bits are constant
[[allow]]
what = "constant_output"
names = ["link_tx_flit[102]", "link_tx_flit[103]", "link_tx_flit[120]", "link_tx_flit[121]", "link_tx_flit[122]", "link_tx_flit[123]", "link_tx_flit[124]", "link_tx_flit[125]", "link_tx_flit[126]", "link_tx_flit[127]"]
reason = "Request header: kind (bits 103:102) is 1 for every request and bits 127:120 are reserved, driven as zero."

# Toggle handshakes between clk and ring_clk, each through a two-stage rq_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_epoch.acknowledge", "u_epoch.request", "u_registers.u_settings.asking", "u_registers.u_settings.request", "u_registers.u_settings.seen", "u_registers.u_status.request", "u_registers.u_status.seen"]
reason = "Request and acknowledge toggles of the settings, status and epoch transfers; each enters its own rq_sync."

# Each domain's registered reset enters the other domain only through rq_sync
[[crossing]]
scheme = "reset"
from = ["reset", "ring_reset"]
reason = "The core and ring resets are registered in their own domains and seen by the other only through rq_sync."

# Held words, loaded in the other domain only after the synchronized toggle arrives
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status.held"]
to = ["u_registers.u_status.ring_status"]
reason = "Status snapshot held in clk while the toggle crosses; ring_clk loads it on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_settings.held"]
to = ["u_registers.u_settings.core_settings"]
reason = "Settings held in ring_clk while the toggle crosses; clk loads them on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_epoch.counted"]
to = ["u_epoch.ring_epoch"]
reason = "Core reset count held in clk; ring_clk loads it on the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_epoch.ring_epoch"]
to = ["u_epoch.core_epoch"]
reason = "Epoch held in ring_clk; clk loads it on the synchronized request."
