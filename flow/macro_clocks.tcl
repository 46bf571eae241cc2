# Macro clock pins onto the register tree, ahead of the mean register arrival
# The tree is built without them, since it would give them a tree of their own. Each macro gets
# a buffer of its own beside its pin, because the pin loads as much as fifty flops, and the
# buffer's input joins the ungated tree net, within reach, whose pin near by arrives closest to
# the aim less the buffer's own delay. That delay is measured and the choice made again.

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
      if {hypot($x - $macro_x, $y - $macro_y) > $macro_clock_reach * $dbu} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend near [list [slow_arrival $name] $net $name]
    }
  }
  if {![llength $near]} {
    error "Macro clocks: no ungated tree net within $macro_clock_reach um of $macro"
  }
  dict set candidates $macro $near
}

proc closest {near arrival} {
  set best {}
  foreach entry $near {
    set miss [expr {abs([lindex $entry 0] - $arrival)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss {*}$entry]
    }
  }
  return [lrange $best 1 end]
}

# Buffers beside the pins, outside the keep-out, on a first guess of their delay
set buffers {}
foreach pin $macro_clock_pins {
  set inst [$pin getInst]
  set macro [$inst getName]
  lassign [closest [dict get $candidates $macro] [expr {$aim - $macro_clock_buffer_guess}]] arrival net name
  $pin connect $net
  lassign [pin_place $pin] x y
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {double($x) / $dbu + $side * ($macro_halo + 1.0)}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins "$macro/clk"] \
    -location $location -buffer_name macro_clock -net_name macro_clock]
  dict set buffers $macro [list [sta::sta_to_db_inst $buffer] $name $arrival]
}

# The buffer's input moves to another net where the delay measured asks for it
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {macro entry} $buffers {
    lassign $entry buffer name arrival
    set delay [expr {[slow_arrival "$macro/clk"] - $arrival}]
    lassign [closest [dict get $candidates $macro] [expr {$aim - $delay}]] new_arrival net new_name
    if {$new_name ne $name && abs($new_arrival + $delay - $aim) + 2.0 < abs($arrival + $delay - $aim)} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
      dict set buffers $macro [list $buffer $new_name $new_arrival]
      incr moved
    }
  }
  if {!$moved} break
}

estimate_parasitics -placement
dict for {macro entry} $buffers {
  lassign $entry buffer name
  set arrival [slow_arrival "$macro/clk"]
  puts [format "Macro clocks: %s at %.1f ps, %.1f ps ahead of the mean, by %s from the net of %s" \
    $macro $arrival [expr {$aim + $macro_clock_lead - $arrival}] [$buffer getName] $name]
}
