# Netlist and timing queries of release 2.2's ECO stage, shared by its first and last sessions

proc note {text} {
  puts "ECO: $text"
  puts $::plan $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets that reach a net through combinational cells, up to a depth
proc fanin_nets {net depth} {
  set seen [dict create]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set driver [driver_of $current]
      if {$driver eq "" || [is_register [$driver getInst]]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL" || [dict exists $seen [$input getName]]} continue
        dict set seen [$input getName] $input
        lappend next $input
      }
    }
    set frontier $next
  }
  return $seen
}

# Registers whose outputs reach a net through combinational cells
proc cone_registers {net depth} {
  set found {}
  dict for {name input} [fanin_nets $net $depth] {
    set driver [driver_of $input]
    if {$driver ne "" && [is_register [$driver getInst]]} {
      lappend found [[$driver getInst] getName]
    }
  }
  return [lsort -unique $found]
}

# Registers (or "port") whose inputs a net reaches through combinational cells
proc fanout_registers {net depth} {
  set found [dict create]
  set frontier [list $net]
  set visited [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set load [$output getNet]
          if {$load eq "NULL" || [dict exists $visited [$load getName]]} continue
          dict set visited [$load getName] 1
          lappend next $load
        }
      }
      if {[llength [$current getBTerms]]} {
        dict set found port 1
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

proc registers_matching {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [position $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Room before and after the edit
# Setup at the slow corner and hold at the fast one, through each enable and through the flag's net
# to every endpoint that it reaches
proc slack_through {net kind scene} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ECO: no $kind path through [$net getName]"
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc endpoint_slacks {net kind scene} {
  set result {}
  foreach path [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}

proc report_room {when} {
  dict for {label net} $::enables {
    note [format "%s, %s enable %s: setup %.1f ps at SS, hold %.1f ps at FF, %d loads" $when $label [$net getName] \
      [slack_through $net max slow] [slack_through $net min fast] [llength [loads_of $net]]]
  }
  set setup [endpoint_slacks $::flag_net max slow]
  set hold [endpoint_slacks $::flag_net min fast]
  note [format "%s, flag net %s: %d endpoints" $when [$::flag_net getName] [expr {[llength $setup] / 2}]]
  foreach {endpoint slack} $setup {
    set hold_slack [expr {[dict exists $hold $endpoint] ? [format %.1f [dict get $hold $endpoint]] : "-"}]
    note [format "  %s: setup %.1f ps at SS, hold %s ps at FF" $endpoint $slack $hold_slack]
  }
  return $setup
}

