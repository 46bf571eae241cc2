# Window column delay clocked stage by stage no later than the stage before
# Each stage of u_window.g_delay is its own register behind three clock gates (64, 64 and 32 flops),
# and each hop joins a bit of one stage to the same bit of the next, Q to D with no logic between.
# A hop whose capture clock comes later than its launch needs delay cells (2.3: 362), so each gate's
# clock input is fed from the tree pin within reach that brings its flops' mean arrival at the fast
# corner at least the step ahead of the same group's flops in the stage before. u_behind, which takes
# its bits from the last stage, follows that stage as a whole. Uses the procedures and tree nets of
# flow/reference_clocks.tcl.

proc delay_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend members [$inst getName]
    }
  }
  return $members
}

proc delay_arrival {members} {
  set sum 0.0
  foreach name $members { set sum [expr {$sum + [ref_arrival $name/CLK fast]}] }
  return [expr {$sum / [llength $members]}]
}

proc delay_gate {members} {
  set net [[[[ord::get_db_block] findInst [lindex $members 0]] findITerm CLK] getNet]
  while {1} {
    set driver [ref_driver $net]
    if {$driver eq ""} { error "Delay clocks: the clock of [lindex $members 0] has no driver" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![string match BUF* [[$inst getMaster] getName]]} { error "Delay clocks: [lindex $members 0] is clocked by [[$inst getMaster] getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

# Stages in order, each a list of groups; a group is its gate and its flops
set delay_stages {}
for {set p $delay_first_stage} {$p <= $delay_last_stage} {incr p} {
  set groups {}
  for {set g 0} {$g < 3} {incr g} {
    set members [delay_members "u_window.g_delay\\\[$p\\\].u_reg.g_group\\\[$g\\\].*"]
    if {![llength $members]} { error "Delay clocks: no flops in stage $p group $g" }
    lappend groups [list [delay_gate $members] $members]
  }
  lappend delay_stages [list "g_delay\[$p\]" $groups]
}
set behind {}
foreach g {0 1} {
  set members [delay_members "u_window.u_behind.g_group\\\[$g\\\].*"]
  if {![llength $members]} { error "Delay clocks: no flops in u_behind group $g" }
  lappend behind [list [delay_gate $members] $members]
}
lappend delay_stages [list "u_behind" $behind]

# Lateness against the limit: late counts three times over, early once, so that a stage comes just
# ahead of the one before and no further
proc delay_miss {late} {
  return [expr {$late > 0 ? 3.0 * $late : -$late}]
}

proc delay_report {label} {
  set line {}
  foreach stage $::delay_stages {
    lassign $stage name groups
    set arrivals [lmap group $groups {format %+.1f [expr {[delay_arrival [lindex $group 1]] - [mean_clock_arrival core_clk fast]}]}]
    lappend line "$name [join $arrivals /]"
  }
  puts "Delay clocks, $label, at FF against the mean: [join $line {, }]"
}

estimate_parasitics -placement
delay_report "from the tree"

set delay_moves 0
set previous {}
foreach stage $delay_stages {
  lassign $stage name groups
  if {![llength $previous]} {
    set previous $groups
    continue
  }
  set index 0
  foreach group $groups {
    lassign $group gate members
    # the same group of the stage before, or the whole of it for u_behind
    if {$name eq "u_behind"} {
      set before [concat {*}[lmap entry $previous {lindex $entry 1}]]
    } else {
      set before [lindex $previous $index 1]
    }
    incr index
    set limit [expr {[delay_arrival $before] - $delay_clock_step}]
    set late [expr {[delay_arrival $members] - $limit}]
    if {$late <= 0} continue
    set input [$gate findITerm CLK]
    set here [ref_arrival "[$gate getName]/CLK" fast]
    set want [expr {$here - $late - $delay_clock_step / 2.0}]
    lassign [ref_place $input] gx gy
    set nets [dict create]
    foreach net $::ref_tree_nets {
      if {$net eq [$input getNet]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [ref_place $iterm] x y
        if {hypot($x - $gx, $y - $gy) > $delay_clock_reach * $::dbu} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set miss [expr {abs([ref_arrival $pin fast] - $want)}]
        set key [$net getId]
        if {![dict exists $nets $key] || $miss < [lindex [dict get $nets $key] 0]} {
          dict set nets $key [list $miss $net]
        }
      }
    }
    set original [$input getNet]
    set best [list [delay_miss $late] $original]
    foreach option [lrange [lsort -real -index 0 [dict values $nets]] 0 [expr {$delay_clock_trials - 1}]] {
      set net [lindex $option 1]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set miss [delay_miss [expr {[delay_arrival $members] - $limit}]]
      if {$miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    if {[$input getNet] ne [lindex $best 1]} {
      $input disconnect
      $input connect [lindex $best 1]
    }
    if {[lindex $best 1] ne $original} { incr delay_moves }
    estimate_parasitics -placement
  }
  set previous $groups
}

delay_report "after $delay_moves moves"
