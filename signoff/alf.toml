include = "signoff/alf.limits.toml"
design = "design.json"

# The layout judged; CI judges the placed stage with -D stage=place
[vars]
stage = "final"

[files]
synth = "build/alf/synth.v"
def = "build/alf/$stage.def"
gds = "build/alf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alf_shift.sdc"]

# The kit's fakeram models are empty or differ from the Liberty, so our own stand in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement, so scan_in and scan_out are rewired there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken through the two-flop synchronizer u_sync"


# The plan's clock tree targets at the slow corner
[[goal]]
figure = "clock_latency_ns"
max = 0.300

[[goal]]
figure = "clock_skew_ns"
max = 0.040
