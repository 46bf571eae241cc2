# Reference stages clocked a little ahead of the mean
# The reference inputs' minimum delay is 0 at the mean clock arrival, and their path from the pin
# through the port buffer is about 32 ps at the fast corner, so a stage-1 register clocked at or after
# the mean leaves less hold than the repair margin and its target ask, and the repair gave 2.3 1,597
# delay cells there. Each clock root of the reference registers (the gate or buffer where their clock
# leaves the ungated tree) is fed from the tree pin within reach that brings the registers' mean
# arrival closest to the lead asked for at the fast corner. Both stages move, so that the hop between
# them keeps its skew; ref_out then launches earlier by the same amount.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc ref_arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Reference clocks: no rising core_clk arrival at $name"
  }
  return [expr {($early + $late) / 2}]
}

proc ref_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ref_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Ungated tree nets
set ref_tree_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ref_tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
        && ![string match macro_* [$inst getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set ref_tree_ids [lmap net $ref_tree_nets {$net getId}]

# Reference registers and their clock roots: back through buffers to a clock gate, or to the
# buffer whose input is an ungated tree net
set ref_flops {}
set ref_roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_ref_stage[12]\.} [$inst getName]]} continue
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lappend ref_flops $inst
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [ref_driver $net]
    if {$driver eq ""} { error "Reference clocks: the clock of [$inst getName] has no driver" }
    set root [$driver getInst]
    set master [[$root getMaster] getName]
    if {[string match ICG* $master]} { set input [$root findITerm CLK]; break }
    if {![string match BUF* $master]} { error "Reference clocks: [$inst getName] is clocked by $master" }
    set input [$root findITerm A]
    if {[lsearch -exact $ref_tree_ids [[$input getNet] getId]] >= 0} break
    set net [$input getNet]
  }
  dict set ref_roots [$root getName] $input
}
if {![llength $ref_flops]} { error "Reference clocks: no reference register found" }

# Every register behind a root must be a reference register
proc ref_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend sinks {*}[ref_sinks [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
set ref_members [dict create]
dict for {name input} $ref_roots {
  set root [$input getInst]
  set output [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]]
  set sinks [ref_sinks [$output getNet]]
  foreach sink $sinks {
    if {![regexp {^u_ref_stage[12]\.} [$sink getName]]} {
      error "Reference clocks: root $name also clocks [$sink getName]"
    }
  }
  dict set ref_members $name [lmap sink $sinks {$sink getName}]
}

proc ref_lateness {members scene mean} {
  set sum 0.0
  foreach name $members { set sum [expr {$sum + [ref_arrival $name/CLK $scene]}] }
  return [expr {$sum / [llength $members] - $mean}]
}

proc ref_report {label} {
  set mean_fast [mean_clock_arrival core_clk fast]
  set mean_slow [mean_clock_arrival core_clk slow]
  foreach stage {1 2} {
    set names {}
    foreach inst $::ref_flops {
      if {[string match u_ref_stage$stage.* [$inst getName]]} { lappend names [$inst getName] }
    }
    set fast [lmap name $names {expr {[ref_arrival $name/CLK fast] - $mean_fast}}]
    set slow [lmap name $names {expr {[ref_arrival $name/CLK slow] - $mean_slow}}]
    puts [format "Reference clocks, %s: stage %d, %d registers, %+.1f to %+.1f ps (mean %+.1f) at FF, %+.1f to %+.1f ps (mean %+.1f) at SS against the mean" \
      $label $stage [llength $names] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
      [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::min {*}$slow] \
      [tcl::mathfunc::max {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]]
  }
}

estimate_parasitics -placement
ref_report "from the tree"

# Candidate pins of the ungated tree within reach of each root, by their arrival at the fast corner
set ref_candidates [dict create]
dict for {name input} $ref_roots {
  lassign [ref_place $input] rx ry
  set near {}
  foreach net $ref_tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $ref_roots [$inst getName]]} continue
      lassign [ref_place $iterm] x y
      set distance [expr {hypot($x - $rx, $y - $ry)}]
      if {$distance > $reference_clock_reach * $dbu} continue
      lappend near [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $distance]
    }
  }
  dict set ref_candidates $name $near
}

