# Reference input port buffers at a slower threshold voltage
# The buffer between each reference input pin and its stage-1 register is the fastest part of a
# path whose hold the repair steps otherwise make up with delay cells (2.3: 1,597), while the path
# has about 578 ps of setup slack. Each input's port buffer takes the master in the settings.

set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ref_in_(valid|data)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set buffers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "Reference ports: [$bterm getName] drives [[$inst getMaster] getName] [$inst getName], not its port buffer"
    }
    if {[[$inst getMaster] getName] ne $reference_port_buffer} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $reference_port_buffer]
      $inst setDoNotTouch $kept
      incr swapped
    }
    incr buffers
  }
  if {$buffers != 1} {
    error "Reference ports: [$bterm getName] drives $buffers buffers"
  }
}
puts "Reference ports: $swapped input port buffers now $reference_port_buffer"
