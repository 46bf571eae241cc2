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

# Outline
# The core is frozen at the rows and sites in the settings. The netlist's own figure at the start
# utilization is printed beside it; the floorplan check holds the frozen core to 52% +- 1.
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
set site_um [microns [$site getWidth]]
set row_um [microns [$site getHeight]]
set derived_rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_um))}]
set derived_sites [expr {int(ceil($core_aspect * $derived_rows * $row_um / $site_um))}]

set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_um}]
set core_width [expr {$sites * $site_um}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%, %d rows of %d sites" \
  $cell_area $macro_area $core_area [expr {100 * $core_utilization}] $derived_rows $derived_sites]
puts [format "Outline: frozen core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
  $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# The line buffers are mirrored so their pins face east, LB1 upside down as well, so that
# both read data edges face the centre line.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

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

lassign [macro_size $lb0] lb_width lb_height
place_inside $lb0 $core_left [expr {$core_top - $lb_height}] MY
place_inside $lb1 $core_left $core_bottom R180

# PB on the south edge beside LB1, its pins facing LB1's across a channel that holds both
# macros' read registers and write data, next to the input
lassign [macro_size $pb] pb_width pb_height
set pb_left [expr {$core_left + $lb_width + 2 * $macro_halo + $pb_channel}]
place_inside $pb $pb_left $core_bottom R0

# CA on the east edge with its read data pins just below the centre line, CB west of it
# facing it across the channel that holds both read registers
lassign [macro_size $ca] ca_width ca_height
set ca_read_pins 0.0
foreach mterm [[$ca getMaster] getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set ca_read_pins [expr {max($ca_read_pins, [microns [[$mterm getBBox] yMax]])}]
  }
}
set ca_bottom [expr {$core_middle - $ca_read_pins}]
place_inside $ca [expr {$core_right - $ca_width}] $ca_bottom R0
set ca_box [$ca getBBox]
lassign [macro_size $cb] cb_width cb_height
set cb_left [expr {[microns [$ca_box xMin]] - $coef_channel - $cb_width}]
place_inside $cb $cb_left [expr {$core_middle - $cb_height / 2}] MY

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