# Each root that is late gets a tap buffer of its own, standing at a tree pin and driving the wire
# to the root, so that the roots do not load the upper nets or each other (moving the roots' inputs
# onto those nets themselves slowed the roots moved before). Trials: the tree nets whose nearest pin
# arrives early enough, with the first tap size, then the other sizes on the best two; the one that
# brings the registers' mean arrival nearest the lead is kept, no tap at all included.
proc ref_trial {name tap net pin master members} {
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  if {[[$tap getMaster] getName] ne $master} {
    $tap swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [ref_place [[ord::get_db_block] findITerm $pin]] x y
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  estimate_parasitics -placement
  set late [ref_lateness $members fast [mean_clock_arrival core_clk fast]]
  set slew [get_property [get_pins "$name/[expr {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]] ? {CLK} : {A}}]"] slew_max]
  puts [format "Reference clock trial: %s by a %s tap at %s: %+.1f ps at FF against the mean, root clock slew %.1f ps" \
    $name $master $pin $late $slew]
  set miss [expr {abs($late + $::reference_clock_lead) + ($slew > $::reference_clock_slew_max ? 1000 : 0)}]
  return $miss
}

set tapped 0
dict for {name input} $ref_roots {
  set members [dict get $ref_members $name]
  set late [ref_lateness $members fast [mean_clock_arrival core_clk fast]]
  set shift [expr {$late + $reference_clock_lead}]
  if {abs($shift) <= $reference_clock_tolerance} continue
  set here [ref_arrival "$name/[[$input getMTerm] getName]" fast]
  set nets [dict create]
  foreach entry [dict get $ref_candidates $name] {
    lassign $entry pin net distance
    if {$net eq [$input getNet]} continue
    set pin_arrival [ref_arrival $pin fast]
    if {$pin_arrival > $here - $shift || $pin_arrival < $here - $shift - $reference_clock_window} continue
    set key [$net getId]
    if {![dict exists $nets $key] || $distance < [lindex [dict get $nets $key] 0]} {
      dict set nets $key [list $distance $net $pin]
    }
  }
  if {![dict size $nets]} {
    puts "Reference clocks: no tree pin within reach of $name arrives early enough"
    continue
  }
  set original [$input getNet]
  set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $reference_clock_taps 0] \
    -load_pins [get_pins "$name/[[$input getMTerm] getName]"] -buffer_name ref_tap -net_name ref_tap]]
  set trials {}
  dict for {key option} $nets {
    lassign $option distance net pin
    lappend trials [list [ref_trial $name $tap $net $pin [lindex $reference_clock_taps 0] $members] $net $pin [lindex $reference_clock_taps 0]]
  }
  foreach trial [lrange [lsort -real -index 0 $trials] 0 1] {
    lassign $trial miss net pin
    foreach master [lrange $reference_clock_taps 1 end] {
      lappend trials [list [ref_trial $name $tap $net $pin $master $members] $net $pin $master]
    }
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] miss net pin master
  if {$miss < abs($shift)} {
    ref_trial $name $tap $net $pin $master $members
    incr tapped
  } else {
    # no tap brings it nearer: the root goes back on its own net
    set tap_net [[$tap findITerm Y] getNet]
    $input disconnect
    $input connect $original
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    estimate_parasitics -placement
  }
}

ref_report "with $tapped taps"
dict for {name input} $ref_roots {
  puts [format "Reference clocks: root %s (%d registers) from the net %s, %+.1f ps at FF against the mean" \
    $name [llength [dict get $ref_members $name]] [[$input getNet] getName] \
    [ref_lateness [dict get $ref_members $name] fast [mean_clock_arrival core_clk fast]]]
}
