include = ["signoff/regent_rq.limits.toml", "signoff/regent_rq.sources.toml"]
design = "designs/regent_rq.json"

# The top holds four partitions' layouts and about 74,000 instances of its own, against about
# 25,000 in a partition, so every tool's time-out is multiplied by four
patience = 4

# Flow stage whose database the logic checks read; an earlier one (-D stage=3_place) serves before routing
[vars]
stage = "6_final"

# Synthesized netlist and the routed layout of the flow
[files]
synth = "build/regent_rq/results/asap7/regent_rq/base/1_2_yosys.v"
odb = "build/regent_rq/results/asap7/regent_rq/base/$stage.odb"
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

# Scan chains stitched by the flow onto the RTL's scan ports, compared with scan_en and the partitions' scan inputs held low
[[inserted]]
hold = { scan_en = 0, "u_plane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop to a scan flop and stitches six chains by location. It threads chain 1 through the top's ring_clk flops ahead of the partitions' and ends chains 2 to 5 on a top flop, where the RTL ties scan_out[0] low and joins the others straight to the partitions. The partitions' scan inputs are held low as well. A partition reads them only while scan_en is high, and the stitch moves u_plane0's scan_in[1] onto the top's last ring_clk flop."

# The request header's kind field is always 1 and its top bits are reserved, so these bits are constant
[[allow]]
what = "constant_output"
names = ["plane*_tx_flit[102]", "plane*_tx_flit[103]", "plane*_tx_flit[120]", "plane*_tx_flit[121]", "plane*_tx_flit[122]", "plane*_tx_flit[123]", "plane*_tx_flit[124]", "plane*_tx_flit[125]", "plane*_tx_flit[126]", "plane*_tx_flit[127]"]
reason = "Request header of each plane: kind (bits 103:102) is 1 for every request and bits 127:120 are reserved, driven as zero. The top ties them, since the partition's abstract has no arc for a constant output."

# Reserved bits of the host request word
[[allow]]
what = "unread_input"
names = ["host_req_data[93]", "host_req_data[94]", "host_req_data[95]", "host_req_data[96]", "host_req_data[97]", "host_req_data[98]", "host_req_data[99]", "host_req_data[100]", "host_req_data[101]", "host_req_data[102]", "host_req_data[103]", "host_req_data[104]", "host_req_data[105]", "host_req_data[106]", "host_req_data[107]", "host_req_data[108]", "host_req_data[109]", "host_req_data[110]", "host_req_data[111]", "host_req_data[112]", "host_req_data[113]", "host_req_data[114]", "host_req_data[115]", "host_req_data[116]", "host_req_data[117]", "host_req_data[118]", "host_req_data[119]", "host_req_data[120]", "host_req_data[121]", "host_req_data[122]", "host_req_data[123]", "host_req_data[124]", "host_req_data[125]", "host_req_data[126]", "host_req_data[127]"]
reason = "Host request word: bits 127:93 are reserved and ignored on input."

# Both resets are asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Core and ring resets are asserted asynchronously at the pins, and each enters only its own domain's two-stage rq_sync (u_core_reset on clk, u_ring_reset on ring_clk)."

# Toggle handshake of the top's settings between ring_clk and clk, each through a two-stage rq_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.u_cdc.request", "u_settings.u_cdc.seen", "u_settings.u_cdc.asking"]
reason = "Request toggle of the settings transfer into clk, and the acknowledge and ask back into ring_clk. Each enters its own rq_sync."

# Held settings, loaded in clk only after the synchronized toggle arrives
[[crossing]]
scheme = "qualified"
from = ["u_settings.u_cdc.held"]
to = ["u_settings.u_cdc.core_settings"]
reason = "Retry limit and plane enable held in ring_clk while the toggle crosses, and clk loads them on the synchronized request."
