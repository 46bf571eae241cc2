# Hand-off Liberty and SPEF of one corner, read against the netlist's ports
# Every corner is held to the same netlist, so the three corners also agree with each other.

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set clock_port $::env(CLOCK_PORT)
set views $::env(HANDOFF)
set pvt [dict get {slow SS typ TT fast FF} $corner]

set failures 0
proc fail {message} {
  puts "FAIL $::corner: $message"
  incr ::failures
}

# Cell libraries of this corner, as the views were written with
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2[012]*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/$top.v
link_design $top

# Netlist ports by bit, and the width of each bus
set ports [dict create]
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set ports $name [get_property $port direction]
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict lappend buses $bus $name
  }
}

# Liberty
set library_name ${top}_$corner
read_liberty $views/${top}_$corner.lib
if {[get_libs -quiet $library_name] eq ""} {
  puts "FAIL $corner: ${top}_$corner.lib holds no library $library_name"
  exit 1
}
set pins [get_lib_pins -quiet $library_name/$top/*]
if {$pins eq ""} {
  puts "FAIL $corner: library $library_name has no cell $top"
  exit 1
}

set liberty_pins [dict create]
set clocks {}
foreach pin $pins {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    set members {}
    set iterator [$pin member_iterator]
    while {[$iterator has_next]} {
      lappend members [[$iterator next] name]
    }
    $iterator finish
    if {![dict exists $buses $name]} {
      fail "bus $name\[[llength $members]\] is no bus of the netlist"
    } elseif {[lsort [dict get $buses $name]] ne [lsort $members]} {
      fail "bus $name has [llength $members] bits in the Liberty and [llength [dict get $buses $name]] in the netlist"
    }
    dict unset buses $name
    continue
  }
  dict set liberty_pins $name [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend clocks $name
  }
}
dict for {bus bits} $buses {
  fail "netlist bus $bus\[[llength $bits]\] is no Liberty bus"
}
dict for {name direction} $ports {
  if {![dict exists $liberty_pins $name]} {
    fail "port $name ($direction) has no Liberty pin"
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "port $name is $direction in the netlist and [dict get $liberty_pins $name] in the Liberty"
  }
}
dict for {name direction} $liberty_pins {
  if {![dict exists $ports $name]} {
    fail "Liberty pin $name ($direction) is no port of the netlist"
  }
}
if {$clocks ne [list $clock_port]} {
  fail "clock pins are {$clocks}, expected $clock_port"
}

# Timing arcs: every pin has one, but for the ports that the mode holds constant
set timed [dict create]
foreach arcs [[get_lib_cells $library_name/$top] timing_arc_sets] {
  foreach end [list [$arcs from] [$arcs to]] {
    # The clock tree path arcs have no related pin
    if {$end ne "NULL"} {
      dict set timed [$end name] 1
    }
  }
}
set untimed {}
dict for {name direction} $liberty_pins {
  if {![dict exists $timed $name]} {
    lappend untimed $name
  }
}
if {[lsort $untimed] ne [lsort $::env(UNTIMED_PORTS)]} {
  fail "pins without timing arcs are {[lrange [lsort $untimed] 0 9]}, expected {$::env(UNTIMED_PORTS)}"
}
puts "$corner: Liberty $library_name, [dict size $liberty_pins] pins, clock $clocks, untimed {$untimed}"

# SPEF header: design name and ports, read up to the first net
set spef $views/${top}_$corner.spef
set handle [open $spef]
set design ""
set names [dict create]
set spef_ports [dict create]
set section ""
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[string match {\*D_NET *} $line]} {
    break
  }
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
    continue
  }
  if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|DEFINE|PDEFINE)$} $line -> section]} {
    continue
  }
  if {$line eq ""} {
    continue
  }
  set words [split [regsub -all {\s+} $line " "]]
  if {$section eq "NAME_MAP" && [string match {\**} [lindex $words 0]]} {
    dict set names [lindex $words 0] [string map {\\ ""} [lindex $words 1]]
  } elseif {$section eq "PORTS" && [llength $words] >= 2} {
    set name [lindex $words 0]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set spef_ports [string map {\\ ""} $name] [lindex $words 1]
  }
}
close $handle

if {$design ne $top} {
  fail "SPEF names the design '$design', expected $top"
}
set spef_direction {input I output O inout B}
dict for {name direction} $ports {
  if {![dict exists $spef_ports $name]} {
    fail "port $name has no SPEF port"
  } elseif {[dict get $spef_ports $name] ne [dict get $spef_direction $direction]} {
    fail "port $name is $direction in the netlist and [dict get $spef_ports $name] in the SPEF"
  }
}
dict for {name direction} $spef_ports {
  if {![dict exists $ports $name]} {
    fail "SPEF port $name ($direction) is no port of the netlist"
  }
}

# SPEF nets: every one must be a net of the netlist, and every driven net with a load must have one
# The capture runs its body in a scope of its own and swallows errors, so the body carries
# its arguments and catches the error itself, and the capture returns the catch's code.
set stopped [with_output_to_variable messages [list catch [list read_spef $spef] ::spef_result]]
if {$stopped ne "0"} {
  fail "reading the SPEF stopped: $::spef_result"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  fail "$warnings warnings reading the SPEF, first: [lindex [split [string trim $messages] \n] 0]"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  # A port's net has the port's name in the flat netlist
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    # An unconnected pin gives NULL
    if {$net eq "NULL"} {
      set net ""
    }
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    fail "unannotated driver $driver is no pin or port of the netlist"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      fail "net [get_full_name $net] of $driver has loads and no parasitics"
    }
  } else {
    incr unloaded
  }
}
if {$unannotated > 5} {
  fail "[expr {$unannotated - 5}] more loaded nets have no parasitics"
}
puts "$corner: SPEF of $design with [dict size $spef_ports] ports; $unloaded drivers without loads have no parasitics"

if {$failures} {
  puts "FAIL $corner: $failures mismatches in the Liberty or SPEF"
  exit 1
}
puts "PASS $corner: Liberty pins and SPEF ports match the netlist, SPEF read with every loaded net annotated"
