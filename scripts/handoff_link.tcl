# Hand-off abstract and netlist linked together, as the top level reads them

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set lef $::env(HANDOFF)/$top.lef
set netlist $::env(HANDOFF)/$top.v

set failures 0
proc fail {message} {
  puts "FAIL link: $message"
  incr ::failures
}

# Kit, macros, then the block's abstract as one more library cell
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef -library $lef

# Every instance of the netlist must find its LEF master, or the link stops
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set abstract [$db findMaster $top]
if {$abstract eq "NULL" || $abstract eq ""} {
  puts "FAIL link: $lef defines no macro $top"
  exit 1
}
set dbu [$block getDefUnits]
set width [$abstract getWidth]
set height [$abstract getHeight]
puts [format "link: %s has %d instances; its abstract is %.3f x %.3f um with %d pins" \
  $top [llength [$block getInsts]] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [llength [$abstract getMTerms]]]

# Netlist ports
set ports [dict create]
foreach term [$block getBTerms] {
  dict set ports [$term getName] [$term getIoType]
}

# Abstract pins: signals against the ports, supplies apart
set supplies [dict create]
set checked 0
foreach term [$abstract getMTerms] {
  set name [$term getName]
  set direction [$term getIoType]
  set use [$term getSigType]
  if {$use in {POWER GROUND}} {
    dict set supplies $use $name
    if {[dict exists $ports $name]} {
      fail "supply pin $name is a port of the netlist"
    }
    continue
  }
  if {![dict exists $ports $name]} {
    fail "pin $name ($direction) is no port of the netlist"
    continue
  }
  if {[dict get $ports $name] ne $direction} {
    fail "pin $name is $direction in the LEF and [dict get $ports $name] in the netlist"
  }
  dict unset ports $name
  incr checked

  # A pin the top can reach: a shape on the outline
  set on_edge 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    fail "pin $name has no shape on the outline"
  }
}
dict for {name direction} $ports {
  fail "port $name ($direction) has no pin in the LEF"
}
foreach use {POWER GROUND} {
  if {![dict exists $supplies $use]} {
    fail "no $use pin in the LEF"
  }
}

if {$failures} {
  puts "FAIL link: $failures mismatches between $lef and $netlist"
  exit 1
}
puts "PASS link: $checked signal pins match the netlist's ports with their directions; supplies [dict values $supplies]"
