# Clock arrivals at the slow corner, by group of sinks
# Environment: LAYOUT (.odb with a built tree), SDC, PARASITICS (placement before routing), and the
# kit's views from flow/kit.tcl.

source flow/kit.tcl
source flow/settings.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Before routing the clock wires are estimated as the tree step does, on M5
set placed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {$placed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

proc is_gate {master} {
  return [string match ICG* $master]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_gate [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

# Rising arrival, late, the worst over the corners, which is the slow one
proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [expr {[get_property [get_pins $name] arrival_max_rise]}]
}

proc place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Way back to the clock port: buffers passed, the nearest clock gate and the driving cell
proc trace {iterm} {
  set buffers 0
  set gate -
  set driver -
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$driver eq "-"} {
      set driver [$inst getName]
    }
    if {[is_buffer $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[is_gate $master]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list $buffers $gate $driver]
}

# Macro outlines in microns
set macro_boxes {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regsub {\.u_macro$} [$inst getName] "" label
  regsub {^.*\.u_} $label "" label
  lappend macro_boxes $label [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    lappend macro_pins $pin
  }
}

# Macros and their neighbourhood: within 10 um of the halo
set macro_reach [expr {$macro_halo + 10.0}]
proc near_macro {x y} {
  foreach {label box} $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {hypot($dx, $dy) <= $::macro_reach} {
      return $label
    }
  }
  return ""
}

proc region {x y} {
  set label [near_macro $x $y]
  if {$label ne ""} {
    return "beside $label"
  }
  set third [expr {($::core_x1 - $::core_x0) / 3.0}]
  if {$x < $::core_x0 + $third} {
    return "west"
  }
  if {$x > $::core_x1 - $third} {
    return "east"
  }
  return "centre"
}

proc tile {x y} {
  set column [expr {min(5, int(6 * ($x - $::core_x0) / ($::core_x1 - $::core_x0)))}]
  set row [expr {min(3, int(4 * ($y - $::core_y0) / ($::core_y1 - $::core_y0)))}]
  return "column $column row $row"
}

proc unit {name} {
  set parts [split [lindex [split $name /] 0] .]
  set nested [expr {[lindex $parts 0] in {u_linebuf u_coef_store} || [string match g_lane* [lindex $parts 0]]}]
  if {$nested && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] == 1} {
    return top
  }
  return [lindex $parts 0]
}

# Port registers: D from an input or output to a port, through buffers alone
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            dict set inputs [$inst getName] [$bterm getName]
          } elseif {[is_buffer $master]} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
    } else {
      while {$net ne "NULL" && [set source [$net getFirstOutput]] ne "NULL"} {
        set inst [$source getInst]
        if {[is_register $inst]} {
          dict set outputs [$inst getName] [$bterm getName]
          break
        }
        if {![is_buffer [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [list $inputs $outputs]
}
lassign [port_registers] input_registers output_registers

# Every sink with its figures
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $inst]} {
    set kind register
  } elseif {[is_gate $master]} {
    set kind gate
  } else {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} continue
  lappend sinks [list $kind $iterm]
}
foreach iterm $macro_pins {
  lappend sinks [list macro $iterm]
}

array unset members
set rows {}
set unclocked {}
foreach sink $sinks {
  lassign $sink kind iterm
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set time [arrival $iterm]
  # A spare flop's clock pin is tied low, so no clock reaches it
  if {![string is double -strict $time] || abs($time) == Inf} {
    lappend unclocked $name
    continue
  }
  lassign [place $iterm] x y
  lassign [string map {\\ ""} [trace $iterm]] depth gate driver
  lappend rows [list $time $name $kind $x $y $depth $gate $driver]
  lappend members(kind,$kind) $time
  if {$kind ne "register"} continue
  set instance [[$iterm getInst] getName]
  lappend members(gating,[expr {$gate eq "-" ? "ungated tree" : "behind a clock gate"}]) $time
  lappend members(region,[region $x $y]) $time
  lappend members(tile,[tile $x $y]) $time
  lappend members(depth,[format "%d buffers" $depth]) $time
  lappend members(unit,[unit $name]) $time
  foreach {label registers} [list "from input ports" $input_registers "to output ports" $output_registers] {
    if {[dict exists $registers $instance]} {
      lappend members(port,$label) $time
    }
  }
  if {$gate ne "-"} {
    lappend members(branch,$gate) $time
  }
}

proc figures {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc print_group {kind label times} {
  lassign [figures $times] count low mean high
  puts [format "GROUP %-7s | %-36s | %5d | %6.1f | %6.1f | %6.1f" $kind $label $count $low $mean $high]
}

# Groups
puts "GROUP kind    | group                                | count |    min |   mean |    max  (ps, slow, rising, late)"
foreach kind {kind port gating region tile depth unit} {
  foreach key [lsort -dictionary [array names members $kind,*]] {
    print_group $kind [string range $key [string length $kind,] end] $members($key)
  }
}

# Gated branches, the five earliest and latest by mean
set branches {}
foreach key [array names members branch,*] {
  lappend branches [list [lindex [figures $members($key)] 2] $key]
}
set branches [lsort -real -index 0 $branches]
foreach entry [concat [lrange $branches 0 4] [lrange $branches end-4 end]] {
  print_group branch [regsub {^branch,(.*)\.u_cg\.u_icg$} [lindex $entry 1] {\1}] $members([lindex $entry 1])
}

# Skew
puts "UNCLOCKED [llength $unclocked] sinks that no clock reaches: [lrange $unclocked 0 3][expr {[llength $unclocked] > 4 ? " ..." : ""}]"
set registers [lsearch -all -inline -index 2 $rows register]
lassign [figures [lmap row $registers {lindex $row 0}]] count low mean high
puts [format "SKEW registers %d, arrivals %.1f to %.1f ps, mean %.1f, spread %.1f ps" $count $low $high $mean [expr {$high - $low}]]
report_clock_skew -scenes slow -digits 1

# Earliest and latest registers
set registers [lsort -real -index 0 $registers]
puts "SINK order | ps | pin | x um | y um | buffers | gate | driver"
foreach {label list} [list early [lrange $registers 0 19] late [lreverse [lrange $registers end-19 end]]] {
  foreach row $list {
    lassign $row time name kind x y depth gate driver
    puts [format "SINK %s | %.1f | %s | %.1f | %.1f | %d | %s | %s" $label $time $name $x $y $depth $gate $driver]
  }
}
