# Pins by interface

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
  error "no $master_name matching $name_pattern"
}

# Places on a vertical layer's tracks from x, every step tracks
proc track_places {layer_name from step count} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set origin [expr {double([lindex [$grid getGridPatternX 0] 0]) / $::dbu}]
  set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $::dbu}]
  set first [expr {int(ceil(($from - $origin) / $pitch))}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [list [expr {$origin + ($first + $i * $step) * $pitch}] $layer_name]
  }
  return $places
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
set depth 0.2
foreach in_name $reference_in out_name $reference_out place $places {
  lassign $place x layer
  set size [list [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}] $depth]
  place_pin -pin_name $in_name -layer $layer -location [list $x [expr {$die_top - $depth / 2}]] -pin_size $size
  place_pin -pin_name $out_name -layer $layer -location [list $x [expr {$die_bottom + $depth / 2}]] -pin_size $size
}
puts [format "Pins: reference bus from x %.3f to %.3f um" [lindex $places 0 0] [lindex $places end 0]]

# Clock at the north edge centre
set centre [lindex [track_places M7 [expr {($die_left + $die_right) / 2}] 1 1] 0 0]
set size [list [expr {double([[$tech findLayer M7] getWidth]) / $dbu}] $depth]
place_pin -pin_name core_clk -layer M7 -location [list $centre [expr {$die_top - $depth / 2}]] -pin_size $size

# Input stream, reset and scan inputs on the west edge, between LB1 and LB0
lassign [macro_box fakeram7_64x256 *u_lb1*] - - - lb1_top
lassign [macro_box fakeram7_64x256 *u_lb0*] - lb0_bottom
set west [concat [get_ports pix_in_*] [get_ports core_rst_n] [get_ports scan_en] [get_ports scan_in*]]
set_io_pin_constraint -pin_names [lmap port $west { get_name $port }] \
  -region [format "left:%.3f-%.3f" [expr {$lb1_top + $macro_halo}] [expr {$lb0_bottom - $macro_halo}]]

# Output stream and scan outputs on the east edge, north of CA
lassign [macro_box fakeram_256x128 *u_coef_a*] - - - ca_top
set east [concat [get_ports pix_out_*] [get_ports scan_out*]]
set_io_pin_constraint -pin_names [lmap port $east { get_name $port }] \
  -region [format "right:%.3f-%.3f" [expr {$ca_top + $macro_halo}] [expr {$die_top - $macro_halo}]]

place_pins -hor_layers $side_layers_horizontal -ver_layers $side_layers_vertical \
  -min_distance $side_pin_tracks -min_distance_in_tracks
