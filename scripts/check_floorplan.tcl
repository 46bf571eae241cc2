# Floorplan and scan targets on the DEF in CHECK_DEF, at CHECK_STAGE floorplan, place, cts or final

source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place cts final}} {
  puts "CHECK_STAGE is $stage, not floorplan, place, cts or final"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0

proc miss {text} {
  puts "MISS: $text"
  incr ::misses
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [$block getCoreArea]
lassign [box_um $core] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set tolerance 0.01

# Utilization
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100 * $core_utilization}]
puts [format "Utilization: %.1f%% of %.0f um2 from cells and macros, %.1f%% with taps (target %.0f%% at the floorplan)" \
  $utilization $core_area [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] $target]
if {$fill_area > 0} {
  puts [format "Fill: %.1f%% of the core in decap and filler cells, left out of the figures here" [expr {100 * $fill_area / $core_area}]]
}
if {$stage eq "floorplan" && abs($utilization - $target) > 1.0} {
  miss [format "utilization %.1f%% is outside %.0f%% +- 1 at the floorplan" $utilization $target]
}

# Outline
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
puts [format "Outline: core %.3f x %.3f um, aspect %.3f:1 (target %.1f:1)" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect $core_aspect]
if {abs($aspect - $core_aspect) > 0.05} {
  miss [format "core aspect %.3f:1 is outside %.1f:1 +- 0.05" $aspect $core_aspect]
}

# Macros: corners and the side their pins face
proc find_macro {master_name pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  miss "no $master_name matching $pattern"
  return ""
}

proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  set x [expr {$sum / $count}]
  return [expr {($x - $left) < ($right - $x) ? "west" : "east"}]
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::tolerance}]
}

# Macros sit on the M4 tracks, so flush means within one track pitch inside the core
set pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
proc flush {a b} {
  return [expr {abs($a - $b) <= $::pitch + $::tolerance}]
}

set macros {}
foreach {label master pattern corner facing} {
  LB0 fakeram7_64x256 *u_lb0* north-west east
  LB1 fakeram7_64x256 *u_lb1* south-west east
  PB  fakeram7_64x256 *u_pb*  south west
  CA  fakeram_256x128 *u_coef_a* east west
  CB  fakeram7_256x32 *u_coef_b* {} east
} {
  set inst [find_macro $master $pattern]
  if {$inst eq ""} continue
  dict set macros $label $inst
  lassign [box_um [$inst getBBox]] left bottom right top
  set side [pin_side $inst]
  puts [format "Macro %s: %s at (%.2f %.2f) to (%.2f %.2f), %s, pins face %s" $label [$inst getName] $left $bottom $right $top [$inst getOrient] $side]
  if {$side ne $facing} {
    miss "$label pins face $side, not $facing"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$label is [$inst getPlacementStatus], not fixed"
  }
  set sides [split $corner -]
  if {$left < $core_left - $tolerance || $bottom < $core_bottom - $tolerance || $right > $core_right + $tolerance || $top > $core_top + $tolerance} {
    miss "$label overhangs the core"
  }
  if {("north" in $sides && ![flush $top $core_top]) || ("south" in $sides && ![flush $bottom $core_bottom]) ||
      ("west" in $sides && ![flush $left $core_left]) || ("east" in $sides && ![flush $right $core_right])} {
    miss "$label is not flush with the core's $corner edge"
  }
}

if {[dict exists $macros CA] && [dict exists $macros CB]} {
  lassign [box_um [[dict get $macros CA] getBBox]] ca_left ca_bottom ca_right ca_top
  lassign [box_um [[dict get $macros CB] getBBox]] cb_left cb_bottom cb_right cb_top
  set channel [expr {$ca_left - $cb_right}]
  puts [format "Macro CB: %.2f um channel to CA" $channel]
  if {$channel < 2 * $macro_halo || $cb_top < $ca_bottom || $cb_bottom > $ca_top} {
    miss "CB does not face CA across a channel of at least two halos"
  }
}

