source flow/kit.tcl
source flow/settings.tcl

read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$db getLibs] 0] findSite $site_name]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Macros by master and name
proc find_macro {master_name name_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set lb0 [find_macro fakeram7_64x256 *u_lb0*]
set lb1 [find_macro fakeram7_64x256 *u_lb1*]
set pb [find_macro fakeram7_64x256 *u_pb*]
set ca [find_macro fakeram_256x128 *u_coef_a*]
set cb [find_macro fakeram7_256x32 *u_coef_b*]

# Outline from the netlist
# Each flop is counted at the size of the scan flop that replaces it below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]

# The east edge holds PB over CA, with the output pins between them
set east_pins [llength [concat [get_ports pix_out_*] [get_ports scan_out*]]]
set pin_pitch [expr {$side_pin_tracks * [microns [[[$db getTech] findLayer M4] getPitch]]}]
set east_height [expr {[microns [[$pb getMaster] getHeight]] + [microns [[$ca getMaster] getHeight]] + 2 * $macro_halo + $east_pins * $pin_pitch}]
set short_core_height $core_height
# The outline keeps its aspect: where the east column needs more height, the core grows in both
# directions and the utilization falls below the start value
if {$core_height < $east_height} {
  set core_height $east_height
}

set site_um [microns [$site getWidth]]
set row_um [microns [$site getHeight]]
set rows [expr {int(ceil($core_height / $row_um))}]
set core_height [expr {$rows * $row_um}]
set sites [expr {int(ceil($core_aspect * $core_height / $site_um))}]
set core_width [expr {$sites * $site_um}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]
puts [format "Outline: %.1f um tall for %.1f:1, %.1f um for the east column" $short_core_height $core_aspect $east_height]
puts [format "Outline: core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# The line buffers are mirrored so their pins face east, LB1 upside down as well, so that
# both read data edges face the centre line. PB and CA face west, and CB faces CA.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# place_macro moves a macro so that its pins sit on the M4 tracks; one that then overhangs
# the core is stepped back inside by whole track pitches, which keeps its pins on track.
set track_pitch [microns [[[$db getTech] findLayer M4] getPitch]]

proc place_inside {inst left bottom orientation} {
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
  set box [$inst getBBox]
  set dx [expr {min(0.0, $::core_right - [microns [$box xMax]]) + max(0.0, $::core_left - [microns [$box xMin]])}]
  set dy [expr {min(0.0, $::core_top - [microns [$box yMax]]) + max(0.0, $::core_bottom - [microns [$box yMin]])}]
  if {$dx != 0.0 || $dy != 0.0} {
    set steps_x [expr {$dx < 0 ? -ceil(-$dx / $::site_um) : ceil($dx / $::site_um)}]
    set steps_y [expr {$dy < 0 ? -ceil(-$dy / $::track_pitch) : ceil($dy / $::track_pitch)}]
    set left [expr {[microns [$box xMin]] + $steps_x * $::site_um}]
    set bottom [expr {[microns [$box yMin]] + $steps_y * $::track_pitch}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [macro_size $lb0] width height
place_inside $lb0 $core_left [expr {$core_top - $height}] MY
lassign [macro_size $lb1] width height
place_inside $lb1 $core_left $core_bottom R180
lassign [macro_size $pb] width height
place_inside $pb [expr {$core_right - $width}] [expr {$core_top - $height}] R0
lassign [macro_size $ca] ca_width ca_height
place_inside $ca [expr {$core_right - $ca_width}] $core_bottom MX
set ca_box [$ca getBBox]
lassign [macro_size $cb] width height
set cb_left [expr {[microns [$ca_box xMin]] - $coef_channel - $width}]
place_inside $cb $cb_left [expr {[microns [$ca_box yMax]] - $height}] R180

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [list $lb0 $lb1 $pb $ca $cb] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Scan flops
source flow/scan_swap.tcl

# Power grid
source flow/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Pins
source flow/pins.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
