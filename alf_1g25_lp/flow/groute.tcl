source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report.tcl

read_db $::env(BUILD)/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Global route
# The router accepts edges over their derated capacity while tracks are free, and writes them to
# the congestion report; the flow stops on any such overflow instead.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $::env(BUILD)/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  error "Global route overflows; the edges are in $congestion_report"
}

estimate_parasitics -global_routing
report_stage "global route"

# Repair on the global routes, which follow the cells that it changes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Size recovery: cells on paths with slack at the slow corner are downsized down to the margin,
# then hold at the fast corner is repaired again
report_power -scene slow -digits 4
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_power -scene slow -digits 4
detailed_placement
check_placement
global_route -end_incremental
if {[file exists $congestion_report]} {
  error "Global route overflows after repair; the edges are in $congestion_report"
}

estimate_parasitics -global_routing
report_stage "global route repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}

# Antennas
# The kit's LEF gives no antenna rules, so the check is expected to count nothing; the
# router cures what it would find with bridges.
set antenna_nets [check_antennas]
puts "Antenna check on the global routes: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

write_db $::env(BUILD)/groute.odb
write_def $::env(BUILD)/groute.def
