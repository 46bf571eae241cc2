# Hold of each reference input bit at the fast corner, and of the reference outputs, on one layout,
# with the wire capacitance of each input's net from the pin to its port buffer
# Environment: LAYOUT (.odb), SDC, PARASITICS ("global" for the global-route estimate, "extract" for
# extraction), and the kit's views from flow/kit.tcl. With MARGIN (ps), counts the inputs below it.
# Also gives the reference registers' clock arrival against the mean at FF and SS.

source flow/kit.tcl
source flow/settings.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
switch -- $::env(PARASITICS) {
  global {
    global_route
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
  default {
    error "Reference hold: PARASITICS is neither global nor extract"
  }
}

proc hold_slack {pin} {
  set worst ""
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Reference hold: no rising core_clk arrival at $name"
  }
  return [expr {($early + $late) / 2}]
}

proc summary {label values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { error "Reference hold: no $label" }
  puts [format "%s: %d, min %.1f, 10%% %.1f, median %.1f, max %.1f" $label $count [lindex $values 0] \
    [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

proc wire_capacitance {net} {
  with_output_to_variable text [list report_net -digits 3 $net]
  if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> value]} {
    error "Reference hold: no wire capacitance for $net"
  }
  return $value
}

# Inputs: the slack at each reference input port, each bit by its worst path
set inputs {}
set wires {}
set below 0
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : ""}]
foreach port [get_ports {ref_in_valid ref_in_data[*]}] {
  set slack [hold_slack $port]
  if {$slack eq ""} { error "Reference hold: no hold slack at [get_full_name $port]" }
  set wire [wire_capacitance [get_full_name $port]]
  puts [format "REF_IN %s %.1f %.2f" [get_full_name $port] $slack $wire]
  lappend inputs $slack
  lappend wires $wire
  if {$margin ne "" && $slack < $margin} { incr below }
}
set outputs {}
foreach port [get_ports {ref_out_valid ref_out_data[*]}] {
  set slack [hold_slack $port]
  if {$slack eq ""} { error "Reference hold: no hold slack at [get_full_name $port]" }
  lappend outputs $slack
}
summary "Reference inputs, hold at FF in ps with $::env(PARASITICS) parasitics" $inputs
summary "Reference outputs, hold at FF in ps with $::env(PARASITICS) parasitics" $outputs
summary "Reference inputs, wire capacitance from pin to port buffer in fF with $::env(PARASITICS) parasitics" $wires
if {$margin ne ""} {
  puts "Reference inputs below the $margin ps margin: $below"
}

# Registers' clock arrival against the mean
foreach scene {fast slow} {
  set mean [mean_clock_arrival core_clk $scene]
  foreach stage {1 2} {
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^u_ref_stage$stage\\." [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend values [expr {[arrival "[$inst getName]/CLK" $scene] - $mean}]
      }
    }
    summary "Stage $stage registers' clock in ps against the mean at [expr {$scene eq {fast} ? {FF} : {SS}}]" $values
  }
}
