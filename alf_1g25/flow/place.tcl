source flow/kit.tcl
source flow/settings.tcl

read_db $::env(BUILD)/floorplan.odb
source flow/constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# First placement with the pins free on their edges, and the scan chains by it
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# Pins as release 1.0 placed them
# The grade is a drop-in for 1.0, so every signal pin takes its layer and rectangle from 1.0's
# final layout, in place of the pin placer's choice for this netlist.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set table [open flow/release1_pins.txt]
set pins_placed 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[lindex $line 0] eq "units"} {
    set scale [expr {[$block getDbUnitsPerMicron] / [lindex $line 1]}]
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Pins: $name of release 1.0 is not a port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {$x1 * $scale}] [expr {$y1 * $scale}] [expr {$x2 * $scale}] [expr {$y2 * $scale}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  incr pins_placed
}
close $table
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$pins_placed != $signal_ports} {
  error "Pins: release 1.0 gives $pins_placed pins and this netlist has $signal_ports signal ports"
}
puts "Pins: $pins_placed placed as in release 1.0"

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
