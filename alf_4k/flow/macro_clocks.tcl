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

# A far pin counts with the relay's delay and only where no pin within reach comes within the
# tolerance of the aim
proc closest {near arrival} {
  set best {}
  foreach entry $near {
    if {[lindex $entry 3]} continue
    set miss [expr {abs([lindex $entry 0] - $arrival)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss {*}$entry]
    }
  }
  if {[llength $best] && [lindex $best 0] <= $::macro_clock_tolerance} {
    return [lrange $best 1 end]
  }
  foreach entry $near {
    set miss [expr {abs([lindex $entry 0] + ([lindex $entry 3] ? $::macro_relay_guess : 0) - $arrival)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss {*}$entry]
    }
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
  dict set buffers $macro [list $tap $name $arrival $gate]
}

# The tap's input moves to another net where the delay measured asks for it
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {macro entry} $buffers {
    lassign $entry tap name arrival gate
    set delay [expr {[slow_arrival "$macro/clk"] - $arrival}]
    lassign [closest [dict get $candidates $macro] [expr {$aim - $delay}]] new_arrival net new_name far
    if {$new_name ne $name && abs($new_arrival + $delay - $aim) + 2.0 < abs($arrival + $delay - $aim)} {
      set input [$tap findITerm A]
      $input disconnect
      $input connect $net
      place_tap $tap $new_name
      place_relay $tap $gate $far
      dict set buffers $macro [list $tap $new_name $new_arrival $gate]
      incr moved
    }
  }
  if {!$moved} break
}

estimate_parasitics -placement
dict for {macro entry} $buffers {
  lassign $entry buffer name
  set arrival [slow_arrival "$macro/clk"]
  puts [format "Macro clocks: %s at %.1f ps, %.1f ps ahead of the mean, by tap %s from the net of %s, clock input slew %.1f ps" \
    $macro $arrival [expr {$aim + $macro_clock_lead - $arrival}] [$buffer getName] $name \
    [get_property [get_pins [[lindex $macro_gates [lsearch -exact [lmap p $macro_clock_pins {[$p getInst] getName}] $macro]] getName]/CLK] slew_max]]
}
