# Scan chains traced in the netlist against the order written when they were stitched
# Repairs may put buffers and delay cells on the scan wires; an inverter among them would
# change what the shift simulation expects, so an odd count of them is a fault too.

set block [ord::get_db_block]

# The scan input pins that a net reaches through repeaters, with the inverters passed
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list [string map {\\ {}} [$inst getName]] $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

set faults 0
set chains 0
set file [open $::env(BUILD)/scan_chains.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set names [split $line]
  set previous [lindex $names 0]
  set net [[$block findBTerm $previous] getNet]
  foreach name [lrange $names 1 end] {
    set found [scan_loads $net]
    if {[llength $found] != 1 || [lindex $found 0 0] ne $name || [lindex $found 0 1]} {
      puts "Scan trace: after $previous the chain reaches {$found}, not $name"
      incr faults
      break
    }
    set previous $name
    if {$name ne [lindex $names end]} {
      set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm QN] getNet]
    }
  }
  incr chains
}
close $file
if {$faults} {
  error "Scan trace: $faults of $chains chains differ from scan_chains.txt"
}
puts "Scan trace: $chains chains as in scan_chains.txt"
