include = "signoff/alf_1g25_eco1.limits.toml"
design = "$layout/design.json"

# Release 2.2: the metal-only ECO on the spare base of release 2.1 (make/spare_eco.mk). The design
# description, RTL and bench are 2.2's copy of the sources that make eco2-src writes: 2.1's copy with
# the patches in alf_1g25_eco1/patches applied.
[vars]
layout = "build/alf_1g25_eco1"
stage = "final"

[files]
synth = "$layout/synth.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["alf_1g25/constraints/alf_func.sdc"]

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


# 2.1's final layout is the start. The ECO joins spare cells to the logic and routes only their nets,
# so every cell, fill included, stays where 2.1 put it, and the clock tree is 2.1's.
[frozen]
start = "build/alf_1g25_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 2.2 changes metal and vias only, on release 2.1's base layers"

# The plan's clock tree targets at the slow corner
[[goal]]
figure = "clock_latency_ns"
max = 0.300

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# The ECO plan: no cell added, removed, resized or moved, and only the nets that the ECO stage lists
# routed again
[[goal]]
figure = "cells_added"
max = 0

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
max = 9

# Release 1.0's faults, planted in 2.2's copy of the sources after its own patches
[[fault]]
name = "r1_coef_read_on_step"
build = "make eco2-src ECO2_PATCHES='tests/faults/r1_coef_read_on_step.patch'"
fails = "bench:run/test=stall,seed=1"

[[fault]]
name = "r1_linebuf_read_on_step"
build = "make eco2-src ECO2_PATCHES='tests/faults/r1_linebuf_read_on_step.patch'"
fails = "bench:run/test=stall,seed=1"

[[fault]]
name = "r2_drain_by_count"
build = "make eco2-src ECO2_PATCHES='tests/faults/r2_drain_by_count.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "r3_no_boundary_full_last_row"
build = "make eco2-src ECO2_PATCHES='tests/faults/r3_no_boundary_full_last_row.patch'"
fails = "bench:run/test=h128"

[[fault]]
name = "r4_class_not_stored"
build = "make eco2-src ECO2_PATCHES='tests/faults/r4_class_not_stored.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "r6_ready_in_reset"
build = "make eco2-src ECO2_PATCHES='tests/faults/r6_ready_in_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "r6_valid_in_reset"
build = "make eco2-src ECO2_PATCHES='tests/faults/r6_valid_in_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "s1_linebuf_half_late"
build = "make eco2-src ECO2_PATCHES='tests/faults/s1_linebuf_half_late.patch'"
fails = "bench:run/test=holds"

[[fault]]
name = "s1_coef_word_every_step"
build = "make eco2-src ECO2_PATCHES='tests/faults/s1_coef_word_every_step.patch'"
fails = "bench:run/test=holds"

[[fault]]
name = "s4_no_discard_after_reset"
build = "make eco2-src ECO2_PATCHES='tests/faults/s4_no_discard_after_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "stall_beat_lost_on_hold"
build = "make eco2-src ECO2_PATCHES='tests/faults/stall_beat_lost_on_hold.patch'"
fails = "bench:run/test=stall,seed=1"

[[fault]]
name = "ctu_slot_by_line_end"
build = "make eco2-src ECO2_PATCHES='tests/faults/ctu_slot_by_line_end.patch'"
fails = "bench:run/test=meet,seed=1"

[[fault]]
name = "ctu_slot_by_next_beat"
build = "make eco2-src ECO2_PATCHES='tests/faults/ctu_slot_by_next_beat.patch'"
fails = "bench:run/test=ctuwin,seed=1"

[[fault]]
name = "parser_survives_reset"
build = "make eco2-src ECO2_PATCHES='tests/faults/parser_survives_reset.patch'"
fails = "bench:run/test=meet,seed=1"

# Release 1.1's faults on 2.2: the header range check left out, and planted with wrong bounds
# 2.2's patch holds release 1.1's check in its context, so this fault takes the check out after it
[[fault]]
name = "header_range_check_left_out"
build = "make eco2-src ECO2_PATCHES='tests/faults/eco2_range_check_left_out.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "header_upper_bound_by_bit3"
build = "make eco2-src ECO2_PATCHES='tests/faults/eco1_upper_bound.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "header_upper_bound_8191"
build = "make eco2-src ECO2_PATCHES='tests/faults/eco1_upper_bound_8191.patch'"
fails = "bench:run/test=packets,seed=1"

# 2.2's bench and model on an RTL without 2.2's patch (2.1's parser): the packets run, which plays the
# long packets, must fail
[[fault]]
name = "long_packet_rule_left_out"
build = "make eco2-src ECO2_RTL_PATCH="
fails = "bench:run/test=packets,seed=1"

# 2.2's rule on one enable only: a long CTU control taken at its first beat, then a long header
[[fault]]
name = "long_ctu_control_taken"
build = "make eco2-src ECO2_PATCHES='tests/faults/eco2_long_ctu_taken.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "long_header_taken"
build = "make eco2-src ECO2_PATCHES='tests/faults/eco2_long_header_taken.patch'"
fails = "bench:run/test=packets,seed=1"
