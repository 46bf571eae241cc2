# Scan chains again by clock leaf, once the tree is built
# The chains were stitched by location before the tree existed, so most hops joined flops on two
# leaves, and hold repair then put a delay cell on each (release 2.3: 95% of the repaired hops, half
# of all hold cells). Here the flops are grouped by the clock net at their pin, the groups are walked
# in bands from south to north, alternately west to east and east to west, each group's flops by
# nearest neighbour, and the walk is cut into equal chains. A hop then joins two leaves only between
# groups. The reset synchronizer leads the first chain, first stage first. Ports, their buffers and
# the buffer that the RTL gives each scan output stay; only scan inputs are rewired.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains [llength [get_ports scan_in*]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Head of each chain: the net that reaches a scan input from scan_in[i] through repeaters
proc head_net {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "Scan: scan_in\[$chain\] reaches no scan input"
    }
    set net $next
  }
}

# Tail of each chain: on the way back from scan_out[i], the input of the last repeater that the
# scan output has to itself; a net with other loads, or a flop's own output, is the logic's. The tail
# stays where an even count of inverters follows it, so that the chain keeps its polarity (on 2.3's
# placement one scan output hangs on an inverter pair whose first half also drives logic).
proc tail_pin {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set inverted 0
  set tail ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      error "Scan: scan_out\[$chain\] is not driven through repeaters"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [[$driver getInst] findITerm A]
    if {!$inverted} {
      set tail $input
    }
    set source [driver_of [$input getNet]]
    if {$source eq ""} {
      error "Scan: the path to scan_out\[$chain\] has an undriven net"
    }
    set loads [expr {[llength [[$input getNet] getITerms]] - 1 + [llength [[$input getNet] getBTerms]]}]
    if {$loads > 1 || ![is_repeater [$source getInst]]} {
      if {$tail eq ""} {
        error "Scan: no point on the path to scan_out\[$chain\] with an even count of inverters after it"
      }
      return $tail
    }
    set net [$input getNet]
  }
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [head_net $chain]
  lappend tails [tail_pin $chain]
}

# Flops by the clock net at their pin
set groups [dict create]
set synchronizer {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[string match u_sync.stage* [$inst getName]]} {
    lappend synchronizer [list [$inst getName] $inst]
    incr total
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend groups [$clock getName] [list $inst {*}[centre $inst]]
  incr total
}
set synchronizer [lmap entry [lsort -index 0 $synchronizer] { lindex $entry 1 }]
if {[llength $synchronizer] != 2} {
  error "Scan: expected the two synchronizer flops, found [llength $synchronizer]"
}

# Groups in bands, by their centres
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($scan_restitch_bands)}]
set keyed {}
dict for {name members} $groups {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set band [expr {int(($cy - [$core yMin]) / $band_height)}]
  set key [expr {$band % 2 ? -$cx : $cx}]
  lappend keyed [list $band $key $name]
}
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# The walk: each group by nearest neighbour from where the last one ended
set walk $synchronizer
lassign [centre [lindex $synchronizer end]] px py
foreach entry $keyed {
  set left [dict get $groups [lindex $entry 2]]
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach member $left {
      set distance [expr {abs([lindex $member 1] - $px) + abs([lindex $member 2] - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend walk [lindex $member 0]
    set px [lindex $member 1]
    set py [lindex $member 2]
  }
}
if {[llength $walk] != $total} {
  error "Scan: the walk holds [llength $walk] of $total flops"
}

# Stitching
set report [open $::env(BUILD)/scan_chains.txt w]
set lengths {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($total * $chain) / $chains}]
  set last [expr {($total * ($chain + 1)) / $chains - 1}]
  set order [lrange $walk $first $last]
  set previous [lindex $heads $chain]
  set previous_clock ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
    set previous [$output getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr crossings
    }
    set previous_clock $clock
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
  puts $report [join [concat "scan_in\[$chain\]" $names "scan_out\[$chain\]"]]
  lappend lengths [llength $order]
}
close $report

# Repeaters left without a load, and their nets
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

puts "Scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops again by clock leaf, $total in all; [dict size $groups] clock nets, $crossings hops between two of them; $removed repeaters without a load removed"
