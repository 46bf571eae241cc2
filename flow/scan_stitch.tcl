# Scan chains by location, after a first global placement
# The flops are cut into equal bands from south to north, one chain a band, and each band is
# walked west to east in columns, up one column and down the next. scan_in[i] feeds band i.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains [llength [get_ports scan_in*]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The reset synchronizer leads the chain of its band, first stage first, so that no chain
# ends on its first stage and its first stage feeds nothing but the second.
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
  if {[string match u_sync.stage* [$inst getName]]} {
    lappend synchronizer [list [$inst getName] $inst]
  }
}
set synchronizer [lmap entry [lsort -index 0 $synchronizer] { lindex $entry 1 }]
if {[llength $synchronizer] != 2} {
  error "Scan: expected the two synchronizer flops u_sync.stage1 and u_sync.stage2, found [llength $synchronizer]"
}

# Bands of equal count
set total [llength $flops]
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($total * $chain) / $chains}]
  set last [expr {($total * ($chain + 1)) / $chains - 1}]
  set band {}
  foreach entry [lrange $flops $first $last] {
    if {[lindex $entry 0] eq [lindex $synchronizer 0]} {
      set leading $chain
    }
    if {[lindex $entry 0] ni $synchronizer} {
      lappend band $entry
    }
  }
  lappend bands $band
}

# Order of a band: columns as wide as the band is tall, alternately up and down
proc band_order {band} {
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set width [expr {max($high - $low, 3 * $::dbu)}]
  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {$x / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitching
# The RTL ties scan_out low through a buffer: the buffer is kept as the port's driver and its
# input moves to the chain's last flop, and tie cells left without a load are removed.
set ties {}
set report [open $::env(BUILD)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [band_order [lindex $bands $chain]]
  if {$chain == $leading} {
    set order [concat $synchronizer $order]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "Scan: scan_out\[$chain\] is not driven by the RTL's tie buffer"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL"} {
    dict set ties [$tie_net getName] $tie_net
  }

  # Flops by their names in the written netlist, without the database's escapes
  set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
  puts $report [join [concat "scan_in\[$chain\]" $names "scan_out\[$chain\]"]]
  lappend lengths [llength $order]
}
close $report

dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total in all, the synchronizer leading chain $leading"
