include = "signoff/alf_1g25_ar.limits.toml"
design = "$layout/design.json"

# Release 2.4: area recovery on the 1.25 GHz grade, 2.3's netlist laid out again (make/variant_ar.mk).
# The design description, RTL and bench are 2.4's copy of the sources that make ar-src writes: 2.3's
# copy with 2.4's layout files from alf_1g25_ar/.
[vars]
layout = "build/alf_1g25_ar"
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
reason = "the scan flops are swapped in after the floorplan, the chains stitched after placement and again by clock leaf after the tree, so scan_in and scan_out are rewired there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken through the two-flop synchronizer u_sync"


# 2.4 is a drop-in for release 2.3: its layout is built afresh from 2.3's netlist, but ports, pin shapes,
# pin order and outline are 2.3's
[frozen]
start = "build/alf_1g25_lp/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 is 2.3's netlist placed and routed anew with fewer hold cells, inside 2.3's outline and pins"

# The plan's clock tree targets at the slow corner
[[goal]]
figure = "clock_latency_ns"
max = 0.300

[[goal]]
figure = "clock_skew_ns"
max = 0.040

# Release 2.3's faults (1.0's, 1.1's, 2.2's and 2.3's own), planted in 2.4's copy of the sources
# The late load reads the macro's held output on 2.3, since the idle macro is not clocked. Only a
# coefficient write in the held cycle changes that output, and the packets run makes one.
[[fault]]
name = "r1_coef_read_on_step"
build = "make ar-src AREC_PATCHES='tests/faults/r1_coef_read_on_step.patch'"
fails = "bench:run/test=packets,seed=1"

# Release 1.0's r1_linebuf_read_on_step is left out: on 2.3 the line buffers are accessed only on
# steps, and their gated clock keeps the read word at the pins until the late load takes it, so no
# run tells it apart (all twelve pass with it planted; argued, not proven equivalent)
[[fault]]
name = "r2_drain_by_count"
build = "make ar-src AREC_PATCHES='tests/faults/r2_drain_by_count.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "r3_no_boundary_full_last_row"
build = "make ar-src AREC_PATCHES='tests/faults/r3_no_boundary_full_last_row.patch'"
fails = "bench:run/test=h128"

[[fault]]
name = "r4_class_not_stored"
build = "make ar-src AREC_PATCHES='tests/faults/r4_class_not_stored.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "r6_ready_in_reset"
build = "make ar-src AREC_PATCHES='tests/faults/r6_ready_in_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "r6_valid_in_reset"
build = "make ar-src AREC_PATCHES='tests/faults/r6_valid_in_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "s1_linebuf_half_late"
build = "make ar-src AREC_PATCHES='tests/faults/s1_linebuf_half_late.patch'"
fails = "bench:run/test=holds"

# Release 1.0's s1_coef_word_every_step is left out: 2.3's coefficient register loads only for the
# beat that read, one step after the word register's load for that beat, so the word register's
# extra loads never reach it (all twelve runs pass with it planted; argued, not proven equivalent)
[[fault]]
name = "s4_no_discard_after_reset"
build = "make ar-src AREC_PATCHES='tests/faults/s4_no_discard_after_reset.patch'"
fails = "bench:run/test=reset,seed=1"

[[fault]]
name = "stall_beat_lost_on_hold"
build = "make ar-src AREC_PATCHES='tests/faults/stall_beat_lost_on_hold.patch'"
fails = "bench:run/test=stall,seed=1"

[[fault]]
name = "ctu_slot_by_line_end"
build = "make ar-src AREC_PATCHES='tests/faults/ctu_slot_by_line_end.patch'"
fails = "bench:run/test=meet,seed=1"

[[fault]]
name = "ctu_slot_by_next_beat"
build = "make ar-src AREC_PATCHES='tests/faults/ctu_slot_by_next_beat.patch'"
fails = "bench:run/test=ctuwin,seed=1"

# 2.3's parser group is clock-gated, so the reset is taken out by a patch of 2.3's own
[[fault]]
name = "parser_survives_reset"
build = "make ar-src AREC_PATCHES='tests/faults/lp_parser_survives_reset.patch'"
fails = "bench:run/test=meet,seed=1"

# Release 1.1's faults on 2.2: the header range check left out, and planted with wrong bounds
# On 2.3 the check is taken out of the header group's load enable
[[fault]]
name = "header_range_check_left_out"
build = "make ar-src AREC_PATCHES='tests/faults/lp_header_range_check_left_out.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "header_upper_bound_by_bit3"
build = "make ar-src AREC_PATCHES='tests/faults/eco1_upper_bound.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "header_upper_bound_8191"
build = "make ar-src AREC_PATCHES='tests/faults/eco1_upper_bound_8191.patch'"
fails = "bench:run/test=packets,seed=1"

# 2.2's rule left out: the header and CTU loads without the last-beat term, as 2.1's parser has
# them. 2.3's patch holds the rule in its context, so it no longer applies without 2.2's RTL patch.
[[fault]]
name = "long_packet_rule_left_out"
build = "make ar-src AREC_PATCHES='tests/faults/lp_long_packet_rule_left_out.patch'"
fails = "bench:run/test=packets,seed=1"

# 2.2's rule on one enable only: a long CTU control taken at its first beat, then a long header
[[fault]]
name = "long_ctu_control_taken"
build = "make ar-src AREC_PATCHES='tests/faults/lp_long_ctu_control_taken.patch'"
fails = "bench:run/test=packets,seed=1"

[[fault]]
name = "long_header_taken"
build = "make ar-src AREC_PATCHES='tests/faults/lp_long_header_taken.patch'"
fails = "bench:run/test=packets,seed=1"

# Release 2.3's power measures, one fault each
# Coefficient macros clocked for reads only, so coefficient writes are lost
[[fault]]
name = "lp_macro_gate_on_reads"
build = "make ar-src AREC_PATCHES='tests/faults/lp_macro_gate_on_reads.patch'"
fails = "bench:run/test=workload"

# Classifier stages loaded for the line after a block's first row
[[fault]]
name = "lp_classifier_tag_line_off"
build = "make ar-src AREC_PATCHES='tests/faults/lp_classifier_tag_line_off.patch'"
fails = "bench:run/test=workload"

# Parser group gated by its load enable alone: the meet run resets in mid-packet
[[fault]]
name = "lp_parser_gate_without_reset"
build = "make ar-src AREC_PATCHES='tests/faults/lp_parser_gate_without_reset.patch'"
fails = "bench:run/test=meet,seed=1"

[[fault]]
name = "lp_coef_register_second_beat"
build = "make ar-src AREC_PATCHES='tests/faults/lp_coef_register_second_beat.patch'"
fails = "bench:run/test=workload"