if {[dict exists $macros LB1] && [dict exists $macros PB]} {
  lassign [box_um [[dict get $macros LB1] getBBox]] lb1_left lb1_bottom lb1_right lb1_top
  lassign [box_um [[dict get $macros PB] getBBox]] pb_left pb_bottom pb_right pb_top
  set channel [expr {$pb_left - $lb1_right}]
  puts [format "Macro PB: %.2f um channel to LB1" $channel]
  if {abs($channel - ($pb_channel + 2 * $macro_halo)) > $pitch + $tolerance} {
    miss [format "PB does not face LB1 across a channel of %.2f um and two halos" $pb_channel]
  }
}

# Keep-outs: a placement blockage and no rows within the halo of every macro
set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
dict for {label inst} $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set covered 0
  foreach box $blockages {
    lassign $box b_left b_bottom b_right b_top
    if {$b_left <= max($left - $macro_halo, $core_left) + $tolerance && $b_bottom <= max($bottom - $macro_halo, $core_bottom) + $tolerance &&
        $b_right >= min($right + $macro_halo, $core_right) - $tolerance && $b_top >= min($top + $macro_halo, $core_top) - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "$label has no placement blockage over its $macro_halo um halo"
  }
  foreach box $rows {
    lassign $box r_left r_bottom r_right r_top
    if {$r_left < $right + $macro_halo - $tolerance && $r_right > $left - $macro_halo + $tolerance &&
        $r_bottom < $top + $macro_halo - $tolerance && $r_top > $bottom - $macro_halo + $tolerance} {
      miss [format "$label has a row within its halo at (%.2f %.2f)" $r_left $r_bottom]
      break
    }
  }
}

if {$stage in {place cts final}} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    dict for {label macro} $macros {
      lassign [box_um [$macro getBBox]] m_left m_bottom m_right m_top
      if {$left < $m_right + $macro_halo - $tolerance && $right > $m_left - $macro_halo + $tolerance &&
          $bottom < $m_top + $macro_halo - $tolerance && $top > $m_bottom - $macro_halo + $tolerance} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    miss "$intruders cells stand within a macro's halo"
  }
}

# Pins
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    miss "no port $name"
    return {}
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "$name has no pin shape"
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set edge ""
  if {[near $top $::die_top]} { set edge north }
  if {[near $bottom $::die_bottom]} { set edge south }
  if {[near $left $::die_left]} { set edge west }
  if {[near $right $::die_right]} { set edge east }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] ref_in_data*]]
set previous_x -1
set order_misses 0
set reference_in [list ref_in_valid]
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend reference_in "ref_in_data\[$bit\]"
}
foreach in_name $reference_in {
  set out_name [string map {ref_in_ ref_out_} $in_name]
  lassign [pin_place $in_name] in_edge in_x in_y in_layer
  lassign [pin_place $out_name] out_edge out_x out_y out_layer
  if {$in_edge ne "north" || $out_edge ne "south"} {
    miss "$in_name is on the $in_edge edge and $out_name on the $out_edge edge, not north and south"
    incr order_misses
  } elseif {![near $in_x $out_x] || $in_layer ne $out_layer} {
    miss [format "%s at x %.3f on %s and %s at x %.3f on %s are not aligned" $in_name $in_x $in_layer $out_name $out_x $out_layer]
    incr order_misses
  } elseif {$in_layer ni $reference_layers} {
    miss "$in_name is on $in_layer, not on $reference_layers"
    incr order_misses
  } elseif {$in_x <= $previous_x} {
    miss [format "%s at x %.3f breaks the west-to-east bit order" $in_name $in_x]
    incr order_misses
  }
  set previous_x $in_x
  if {$order_misses > 10} break
}
if {[dict exists $macros LB0] && $previous_x > [lindex [box_um [[dict get $macros LB0] getBBox]] 2]} {
  miss [format "the reference bus reaches x %.2f, past LB0" $previous_x]
}
puts [format "Pins: reference bus of %d bits ends at x %.2f" [llength $reference_in] $previous_x]

lassign [pin_place core_clk] edge x
set centre [expr {($die_left + $die_right) / 2}]
if {$edge ne "north" || abs($x - $centre) > 0.02 * ($die_right - $die_left)} {
  miss [format "core_clk is at x %.2f on the %s edge, not at the north centre (%.2f)" $x $edge $centre]
}

