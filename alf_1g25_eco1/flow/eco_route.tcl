# Release 2.2's edit and routing, in a scratch session read from 2.1's final DEF
# The router moves neighbouring wires when it clears its own violations, so every other routed net
# near the edit is held: it becomes a special net with its shapes as special wires, which the router
# leaves as they are. Only the listed nets are routed, and their wiring is spliced into 2.1's DEF
# afterwards (flow/splice_nets.py), so no other net can change.

source flow/kit.tcl
source flow/settings.tcl
source flow/settings_route.tcl
source flow/eco_settings.tcl

set eco $::env(ECO)
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edit list
set connects {}
set creates {}
set routes {}
set file [open $eco/eco_edit.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line]
  switch [lindex $words 0] {
    create {lappend creates [lindex $words 1]}
    connect {lappend connects [lrange $words 1 3]}
    route {lappend routes [lindex $words 1]}
    flag - enable {}
    default {error "ECO: unknown line in the edit list: $line"}
  }
}
close $file
puts "ECO: [llength $creates] nets to create, [llength $connects] pins to connect, [llength $routes] nets to route"

# Area of the edit: every pin on a listed net, and every pin to be connected
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
proc take_box {box} {
  set ::x0 [expr {min($::x0, [$box xMin])}]
  set ::y0 [expr {min($::y0, [$box yMin])}]
  set ::x1 [expr {max($::x1, [$box xMax])}]
  set ::y1 [expr {max($::y1, [$box yMax])}]
}
foreach name $routes {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    take_box [[$iterm getInst] getBBox]
  }
}
foreach entry $connects {
  lassign $entry inst_name pin target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  take_box [$inst getBBox]
}
set margin [expr {int($eco_hold_margin_um * $dbu)}]
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts [format "ECO: area of the edit (%.1f, %.1f) to (%.1f, %.1f) um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Held nets: each routed net with a shape in that area, other than the listed ones
proc hold_net {net} {
  set wire [$net getWire]
  set inside 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape xMax] >= $::x0 && [$shape xMin] <= $::x1 && [$shape yMax] >= $::y0 && [$shape yMin] <= $::y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return 1
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $routes [$net getName]] >= 0} continue
  incr held [hold_net $net]
}
puts "ECO: $held routed nets held as special wiring"

# The edit
global_route -start_incremental
foreach name $creates {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name already exists"
  }
  odb::dbNet_create $block $name
}
foreach entry $connects {
  lassign $entry inst_name pin target
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$block findNet $target]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "ECO: cannot connect $inst_name/$pin to $target"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach name $routes {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name to route"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -end_incremental

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $eco/route_drc.rpt -verbose 1
write_def $eco/route.def
