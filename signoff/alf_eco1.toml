include = "signoff/alf.limits.toml"
design = "build/eco1/design.json"

# Release 1.1: the ECO on the routed database of release 1.0 (make/eco.mk). The design description,
# RTL and bench are the patched copy that make eco-src writes from eco/.
[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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


# Release 1.0's final layout is the start. The ECO adds cells in free sites and routes only their nets,
# so ports, pins, outline, clock tree and every start cell's place stay as they were.
[frozen]
start = "build/alf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the header range check beside the parser; fill cells under the new cells are removed and their gaps filled again, which the placement check leaves out as fill"

# The plan's clock tree targets at the slow corner
[[goal]]
figure = "clock_latency_ns"
max = 0.300

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# The ECO plan: seven cells of logic, and 24 nets routed again (the old load enable, the 16 head bits
# that the check reads, the new enable and six nets inside the check); no start cell moved, resized
# or removed
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# The 1.1 bench on the 1.0 RTL: the packets run, which plays the bad headers, must fail
[[fault]]
name = "header_range_check_left_out"
build = "make eco-src ECO_PATCHES='eco/model.patch eco/bench.patch'"
fails = "bench:run/test=packets,seed=1"

# The range check with a wrong upper bound, planted after the RTL patch: the packets run must fail
[[fault]]
name = "header_upper_bound_by_bit3"
build = "make eco-src ECO_PATCHES='eco/rtl.patch tests/faults/eco1_upper_bound.patch eco/model.patch eco/bench.patch'"
fails = "bench:run/test=packets,seed=1"

# The range check refusing H = 8192, planted after the RTL patch: the packets run must fail
[[fault]]
name = "header_upper_bound_8191"
build = "make eco-src ECO_PATCHES='eco/rtl.patch tests/faults/eco1_upper_bound_8191.patch eco/model.patch eco/bench.patch'"
fails = "bench:run/test=packets,seed=1"
