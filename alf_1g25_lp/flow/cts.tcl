source flow/kit.tcl
source flow/settings.tcl
source flow/settings_cts.tcl
source flow/report.tcl

read_db $::env(BUILD)/repair.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Clock wires are estimated as on M5, where the tree's long wires go; the platform's default
# is nearly three times that resistance.
set_wire_rc -clock -layer M5

# Macro clock gates come off the net while the tree is built
# Each macro's clock pin is behind a clock gate of its own, which the macro clock step joins to the
# register tree; the tree would otherwise balance the gate as one of its sinks.
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      error "Macro clocks: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    lappend macro_clock_pins $pin
    lappend macro_gates $gate
    [$gate findITerm CLK] disconnect
  }
}

# One tree of LVT buffers from the north pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

# Propagated clocks and port budgets from the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/macro_clocks.tcl
source flow/constraints.tcl
estimate_parasitics -placement

report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_stage "clock tree"
report_tree_power
report_macro_hold "after the tree"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Setup, then hold with the delay cells freed
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage "clock tree repair"
report_macro_hold "after repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}
report_checks -path_delay min -digits 1

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