proc side_pins {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

if {[dict exists $macros LB0] && [dict exists $macros LB1] && [dict exists $macros CA]} {
  set west_low [lindex [box_um [[dict get $macros LB1] getBBox]] 3]
  set west_high [lindex [box_um [[dict get $macros LB0] getBBox]] 1]
  set east_low [lindex [box_um [[dict get $macros CA] getBBox]] 3]
  set east_high $die_top
  foreach {edge low high patterns} [list \
    west $west_low $west_high {pix_in_* core_rst_n scan_en scan_in*} \
    east $east_low $east_high {pix_out_* scan_out*}] {
    set names [side_pins $patterns]
    set wrong 0
    foreach name $names {
      lassign [pin_place $name] pin_edge x y layer
      if {$pin_edge ne $edge || $y < $low || $y > $high} {
        if {$wrong < 5} {
          miss [format "%s is at y %.2f on the %s edge, not on the %s edge between %.2f and %.2f" $name $y $pin_edge $edge $low $high]
        }
        incr wrong
      }
    }
    puts "Pins: [llength $names] on the $edge edge, $wrong misplaced"
  }
}

# Layers: signals up to M7, and supply pins on M9
if {$signal_layers ne "M2-M7"} {
  miss "the flow routes signals on $signal_layers, not M2-M7"
}
lassign [split $clock_layers -] clock_low clock_high
set tech [[ord::get_db] getTech]
set m2 [[$tech findLayer M2] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $clock_low] getRoutingLevel] < $m2 || [[$tech findLayer $clock_high] getRoutingLevel] > $m7} {
  miss "the flow routes clocks on $clock_layers, outside M2-M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          miss "supply pin [$bterm getName] on [$layer getName], not M9"
        }
      } elseif {[$layer getRoutingLevel] > $m7 || [$layer getRoutingLevel] < $m2} {
        miss "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# Scan: every flop a scan flop with its enable on scan_en, and the SLVT share
# The enable may reach a flop through buffers and pairs of inverters
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::scan_enable} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match INV* $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set plain 0
set scan 0
set loose 0
set traced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $traced $net]} {
      dict set traced $net [from_scan_enable $net]
    }
    if {![dict get $traced $net]} {
      incr loose
    }
  }
}
puts "Scan: $scan scan flops, $plain other flops or latches, $loose scan enables not on scan_en"
if {$plain} {
  miss "$plain flops or latches have no scan input"
}
if {$loose} {
  miss "$loose scan flops have their SE off the scan_en net"
}
# Chains: from scan_in[i] through scan flops' SI and QN to scan_out[i], once stitched
# Buffers, inverters and delay cells may stand between two flops of a chain.
proc chain_next {net} {
  set seen {}
  set nets [list $net]
  set flops {}
  set ports {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  if {[llength $flops] > 1} {
    return [list fork "[llength $flops] scan inputs"]
  }
  set scan_ports [lsearch -all -inline -glob $ports scan_out*]
  if {[llength $scan_ports]} {
    return [list port [lindex $scan_ports 0]]
  }
  return [list none [join $ports ,]]
}

if {$stage ne "floorplan"} {
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan} {
      lassign [chain_next $net] kind what
      if {$kind ne "flop"} {
        set end $what
        break
      }
      incr length
      set net [[$what findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      miss "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops, not at scan_out\[$chain\]"
    }
  }
  set total [tcl::mathop::+ {*}$lengths]
  puts "Chains: 16 of [join $lengths { }] flops, $total in all"
  if {$total != $scan} {
    miss "the chains hold $total of the $scan scan flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * $scan / 16 + 1} {
    miss "chain lengths differ by more than 2%"
  }
}

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "Vt: %d of %d cells SLVT (%.1f%%)" $slvt_cells $cells $slvt_share]
if {$slvt_share > 28.0} {
  miss [format "SLVT share %.1f%% is over 28%%" $slvt_share]
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses in $::env(CHECK_DEF)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $::env(CHECK_DEF)"
exit 0
