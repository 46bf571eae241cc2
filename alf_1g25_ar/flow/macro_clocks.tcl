# Macro clock gates onto the register tree, ahead of the mean register arrival
# The tree is built without them. Each macro's clock pin is driven by a clock gate of its own
# through a buffer, since the gate cannot drive the pin's load within the slew limit; gate and
# buffer stand beside the pin. A tap buffer at the ungated tree net, within reach, whose pin arrives
# closest to the aim less the delay through tap, gate and buffer, drives the gate's clock input.
# That delay is measured and the choice made again. Where no pin within reach arrives early enough
# (LB0 and LB1 on 3.0's first tree lagged the mean by 8 and 17 ps), pins up to the far reach count
# too, and a relay buffer halfway between tap and gate keeps the edge at the gate within the limit.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set aim [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
puts [format "Macro clocks: aim %.1f ps at the slow corner, %.1f ps ahead of the mean" $aim $macro_clock_lead]

# Rising arrival at the slow corner, midway between early and late, as the mean counts it
proc slow_arrival {name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Macro clocks: no rising core_clk arrival at $name"
  }
  return [expr {($early + $late) / 2}]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "Macro clocks: [$net getName] has no driver"
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ungated tree nets: the clock port's net and every net behind a chain of buffers from it
set tree_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# Pins of those nets within reach of each macro's clock pin, with their arrivals
set candidates {}
foreach pin $macro_clock_pins {
  set macro [[$pin getInst] getName]
  lassign [pin_place $pin] macro_x macro_y
  set near {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [pin_place $iterm] x y
      set distance [expr {hypot($x - $macro_x, $y - $macro_y)}]
      if {$distance > $macro_clock_far_reach * $dbu} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend near [list [slow_arrival $name] $net $name [expr {$distance > $macro_clock_reach * $dbu}]]
    }
  }
  if {![llength $near]} {
    error "Macro clocks: no ungated tree net within $macro_clock_reach um of $macro"
  }
  dict set candidates $macro $near
}

# The pin is chosen for the lead on the routed layout: each kind of tap reads more lead once routed
# than on placement parasitics by about a constant (2.3's near taps -1 to +8 ps, 3.0's relays 20 to
# 24 ps), so a pin counts with its kind's offset. A far pin also counts with the relay's delay, and
# only where no pin within reach comes within the tolerance of the aim. The arrival asked for is
# the aim less the delay measured through the present kind of tap.
proc closest {near arrival {current_far 0}} {
  set best {}
  foreach pass {near far} {
    foreach entry $near {
      set far [lindex $entry 3]
      if {$pass eq "near" && $far} continue
      set relay [expr {($far - $current_far) * $::macro_relay_guess}]
      set offset [expr {$far ? $::macro_routed_offset_far : $::macro_routed_offset_near}]
      set miss [expr {abs([lindex $entry 0] + $relay - $offset - $arrival)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss {*}$entry]
      }
    }
    if {[llength $best] && [lindex $best 0] <= $::macro_clock_tolerance} break
  }
  return [lrange $best 1 end]
}

# Buffer beside each pin and its gate beyond it, outside the keep-out. The tree nets that arrive early
# enough are upper nets, whose edges at a far pin are too slow for a gate's clock input (up to 120 ps
# at the slow corner on 2.3's first tree), so a tap buffer stands at the tree pin and drives the gate.
proc place_tap {tap name} {
  global dbu
  lassign [pin_place [[ord::get_db_block] findITerm $name]] x y
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
}

# Relay between a far tap and its gate: in, or out of, the tap's net, halfway along
proc place_relay {tap gate far} {
  set net [[$tap findITerm Y] getNet]
  set relay {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match macro_relay* [[$iterm getInst] getName]]} {
      set relay [$iterm getInst]
    }
  }
  if {$far && $relay eq {}} {
    set relay [sta::sta_to_db_inst [insert_buffer -buffer_cell $::macro_relay_buffer \
      -load_pins [get_pins "[$gate getName]/CLK"] -buffer_name macro_relay -net_name macro_relay]]
  } elseif {!$far && $relay ne {}} {
    set inner [[$relay findITerm Y] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $inner
    return
  }
  if {$far} {
    lassign [pin_place [$tap findITerm Y]] x1 y1
    lassign [pin_place [$gate findITerm CLK]] x2 y2
    $relay setLocation [expr {int(($x1 + $x2) / 2)}] [expr {int(($y1 + $y2) / 2)}]
    $relay setPlacementStatus PLACED
  }
}

