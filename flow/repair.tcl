source flow/kit.tcl
source flow/settings.tcl
source flow/report.tcl

read_db $::env(BUILD)/place.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_stage "placement"
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# Electrical and setup repair at both corners
# Hold waits for the clock tree, which moves the macros' clocks ahead of their registers.
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage "placement repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}

write_db $::env(BUILD)/repair.odb
write_def $::env(BUILD)/repair.def
