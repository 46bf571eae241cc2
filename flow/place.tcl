source flow/kit.tcl
source flow/settings.tcl

read_db $::env(BUILD)/floorplan.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# First placement with the pins free on their edges, the scan chains by it, then the pins
# again, by the cells
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
place_pins -hor_layers $side_layers_horizontal -ver_layers $side_layers_vertical \
  -min_distance $side_pin_tracks -min_distance_in_tracks

global_placement -timing_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
source flow/port_buffers.tcl

# Port buffers are kept from here on, since timing repair may otherwise take one out and hang
# the logic on the pin itself (seen on pix_out_ready). The clock's is the tree's.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

repair_design

detailed_placement
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
