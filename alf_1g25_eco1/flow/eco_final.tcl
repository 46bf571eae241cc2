# Release 2.2's final database, netlist and reports, from the spliced DEF
# The spare cells and tie nets of every cluster are kept by dont_touch again, used ones included, as
# 2.1's placement stage left them; DEF does not carry it.

source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report.tcl
source flow/eco_queries.tcl

set eco $::env(ECO)
set plan [open $eco/eco_plan.txt a]
read_def $eco/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> cluster role]} continue
  if {[string match flop_* $role]} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "ECO: dont_touch set again on $kept spare cells and their tie nets"

# Names of the edit
set enables [dict create]
set file [open $eco/eco_edit.txt]
foreach line [split [read $file] \n] {
  set words [split $line]
  switch -- [lindex $words 0] {
    flag {set flag_net [$block findNet [lindex $words 1]]}
    enable {dict set enables [lindex $words 1] [$block findNet [lindex $words 3]]}
  }
}
close $file

# Checks of the routed layout
check_placement
source flow/scan_trace.tcl
set antenna_nets [check_antennas]
puts "Antenna check on the final layout: $antenna_nets"
detailed_route -check_only -output_drc $eco/final_drc.rpt

write_db $eco/final.odb
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $eco/final.v

# Timing on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage "the ECO"
report_room "after"
dict for {label net} $enables {
  report_checks -path_delay max -scenes slow -through [get_nets [$net getName]] -digits 1 -fields {fanout capacitance slew}
  report_checks -path_delay min -scenes fast -through [get_nets [$net getName]] -digits 1
}
close $plan
