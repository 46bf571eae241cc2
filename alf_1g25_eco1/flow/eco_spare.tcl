# Release 2.2 on the routed database of release 2.1: a stripe header or CTU control packet whose first
# beat is not also its last no longer writes its state. The head beat's last flag joins each write
# enable through a spare inverter and NOR2; no cell is added, removed, moved or resized, and only the
# nets that the edit touches are routed again.
# This first session finds the nets, measures the room, checks the plan and writes the edit list;
# flow/eco_route.tcl makes the edit and routes, and flow/eco_final.tcl writes the final database.

source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report.tcl
source flow/eco_settings.tcl
source flow/eco_queries.tcl

set eco $::env(ECO)
file mkdir $eco
set plan [open $eco/eco_plan.txt w]
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start database
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage "the start database"

# The write enable of a group of registers: of the nets that every register's data reads and that
# reach no other register, those with the largest register cone, and of these the one that no other
# drives (its complement and later terms hang below it)
proc find_enable {label registers} {
  set common {}
  set first 1
  foreach name $registers {
    set cone [dict keys [fanin_nets [[[$::block findInst $name] findITerm D] getNet] 8]]
    if {$first} {
      set common $cone
      set first 0
    } else {
      set common [lmap net $common {
        if {[lsearch -exact $cone $net] < 0} continue
        set net
      }]
    }
  }
  set exclusive {}
  foreach name $common {
    set inside 1
    foreach register [fanout_registers [$::block findNet $name] 8] {
      if {[lsearch -exact $registers $register] < 0} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend exclusive $name
    }
  }
  set widest 0
  foreach name $exclusive {
    set widest [expr {max($widest, [llength [cone_registers [$::block findNet $name] 8]])}]
  }
  set widest_nets [lmap name $exclusive {
    if {[llength [cone_registers [$::block findNet $name] 8]] != $widest} continue
    set name
  }]
  set roots {}
  foreach name $widest_nets {
    set fed 0
    foreach iterm [[[driver_of [$::block findNet $name]] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $widest_nets [[$iterm getNet] getName]] >= 0} {
        set fed 1
      }
    }
    if {!$fed} {
      lappend roots $name
    }
  }
  note "$label: [llength $registers] registers, [llength $exclusive] nets read by all and by no other register,\
    $widest registers in the widest cone: [join $widest_nets { }]"
  if {[llength $roots] != 1} {
    error "ECO: expected one write enable of the $label registers, found [llength $roots]: $roots"
  }
  return [$::block findNet [lindex $roots 0]]
}

# Registers and nets of the change
set header_registers [registers_matching {^u_input\.pending_(height|offset)\\?\[}]
set ctu_registers [registers_matching {^u_input\.slot_(enable|set)\\?\[}]
# Synthesis drops off[0], which no output reads, so 20 of the 21 header bits stand as registers
if {[llength $header_registers] != 20 || [llength $ctu_registers] != 24} {
  error "ECO: expected 20 header and 24 CTU slot registers, found [llength $header_registers] and [llength $ctu_registers]"
}
set flag_flop [registers_matching {^u_input\.skid_entry\\?\[0\\?\]\\?\[42\\?\]}]
if {[llength $flag_flop] != 1} {
  error "ECO: expected one register for the last flag at the head of the skid buffer, found [llength $flag_flop]"
}
set flag_flop [$block findInst [lindex $flag_flop 0]]
set flag_net [[$flag_flop findITerm QN] getNet]
set enables [dict create header [find_enable header $header_registers] ctu [find_enable ctu $ctu_registers]]

# The flag must be in each enable's cone (the first flag and type bits are), not yet an AND term
dict for {label net} $enables {
  set cone [cone_registers $net 8]
  foreach bit {0 1 2 3 40 41} {
    if {[lsearch -regexp $cone "^u_input\\.skid_entry\\\\?\\\[0\\\\?\\\]\\\\?\\\[$bit\\\\?\\\]"] < 0} {
      error "ECO: the $label enable [$net getName] does not read head bit $bit"
    }
  }
  if {[lsearch -exact $cone [$flag_flop getName]] >= 0} {
    error "ECO: the $label enable [$net getName] already reads the last flag"
  }
}

note "start: $::env(START)"
dict for {label net} $enables {
  set driver [driver_of $net]
  note "$label enable: net [$net getName], driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]),\
    [llength [loads_of $net]] loads: [join [lmap iterm [loads_of $net] {
      set text "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] {, }]"
}
note "flag: net [$flag_net getName] from [$flag_flop getName] QN (the head beat's last flag, inverted),\
  [llength [loads_of $flag_net]] loads"
set flag_setup [report_room "before"]

# Spare cells
# A cluster is spare_<cc>_<role>; every input of an unused spare is on the cluster's tie net
proc cluster_of {name} {
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    error "ECO: $name is not a spare cell"
  }
  return $cluster
}

proc tie_net_of {cluster} {
  return [$::block findNet "spare_${cluster}_low"]
}

proc check_unused {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no spare $name"
  }
  set tie [tie_net_of [cluster_of $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      error "ECO: spare $name input [[$iterm getMTerm] getName] is not on its tie net"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "ECO: spare $name output [[$iterm getMTerm] getName] is already connected"
    }
  }
  return $inst
}