set buffers {}
foreach pin $macro_clock_pins gate $macro_gates {
  set inst [$pin getInst]
  set macro [$inst getName]
  lassign [pin_place $pin] x y
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set buffer_location [list [expr {double($x) / $dbu + $side * ($macro_halo + $macro_buffer_offset)}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins "$macro/clk"] \
    -location $buffer_location -buffer_name macro_clock -net_name macro_clock
  $gate setLocation [expr {int($x + $side * ($macro_halo + $macro_gate_offset) * $dbu)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  lassign [closest [dict get $candidates $macro] [expr {$aim - $macro_clock_buffer_guess}]] arrival net name far
  [$gate findITerm CLK] connect $net
  set gate_name [$gate getName]
  set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [get_pins "$gate_name/CLK"] \
    -buffer_name macro_tap -net_name macro_tap]]
  place_tap $tap $name
  place_relay $tap $gate $far
  dict set buffers $macro [list $tap $name $arrival $gate $far]
}

# Trials: the delay from a tap to its macro depends on the wire to the gate, so each ungated tree net
# whose pin near the macro arrives early enough is tried with the tap at that pin (and a relay if it
# is beyond reach), the lead measured, and the net whose lead plus its kind's routed offset comes
# nearest the aim kept. The tap's size is then tried on the best nets, to trim the delay, and no tap
# at all, the gate (or the relay) then hanging on the tree net, or the gate standing at the tree pin.
set macro_bypass [dict create]
set macro_gate_home [dict create]
proc macro_trial {macro tap gate net name far master} {
  if {$master eq "gate" && $far} {
    return {2000 0}
  }
  if {[dict exists $::macro_bypass $macro]} {
    set load [dict get $::macro_bypass $macro]
    $load disconnect
    $load connect [[$tap findITerm Y] getNet]
    dict unset ::macro_bypass $macro
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  if {$master ni {none gate} && [[$tap getMaster] getName] ne $master} {
    $tap swapMaster [[ord::get_db] findMaster $master]
  }
  place_tap $tap $name
  place_relay $tap $gate $far
  # Without a tap, the first load behind it (relay or gate) hangs on the tree net itself; the gate
  # may also stand at the tree pin, driving the wire to the macro's clock buffer itself
  if {![dict exists $::macro_gate_home $macro]} {
    dict set ::macro_gate_home $macro [$gate getLocation]
  }
  lassign [dict get $::macro_gate_home $macro] home_x home_y
  $gate setLocation $home_x $home_y
  if {$master eq "gate"} {
    lassign [pin_place [[ord::get_db_block] findITerm $name]] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
  }
  if {$master eq "none" || $master eq "gate"} {
    set load [$gate findITerm CLK]
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    $load disconnect
    $load connect $net
    dict set ::macro_bypass $macro $load
  }
  estimate_parasitics -placement
  set offset [expr {$far ? $::macro_routed_offset_far : $::macro_routed_offset_near}]
  set lead [expr {[mean_clock_arrival core_clk slow] - [slow_arrival "$macro/clk"]}]
  set miss [expr {abs($lead + $offset - $::macro_clock_lead)}]
  set slew [get_property [get_pins "[$gate getName]/CLK"] slew_max]
  set pin_slew [get_property [get_pins "$macro/clk"] slew_max]
  if {$slew > $::macro_trial_slew_max || $pin_slew > $::macro_trial_slew_max} {
    set miss [expr {$miss + 1000}]
  }
  puts [format "Macro clock trial: %s from %s (%s), tap %s: lead %.1f ps, gate clock slew %.1f ps, macro clock slew %.1f ps" \
    $macro $name [expr {$far ? "far" : "near"}] $master $lead $slew $pin_slew]
  return [list $miss $lead]
}

dict for {macro entry} $buffers {
  lassign $entry tap name arrival gate far
  lassign [pin_place [[ord::get_db_block] findITerm "$macro/clk"]] mx my
  set nets [dict create]
  foreach candidate [dict get $candidates $macro] {
    lassign $candidate pin_arrival net pin_name pin_far
    if {$pin_arrival > $aim - $macro_trial_delay_min || $pin_arrival < $aim - $macro_trial_delay_max} continue
    lassign [pin_place [[ord::get_db_block] findITerm $pin_name]] x y
    set distance [expr {hypot($x - $mx, $y - $my)}]
    set key [$net getId]
    if {![dict exists $nets $key] || $distance < [lindex [dict get $nets $key] 0]} {
      dict set nets $key [list $distance $net $pin_name $pin_far]
    }
  }
  set trials {}
  dict for {key option} $nets {
    lassign $option distance net pin_name pin_far
    lassign [macro_trial $macro $tap $gate $net $pin_name $pin_far $macro_tap_buffer] miss lead
    lappend trials [list $miss $lead $net $pin_name $pin_far $macro_tap_buffer]
  }
  set trials [lsort -real -index 0 $trials]
  foreach trial [lrange $trials 0 2] {
    lassign $trial miss lead net pin_name pin_far
    foreach master $macro_trial_taps {
      if {$master eq $macro_tap_buffer} continue
      lassign [macro_trial $macro $tap $gate $net $pin_name $pin_far $master] miss lead
      lappend trials [list $miss $lead $net $pin_name $pin_far $master]
    }
  }
  if {![llength $trials]} {
    puts "Macro clocks: $macro keeps its first tap, no tree net arrives within the trial window"
    continue
  }
  set trials [lsort -real -index 0 $trials]
  lassign [lindex $trials 0] miss lead net pin_name pin_far master
  macro_trial $macro $tap $gate $net $pin_name $pin_far $master
  puts [format "Macro clocks: %s, %d trials, best %s tap %s at %s, %.1f ps lead now" \
    $macro [llength $trials] [expr {$pin_far ? "far" : "near"}] $master $pin_name $lead]
  dict set buffers $macro [list $tap $pin_name $arrival $gate $pin_far]
}

# Trims, once every tap stands, since the taps load each other's nets: the gate's and the clock
# buffer's sizes, the sizes that bring the lead nearest the aim kept
proc macro_trim {macro gate buffer far gate_master buffer_master} {
  foreach {inst master} [list $gate $gate_master $buffer $buffer_master] {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  estimate_parasitics -placement
  set offset [expr {$far ? $::macro_routed_offset_far : $::macro_routed_offset_near}]
  set lead [expr {[mean_clock_arrival core_clk slow] - [slow_arrival "$macro/clk"]}]
  set slew [get_property [get_pins "$macro/clk"] slew_max]
  set miss [expr {abs($lead + $offset - $::macro_clock_lead) + ($slew > $::macro_trial_slew_max ? 1000 : 0)}]
  puts [format "Macro clock trim: %s, gate %s, buffer %s: lead %.1f ps, clock pin slew %.1f ps" \
    $macro $gate_master $buffer_master $lead $slew]
  return [list $miss $lead]
}

dict for {macro entry} $buffers {
  lassign $entry tap name arrival gate far
  set buffer [[driver_of_net [[[ord::get_db_block] findITerm "$macro/clk"] getNet]] getInst]
  set best {}
  foreach gate_master $macro_trim_gates {
    foreach buffer_master $macro_trim_buffers {
      lassign [macro_trim $macro $gate $buffer $far $gate_master $buffer_master] miss lead
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $lead $gate_master $buffer_master]
      }
    }
  }
  lassign $best miss lead gate_master buffer_master
  macro_trim $macro $gate $buffer $far $gate_master $buffer_master
  puts [format "Macro clocks: %s trimmed to gate %s and buffer %s, %.1f ps lead" $macro $gate_master $buffer_master $lead]
}

# Taps left without a load
dict for {macro load} $macro_bypass {
  set tap [lindex [dict get $buffers $macro] 0]
  set net [[$tap findITerm Y] getNet]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
  dict set buffers $macro [lreplace [dict get $buffers $macro] 0 0 {}]
}

estimate_parasitics -placement
dict for {macro entry} $buffers {
  lassign $entry buffer name arrival gate far
  set arrival [slow_arrival "$macro/clk"]
  set offset [expr {$far ? $macro_routed_offset_far : $macro_routed_offset_near}]
  puts [format "Macro clocks: %s at %.1f ps, %.1f ps ahead of the mean (%.1f once routed), by %s tap %s from the net of %s, clock input slew %.1f ps" \
    $macro $arrival [expr {$aim + $macro_clock_lead - $arrival}] [expr {$aim + $macro_clock_lead - $arrival + $offset}] \
    [expr {$far ? "far" : "near"}] [expr {$buffer eq {} ? "none" : [$buffer getName]}] $name \
    [get_property [get_pins [[lindex $macro_gates [lsearch -exact [lmap p $macro_clock_pins {[$p getInst] getName}] $macro]] getName]/CLK] slew_max]]
}
