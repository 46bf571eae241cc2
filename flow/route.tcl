source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl

read_db $::env(BUILD)/groute.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route, signals on M2 to M7 only
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $::env(BUILD)/route_drc.rpt -verbose 1
set antenna_nets [check_antennas]
puts "Antenna check on the detailed routes: $antenna_nets"

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
