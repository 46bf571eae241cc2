# Pins of the 4K derivative, derived from its own outline
# Sides, layers and the order of the pins on each edge are release 1.0's, read from its pin table;
# every place is computed here from the macros and the tracks of this floorplan.

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc macro_box {master_name name_pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
    }
  }
  error "Pins: no $master_name matching $name_pattern"
}

# Track origin and pitch of a layer, across its direction
proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  return [list [expr {double([lindex $pattern 0]) / $::dbu}] [expr {double([lindex $pattern 2]) / $::dbu}]]
}

# Places on a vertical layer's tracks from x, every step tracks
proc track_places {layer_name from step count} {
  lassign [track_grid $layer_name] origin pitch
  set first [expr {int(ceil(($from - $origin) / $pitch))}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [list [expr {$origin + ($first + $i * $step) * $pitch}] $layer_name]
  }
  return $places
}

set depth 0.2
proc pin_size {layer_name length} {
  return [list [expr {double([[$::tech findLayer $layer_name] getWidth]) / $::dbu}] $length]
}

# Release 1.0's pin table: side and layer of each pin, and its place along the edge
set table [open flow/release1_pins.txt]
set release1 [dict create]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[lindex $line 0] eq "units"} {
    set table_units [lindex $line 1]
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  if {$x1 == 0} {
    set side west
  } elseif {$y1 == 0} {
    set side south
  } elseif {[$tech findLayer $layer_name] ne "NULL" && [[$tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set side north
  } else {
    set side east
  }
  dict set release1 $name [list $side $layer_name [expr {($x1 + $x2) / 2.0 / $table_units}] [expr {($y1 + $y2) / 2.0 / $table_units}]]
}
close $table

set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : [$bterm getName]}
}] {^supply$}]
if {[llength $signal_ports] != [dict size $release1]} {
  error "Pins: release 1.0 gives [dict size $release1] pins and this netlist has [llength $signal_ports] signal ports"
}
foreach name $signal_ports {
  if {![dict exists $release1 $name]} {
    error "Pins: $name is not in release 1.0's pin table"
  }
}

# Reference bus
# Valid and then data bit 0 to 511 run west to east from LB0's west edge, on tracks of M5 and M7
# taken in x order, at the same x on the north and the south edge, so every bit runs straight down.
set reference_in [list ref_in_valid]
for {set bit 0} {$bit < [llength [get_ports ref_in_data*]]} {incr bit} {
  lappend reference_in "ref_in_data\[$bit\]"
}
set reference_out [lmap name $reference_in { string map {ref_in_ ref_out_} $name }]
set bits [llength $reference_in]
lassign [macro_box fakeram7_64x256 *u_lb0*] lb0_left
set places {}
foreach layer $reference_layers step $reference_tracks {
  set places [concat $places [track_places $layer $lb0_left $step $bits]]
}
set places [lrange [lsort -real -index 0 $places] 0 [expr {$bits - 1}]]
foreach in_name $reference_in out_name $reference_out place $places {
  lassign $place x layer
  set size [pin_size $layer $depth]
  place_pin -pin_name $in_name -layer $layer -location [list $x [expr {$die_top - $depth / 2}]] -pin_size $size
  place_pin -pin_name $out_name -layer $layer -location [list $x [expr {$die_bottom + $depth / 2}]] -pin_size $size
}
puts [format "Pins: reference bus of %d bits from x %.3f to %.3f um" $bits [lindex $places 0 0] [lindex $places end 0]]

# Clock at the north edge centre, on a free M7 track
set centre [expr {($die_left + $die_right) / 2}]
set taken [lmap place $places { if {[lindex $place 1] ne "M7"} continue; format %.3f [lindex $place 0] }]
set clock_x [lindex [track_places M7 $centre 1 1] 0 0]
while {[format %.3f $clock_x] in $taken} {
  set clock_x [expr {$clock_x + [lindex [track_grid M7] 1]}]
}
place_pin -pin_name core_clk -layer M7 -location [list $clock_x [expr {$die_top - $depth / 2}]] \
  -pin_size [pin_size M7 $depth]
puts [format "Pins: core_clk at x %.3f um (die centre %.3f)" $clock_x $centre]

# Side pins
# In release 1.0's order along the edge and on its layers, spread evenly over the free span of the
# edge, each on a track of its layer, at least side_pin_tracks tracks from the last pin on that layer.
proc place_side {side low high} {
  set names {}
  foreach name [dict keys $::release1] {
    lassign [dict get $::release1 $name] pin_side layer - y
    if {$pin_side eq $side} {
      lappend names [list $name $layer $y]
    }
  }
  set names [lsort -real -index 2 $names]
  set count [llength $names]
  set spacing [expr {($high - $low) / $count}]
  set last [dict create]
  set previous -1e9
  set index 0
  foreach entry $names {
    lassign $entry name layer
    lassign [track_grid $layer] origin pitch
    set aim [expr {$low + ($index + 0.5) * $spacing}]
    set floor [expr {max($aim, $previous + 0.001)}]
    if {[dict exists $last $layer]} {
      set floor [expr {max($floor, [dict get $last $layer] + $::side_pin_tracks * $pitch)}]
    }
    set y [expr {$origin + ceil(($floor - $origin) / $pitch - 1e-6) * $pitch}]
    if {$y > $high} {
      error [format "Pins: %s does not fit on the %s edge below %.3f um" $name $side $high]
    }
    set length [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
    set edge_x [expr {$side eq "west" ? $::die_left + $::depth / 2 : $::die_right - $::depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -pin_size [list $::depth $length]
    dict set last $layer $y
    set previous $y
    incr index
  }
  puts [format "Pins: %d on the %s edge from y %.3f to %.3f um" $count $side [expr {$low}] $previous]
}

# Input stream, reset and scan inputs on the west edge, between LB1 and LB0
lassign [macro_box fakeram7_64x256 *u_lb1*] - - - lb1_top
lassign [macro_box fakeram7_64x256 *u_lb0*] - lb0_bottom
place_side west [expr {$lb1_top + $macro_halo}] [expr {$lb0_bottom - $macro_halo}]

# Output stream and scan outputs on the east edge, north of CA
lassign [macro_box fakeram_256x128 *u_coef_a*] - - - ca_top
place_side east [expr {$ca_top + $macro_halo}] [expr {$die_top - $macro_halo}]

# Every signal pin placed once
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} {
    error "Pins: [$bterm getName] has [llength [$bterm getBPins]] shapes"
  }
  incr placed
}
puts "Pins: $placed placed"
