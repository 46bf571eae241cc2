# Hold into each macro's inputs at the fast corner, setup into them and into the macro's clock gate
# enable at the slow one, and the macro clocks' lead at the slow one
# Environment: LAYOUT (a routed .odb), SDC, and the kit's views from flow/kit.tcl. Wires are extracted.
# With LEAD_WINDOW ("low high", ps), the run fails when a macro's lead at the slow corner is outside it.

source flow/kit.tcl
source flow/settings.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Macro hold: no rising core_clk arrival at $name"
  }
  return [expr {($early + $late) / 2}]
}

# The clock gate that drives a macro's clock pin, through buffers
proc macro_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { error "Macro hold: the clock of [$inst getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { error "Macro hold: the clock of [$inst getName] comes from $master" }
    set net [[$driver findITerm A] getNet]
  }
}

proc worst_slack {names kind} {
  set worst 1e9
  set worst_pin {}
  foreach name $names {
    foreach edge {rise fall} {
      set slack [get_property [get_pins $name] slack_${kind}_$edge]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack; set worst_pin $name }
    }
  }
  if {$worst_pin eq {}} { error "Macro hold: no $kind slack at [lindex $names 0]" }
  return [list $worst $worst_pin]
}

set window {}
if {[info exists ::env(LEAD_WINDOW)] && $::env(LEAD_WINDOW) ne ""} {
  set window $::env(LEAD_WINDOW)
  if {[llength $window] != 2} { error "Macro hold: LEAD_WINDOW is not \"low high\"" }
}
set outside 0

set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set macro [$inst getName]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend names "$macro/[[$iterm getMTerm] getName]"
    }
  }
  lassign [worst_slack $names min] worst worst_pin
  lassign [worst_slack $names max] setup setup_pin
  set gate [macro_gate $inst]
  set enable "[$gate getName]/ENA"
  lassign [worst_slack [list $enable] max] gate_setup
  report_checks -path_delay min -scenes fast -to [get_pins $names] -format end -group_path_count 1 -digits 1
  set lead [expr {$mean_slow - [arrival $macro/clk slow]}]
  puts [format "MACRO %s: %d inputs, worst hold %.1f ps at FF (%s); clock %.1f ps ahead of the mean at SS, %.1f at FF" \
    $macro [llength $names] $worst $worst_pin $lead [expr {$mean_fast - [arrival $macro/clk fast]}]]
  puts [format "SETUP %s: inputs %.1f ps at SS (%s); gate %s enable %.1f ps at SS, its clock %.1f ps ahead of the macro's" \
    $macro $setup $setup_pin [$gate getName] $gate_setup \
    [expr {[arrival $macro/clk slow] - [arrival "[$gate getName]/CLK" slow]}]]
  if {[llength $window] && ($lead < [lindex $window 0] || $lead > [lindex $window 1])} {
    puts [format "LEAD OUTSIDE %s: %.1f ps, window %s to %s ps" $macro $lead {*}$window]
    incr outside
  }
}
if {!$macros} { error "Macro hold: no macro in the layout" }
if {$outside} { error "Macro hold: $outside macro clocks outside the lead window" }
