# Pins as release 1.0 placed them
# Every signal pin takes its layer and rectangle from 1.0's final layout, so the floorplan and
# every later stage hold the pins that ship.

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
