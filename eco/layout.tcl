# Release 1.1 on the routed database of release 1.0: a stripe header with H or off out of range
# no longer loads the stored header. The logic is mapped by hand, placed in free sites beside the
# parser, and only its nets are routed again.

source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/report.tcl

set eco $::env(ECO)
set log [open $eco/eco_changes.txt w]
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]

# Timing of the start database
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage "the start database"

# Netlist queries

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

# Registers whose data a net reaches through combinational cells, up to a depth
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

# Stored header and head of the skid buffer
set header_registers {}
set head_bits [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_input.pending_height*} $name] || [string match {u_input.pending_offset*} $name]} {
    lappend header_registers $name
  }
  if {[regexp {^u_input\.skid_entry\\\[0\\\]\\\[([0-9]+)\\\]} $name -> bit]} {
    dict set head_bits $bit [[$inst findITerm QN] getNet]
  }
}
# Synthesis drops off[0], which no output reads, so 20 of the 21 bits stand as registers
puts "ECO: [llength $header_registers] header registers, [dict size $head_bits] head bits"
if {[llength $header_registers] != 20} {
  error "ECO: expected 20 registers of the stored header, found [llength $header_registers]"
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  if {![dict exists $head_bits $bit]} {
    error "ECO: no register for bit $bit at the head of the skid buffer"
  }
}

# The load enable of the stored header: the net that every header register's data depends on,
# that reaches no other register, and that no other such net drives
set common {}
set first 1
foreach name $header_registers {
  set data [[[$block findInst $name] findITerm D] getNet]
  set cone [dict keys [fanin_nets $data 6]]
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
  set reached [fanout_registers [$block findNet $name] 6]
  if {[llength $reached] == 0} continue
  set inside 1
  foreach register $reached {
    if {[lsearch -exact $header_registers $register] < 0} {
      set inside 0
      break
    }
  }
  if {$inside} {
    lappend exclusive $name
  }
}
set roots {}
foreach name $exclusive {
  set driver [driver_of [$block findNet $name]]
  set fed 0
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $exclusive [[$iterm getNet] getName]] >= 0} {
      set fed 1
    }
  }
  if {!$fed} {
    lappend roots $name
  }
}
if {[llength $roots] != 1} {
  error "ECO: expected one load enable of the stored header, found [llength $roots]: $roots"
}
set load_net [$block findNet [lindex $roots 0]]
set load_driver [driver_of $load_net]

# The enable must be the AND that decodes a header from the head's type bits 3:0, so that it is
# high exactly when a header is taken and another AND term can only narrow it
if {![string match AND* [[[$load_driver getInst] getMaster] getName]]} {
  error "ECO: the load enable [$load_net getName] is driven by [[[$load_driver getInst] getMaster] getName], not an AND"
}
set type_cone [dict keys [fanin_nets $load_net 2]]
foreach bit {0 1 2 3} {
  if {[lsearch -exact $type_cone [[dict get $head_bits $bit] getName]] < 0} {
    error "ECO: the load enable [$load_net getName] does not read head bit $bit"
  }
}
report_checks -path_delay max -through [get_nets [$load_net getName]] -digits 1
report_checks -path_delay min -through [get_nets [$load_net getName]] -digits 1
puts $log "load enable: net [$load_net getName], driven by [[$load_driver getInst] getName] ([[[$load_driver getInst] getMaster] getName]), [expr {[llength [$load_net getITerms]] - 1}] loads"

# New logic
# The head flops give QN, so each term is built from inverted bits (n4 is ~data[4], and so on).
#   height_any  = |H[12:4]                 NAND2 (AND5 nH[12:8], AND4 nH[16:13] as bits)
#   size_ok     = H[13] ? H[12:3] == 0 : |H[12:4]
#               = H[13] ^ height_any, with H[13] & H[3] ruled out by top_ok
#   low_ok      = H[2:0] == 0 and off[1:0] == 0
#   header_ok   = low_ok & size_ok & top_ok, and the new load enable is its AND with the old one
set cells {
  u_input.eco1_height_low  AND5x1_ASAP7_75t_R  {A n8  B n9  C n10 D n11 E n12}  u_input.eco1_height_low_zero
  u_input.eco1_height_high AND4x1_ASAP7_75t_R  {A n13 B n14 C n15 D n16}        u_input.eco1_height_high_zero
  u_input.eco1_height_or   NAND2x1_ASAP7_75t_R {A u_input.eco1_height_low_zero B u_input.eco1_height_high_zero} u_input.eco1_height_any
  u_input.eco1_size        XNOR2x1_ASAP7_75t_R {A n17 B u_input.eco1_height_any} u_input.eco1_size_ok
  u_input.eco1_top         OR2x2_ASAP7_75t_R   {A n17 B n7}                     u_input.eco1_top_ok
  u_input.eco1_low         AND5x1_ASAP7_75t_R  {A n4  B n5  C n6  D n18 E n19}  u_input.eco1_low_ok
  u_input.eco1_load        AND4x1_ASAP7_75t_R  {A load B u_input.eco1_size_ok C u_input.eco1_top_ok D u_input.eco1_low_ok} u_input.eco1_header_load
}

