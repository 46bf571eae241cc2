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

# Each serious review finding's fix, undone in a copy, fails the run that covers it
[[fault]]
patch = "tests/faults/r1_coef_read_on_step.patch"
fails = "bench:run/test=stall,seed=1"

[[fault]]
patch = "tests/faults/r1_linebuf_read_on_step.patch"
fails = "bench:run/test=stall,seed=1"

[[fault]]
patch = "tests/faults/r2_drain_by_count.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r3_no_boundary_full_last_row.patch"
fails = "bench:run/test=h128"

[[fault]]
patch = "tests/faults/r4_class_not_stored.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r6_ready_in_reset.patch"
fails = "bench:run/test=reset,seed=1"

[[fault]]
patch = "tests/faults/r6_valid_in_reset.patch"
fails = "bench:run/test=reset,seed=1"

[[fault]]
patch = "tests/faults/s1_linebuf_half_late.patch"
fails = "bench:run/test=holds"

[[fault]]
patch = "tests/faults/s1_coef_word_every_step.patch"
fails = "bench:run/test=holds"

[[fault]]
patch = "tests/faults/s4_no_discard_after_reset.patch"
fails = "bench:run/test=reset,seed=1"

# The stall test and the meeting points of the interface notes: each stated outcome, changed in a
# copy, fails the run that the notes name for it
[[fault]]
patch = "tests/faults/stall_beat_lost_on_hold.patch"
fails = "bench:run/test=stall,seed=1"

[[fault]]
patch = "tests/faults/ctu_slot_by_line_end.patch"
fails = "bench:run/test=meet,seed=1"

[[fault]]
patch = "tests/faults/ctu_slot_by_next_beat.patch"
fails = "bench:run/test=ctuwin,seed=1"

[[fault]]
patch = "tests/faults/parser_survives_reset.patch"
fails = "bench:run/test=meet,seed=1"
