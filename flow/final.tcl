source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report.tcl

read_db $::env(BUILD)/route.odb

# Fill every row
filler_placement $filler_cells
global_connect
check_placement

source flow/scan_trace.tcl

# Router's check with the fill in
detailed_route -check_only -output_drc $::env(BUILD)/final_drc.rpt

# Database, DEF and netlist, before any extraction, which drops the router's patches
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $::env(BUILD)/final.v

# Timing on the extracted wires, in the functional mode as signed off
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage "final"
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}

# Worst slew at the clock pins of registers, clock gates and macros, at the slow corner
set worst_slew 0.0
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Clock pin slew: at most %.1f ps, at %s" $worst_slew $worst_pin]
