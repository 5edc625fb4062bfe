include = "signoff/rq_plane.limits.toml"
design = "designs/rq_plane.json"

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