# Nearest clusters to each enable's driver, loads and the flag, for the plan
set flag_position [position [$flag_flop findITerm QN]]
dict for {label net} $enables {
  set points [concat [list [driver_of $net]] [loads_of $net]]
  set centre [centre_of $points]
  set ranked {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_nor_0$} [$inst getName] -> cluster]} continue
    set here [position [$inst findITerm Y]]
    lappend ranked [list $cluster [expr {[distance $here $centre] + [distance $here $flag_position]}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  note [format "%s: centre of driver and loads at (%.1f, %.1f) um, flag at (%.1f, %.1f) um; nearest clusters\
    (distance to that centre plus to the flag): %s" $label {*}$centre {*}$flag_position \
    [join [lmap entry [lrange $ranked 0 4] {format "%s %.1f um" {*}$entry}] {, }]]
}

# The plan: an inverter and a NOR2 of one cluster for each enable, with the fallback cells named
dict for {label net} $enables {
  if {![dict exists $eco_spares $label]} {
    error "ECO: the plan names no spares for the $label enable"
  }
  set cells [dict get $eco_spares $label]
  foreach role {inverter gate} {
    check_unused [dict get $cells $role]
  }
  foreach name [dict get $cells fallback] {
    check_unused $name
  }
  if {[cluster_of [dict get $cells inverter]] ne [cluster_of [dict get $cells gate]]} {
    error "ECO: the $label enable's inverter and gate are in different clusters"
  }
}
set used_clusters [lsort -unique [lmap {label cells} $eco_spares {cluster_of [dict get $cells gate]}]]
if {[llength $used_clusters] != [dict size $eco_spares]} {
  error "ECO: each enable takes cells of its own cluster, so that each cluster keeps one cell of each kind"
}

# Budget: inverter 45 ps, NOR2x1 on the enable's loads 60 ps, and wire at 0.85 ps a um, at the slow
# corner; the flag's other endpoints pay for the wire to the gate alone
set room_ok 1
dict for {label net} $enables {
  set cells [dict get $eco_spares $label]
  set inverter [position [[$block findInst [dict get $cells inverter]] findITerm Y]]
  set gate [position [[$block findInst [dict get $cells gate]] findITerm Y]]
  set driver [position [driver_of $net]]
  set loads [centre_of [loads_of $net]]
  set wire [expr {[distance $driver $inverter] + [distance $inverter $gate] + [distance $gate $loads]}]
  set flag_wire [distance $flag_position $gate]
  set budget [expr {$eco_inverter_ps + $eco_gate_ps + $eco_wire_ps_per_um * $wire}]
  set slack [slack_through $net max slow]
  note [format "%s: %s and %s of cluster %s, wire %.1f um from the driver through both to the loads' centre,\
    %.1f um from the flag; budget %.1f ps against setup %.1f ps" $label [dict get $cells inverter] [dict get $cells gate] \
    [cluster_of [dict get $cells gate]] $wire $flag_wire $budget $slack]
  note "$label: fallback for a timing miss: [join [dict get $cells fallback] {, }]"
  if {$slack < $budget} {
    note "$label: NO ROOM: the change needs new base layers"
    set room_ok 0
  }
  set flag_budget [expr {$eco_wire_ps_per_um * $flag_wire}]
  foreach {endpoint flag_slack} $flag_setup {
    if {$flag_slack < $flag_budget} {
      note [format "flag endpoint %s: NO ROOM: setup %.1f ps against %.1f ps of wire" $endpoint $flag_slack $flag_budget]
      set room_ok 0
    }
  }
}
if {!$room_ok} {
  close $plan
  error "ECO: no room for a metal-only change"
}
set touched [list $flag_net]
dict for {label net} $enables {
  lappend touched $net
}
foreach cluster $used_clusters {
  lappend touched [tie_net_of $cluster]
}
note "nets to route again: [expr {[llength $touched] + 2 * [dict size $enables]}]: [join [lmap net $touched {$net getName}] {, }],\
  and two new nets for each enable"

# The edit list
# The scratch session of flow/eco_route.tcl applies it to 2.1's DEF, and flow/eco_final.tcl reads it
# again for the reports after the edit.
set edit [open $eco/eco_edit.txt w]
set log [open $eco/eco_spares.txt w]
puts $edit "# release 2.2's edit of 2.1's final layout: nets created, pins connected, nets routed again"
puts $log "# instance pin net: spare cells used by release 2.2's ECO stage and their new connections"
puts $edit "flag [$flag_net getName]"
dict for {label net} $enables {
  set cells [dict get $eco_spares $label]
  set inverter [dict get $cells inverter]
  set gate [dict get $cells gate]
  set inverted "u_input.eco2_${label}_enable_n"
  set enable "u_input.eco2_${label}_enable"
  puts $edit "enable $label [$net getName] $enable"
  puts $edit "create $inverted"
  puts $edit "create $enable"
  set loads [loads_of $net]
  foreach {inst pin target} [list $inverter A [$net getName] $inverter Y $inverted $gate A $inverted \
      $gate B [$flag_net getName] $gate Y $enable] {
    puts $edit "connect $inst $pin $target"
    puts $log "$inst $pin $target"
  }
  foreach iterm $loads {
    puts $edit "connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $enable"
  }
}
foreach net $touched {
  puts $edit "route [$net getName]"
}
dict for {label net} $enables {
  puts $edit "route u_input.eco2_${label}_enable_n"
  puts $edit "route u_input.eco2_${label}_enable"
}
close $edit
close $log
close $plan
