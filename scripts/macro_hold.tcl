# Hold into each macro's inputs at the fast corner and the macro clocks' lead at the slow one
# Environment: LAYOUT (a routed .odb), SDC, and the kit's views from flow/kit.tcl. Wires are extracted.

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
  set worst 1e9
  set worst_pin {}
  foreach name $names {
    set slack [get_property [get_pins $name] slack_min_fall]
    set rise [get_property [get_pins $name] slack_min_rise]
    if {$rise < $slack} { set slack $rise }
    if {$slack < $worst} { set worst $slack; set worst_pin $name }
  }
  report_checks -path_delay min -scenes fast -to [get_pins $names] -format end -group_path_count 1 -digits 1
  puts [format "MACRO %s: %d inputs, worst hold %.1f ps at FF (%s); clock %.1f ps ahead of the mean at SS, %.1f at FF" \
    $macro [llength $names] $worst $worst_pin [expr {$mean_slow - [arrival $macro/clk slow]}] \
    [expr {$mean_fast - [arrival $macro/clk fast]}]]
}
if {!$macros} { error "Macro hold: no macro in the layout" }