# Loads of the old enable move to the new one
set moved_loads {}
foreach iterm [$load_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend moved_loads $iterm
}

global_route -start_incremental

set new_insts {}
set new_nets {}
set touched_nets [list $load_net]
foreach {name master_name pins output} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  set net [odb::dbNet_create $block $output]
  lappend new_nets $net
  [$inst findITerm Y] connect $net
}
foreach {name master_name pins output} $cells {
  set inst [$block findInst $name]
  foreach {pin source} $pins {
    if {$source eq "load"} {
      set net $load_net
    } elseif {[regexp {^n([0-9]+)$} $source -> bit]} {
      set net [dict get $head_bits $bit]
      if {[lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
      }
    } else {
      set net [$block findNet $source]
    }
    [$inst findITerm $pin] connect $net
  }
}
set header_load [$block findNet u_input.eco1_header_load]
foreach iterm $moved_loads {
  $iterm disconnect
  $iterm connect $header_load
}
global_connect

# Placement
# Each new cell goes to the free sites nearest the cells on its nets, found row by row among the
# fill; only fill under a new cell is removed, and the gaps left beside it are filled again.

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_by_y [dict create]
foreach row $rows {
  dict set row_by_y [lindex [$row getOrigin] 1] $row
}

# Fill of each row, by row origin
set row_fill [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box yMin]
  if {![dict exists $row_by_y $key]} continue
  if {[is_fill $inst]} {
    dict lappend row_fill $key [list [$box xMin] [$box xMax] $inst]
  }
}

proc net_centre {nets skip} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $skip [$inst getName]] >= 0 || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fill that lies entirely under the span, or "" where a span is not wholly fill
proc fill_under {key x0 x1} {
  set covered 0
  set under {}
  foreach entry [dict get $::row_fill $key] {
    lassign $entry fx0 fx1 inst
    if {$fx1 <= $x0 || $fx0 >= $x1} continue
    incr covered [expr {min($fx1, $x1) - max($fx0, $x0)}]
    lappend under $entry
  }
  if {$covered != $x1 - $x0} {
    return ""
  }
  return $under
}

set search_rows 12
set removed_fill {}
foreach inst $new_insts {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  lassign [net_centre $nets [list $name]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y + $row_height / 2 - $target_y) > $search_rows * $row_height} continue
    if {![dict exists $row_fill $row_y]} continue
    set row_box [$row getBBox]
    # Candidate spans start on sites, beside each fill cell near the target
    foreach entry [dict get $row_fill $row_y] {
      lassign $entry fx0 fx1
      foreach x [list $fx0 [expr {$fx1 - $width}] \
          [expr {$row_x + (($target_x - $width / 2 - $row_x) / $site_width) * $site_width}]] {
        if {$x < $fx0 - $width || $x > $fx1} continue
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        if {($x - $row_x) % $site_width != 0} continue
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[fill_under $row_y $x [expr {$x + $width}]] eq ""} continue
        set best [list $row $x $row_y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites for $name within $search_rows rows"
  }
  lassign $best row x y
  set under [fill_under $y $x [expr {$x + $width}]]
  set kept {}
  foreach entry [dict get $row_fill $y] {
    if {[lsearch -exact $under $entry] >= 0} {
      set fill [lindex $entry 2]
      lappend removed_fill "[$fill getName] [[$fill getMaster] getName]"
      odb::dbInst_destroy $fill
    } else {
      lappend kept $entry
    }
  }
  dict set row_fill $y $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $log [format "added %s %s at (%.3f, %.3f) um, %.1f um from its nets' centre" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
}
foreach entry $removed_fill {
  puts $log "removed fill $entry"
}
check_placement -verbose

# Routing of the touched nets
# The old enable lost its loads, and the head bits gained one each, so their wires are drawn anew.
foreach net [concat $touched_nets $new_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log "routed again: [$net getName]"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -end_incremental

estimate_parasitics -global_routing
report_stage "ECO global route"
report_checks -path_delay max -through [get_nets u_input.eco1_header_load] -digits 1
report_checks -path_delay min -through [get_nets u_input.eco1_header_load] -digits 1

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $eco/route_drc.rpt -verbose 1
set antenna_nets [check_antennas]
puts "Antenna check on the ECO routes: $antenna_nets"

# Fill the gaps beside the new cells
filler_placement -prefix ECO1_FILL_ $filler_cells
global_connect
check_placement
source flow/scan_trace.tcl
detailed_route -check_only -output_drc $eco/final_drc.rpt
close $log

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $eco/final.v

# Timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage "the ECO"
report_checks -path_delay max -through [get_nets u_input.eco1_header_load] -digits 1 -fields {fanout capacitance slew}
report_checks -path_delay min -through [get_nets u_input.eco1_header_load] -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
