# Layout settings of the clock tree stage

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_slew 50
# Tree for power: on 2.1's repaired placement the builder's own clusters gave 569 buffers and a clock
# group of 5.06 mW at the slow corner, with a 20 ps limit; clusters of up to 50 sinks over 80 um and a
# 30 ps limit gave 473 buffers and 4.29 mW, with 21.8 ps of skew before routing (the goal is 40 ps)
set clock_max_skew 30
set clock_tree_options {-sink_clustering_size 50 -sink_clustering_max_diameter 80}
# The macros' clock pins lead the mean register arrival by this much at the slow corner
set macro_clock_lead 40
# A macro's tap buffer stands at the tree pin that it joins, so the tree net takes only its input pin,
# and the tap drives the wire to the gate. On 2.3's tree the pins within 50 um gave 16 to 27 ps of
# lead; taps up to 120 um off stood at the upper nets' drivers, drove over 100 um of wire and gave
# 7 to 25 ps with slews up to 71 ps at the gates, so the reach stays at 50 um.
set macro_clock_reach 50
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_tap_buffer BUFx6f_ASAP7_75t_L
# First guess of the delay from a tap on the tree to the macro's pin, through tap, gate and buffer
set macro_clock_buffer_guess 65
# The buffer stands this far outside the macro's halo, by the pin, and the gate beyond it
set macro_gate_offset 3.0
set macro_buffer_offset 1.0

# Timing repair after the tree
# Delay cells are barred by the placement's xp pattern and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5

# Clock tree figures: buffers, gates, wire and the tree's power at the slow corner with the clock's
# own activity (the data nets' activity is not known here, so only the clock group counts)
proc report_tree_power {} {
  set block [ord::get_db_block]
  set buffers 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match macro_clock* $name]} { incr buffers }
    if {[string match ICG* $master]} { incr gates }
  }
  with_output_to_variable text {report_power -scene slow -digits 4}
  if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "Tree power: no Clock row in the power report"
  }
  puts [format "Tree: %d buffers, %d clock gates, clock group %.3f mW at the slow corner (internal %.3f, switching %.3f)" \
    $buffers $gates [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}

# Hold into the macros' data, address and enable pins at the fast corner
proc report_macro_hold {stage} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "Macro input hold at the fast corner, $stage: [llength $names] pins"
  report_checks -path_delay min -scenes fast -to [get_pins $names] -format end -group_path_count 3 -digits 1
}
