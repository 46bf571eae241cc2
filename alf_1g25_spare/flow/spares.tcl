# Spare clusters
# The first two go to the macro channels (LB0 to LB1, and CB to CA with both coefficient read
# registers), and each further one to the free spot farthest from those placed, so that every
# logic cell has a full cluster near by. Detailed placement legalizes them with the rest.

source flow/settings_spare.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Row segments by their bottom edge
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $segments]]

# Masters and the cluster's width on its rows, the widest cells first, each on the row with the
# least width taken
set masters {}
set cells {}
foreach {role cell} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "Spares: no master ${cell}_ASAP7_75t_$spare_vt"
  }
  dict set masters $role $master
  lappend cells [list $role [$master getWidth]]
}
set row_widths [lrepeat $spare_rows 0]
set layout {}
foreach entry [lsort -integer -decreasing -index 1 $cells] {
  lassign $entry role width
  set row 0
  for {set index 1} {$index < $spare_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  dict set layout $role [list $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Free spots: grid points where a cluster fits on the rows, centred
proc fits {left bottom_index} {
  set right [expr {$left + $::cluster_width}]
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set bottom [lindex $::row_bottoms [expr {$bottom_index + $row}]]
    if {$bottom eq "" || ($row > 0 && $bottom != [lindex $::row_bottoms $bottom_index] + $row * $::row_height)} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::segments $bottom] {
      lassign $segment start end
      if {$start <= $left && $right <= $end} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set step [expr {round($spare_grid * $dbu)}]
set spots {}
for {set index 0} {$index + $spare_rows <= [llength $row_bottoms]} {incr index} {
  set y [expr {[lindex $row_bottoms $index] + $spare_rows * $row_height / 2}]
  if {($y - [$core yMin]) % $step >= $row_height} continue
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[fits [expr {$x - $cluster_width / 2}] $index]} {
      lappend spots [list $x $y $index]
    }
  }
}
puts "Spares: [llength $spots] free spots on a $spare_grid um grid, cluster [expr {double($cluster_width) / $dbu}] um wide on $spare_rows rows"

# Channel centres
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "Spares: no macro matching $pattern"
}
set lb0 [macro_box *u_lb0*]
set lb1 [macro_box *u_lb1*]
set ca [macro_box *u_coef_a*]
set cb [macro_box *u_coef_b*]
set channels [list \
  [list [expr {([$core xMin] + [$lb1 xMax]) / 2}] [expr {([$lb1 yMax] + [$lb0 yMin]) / 2}]] \
  [list [expr {([$cb xMax] + [$ca xMin]) / 2}] [expr {(max([$cb yMin], [$ca yMin]) + min([$cb yMax], [$ca yMax])) / 2}]]]

# Places: the spot nearest each channel centre, then farthest-point order
set distances [lrepeat [llength $spots] 1e30]
set places {}
proc take {chosen} {
  lappend ::places [lindex $::spots $chosen]
  lassign [lindex $::spots $chosen] x0 y0
  set index 0
  foreach spot $::spots {
    lassign $spot x y
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$distance < [lindex $::distances $index]} {
      lset ::distances $index $distance
    }
    incr index
  }
}
foreach centre $channels {
  lassign $centre cx cy
  set best -1
  set index 0
  foreach spot $spots {
    lassign $spot x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  take $best
}
while {[llength $places] < $spare_clusters} {
  set best 0
  set index 0
  foreach distance $distances {
    if {$distance > [lindex $distances $best]} {
      set best $index
    }
    incr index
  }
  take $best
}
set farthest 0
foreach distance $distances {
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Spares: %d places, every free spot within %.1f um of one" [llength $places] [expr {$farthest / $dbu}]]

# Clusters
# Every input is tied low by the cluster's own tie cell, flops' clock, scan enable and scan input
# too, and outputs are left open. Cells and tie nets are kept through repair, but not the flops,
# since the tree builder stops at a flop that may not be touched.
set cluster 0
foreach place $places {
  lassign $place x y bottom_index
  set left [expr {$x - $cluster_width / 2}]
  set prefix [format spare_%02d $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {role cell} $spare_mix {
    set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
    lassign [dict get $layout $role] row offset
    set bottom [lindex $row_bottoms [expr {$bottom_index + $row}]]
    $inst setOrient [lindex [dict get $segments $bottom] 0 2]
    $inst setLocation [expr {$left + $offset}] $bottom
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {$role eq "tie_lo"} {
        $iterm connect $tie_net
      }
    }
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
puts "Spares: $cluster clusters of [expr {[llength $spare_mix] / 2}] cells"
