# Power of alf_top at the typical corner, from the simulator's SAIF of a measured window

package require json

set platform $::env(PLATFORM_DIR)
set out $::env(POWER_OUT)

# Typical libraries, the flow's set at TT
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2[012]*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(POWER_NETLIST)
link_design alf_top

# core_clk, in the libraries' ps
set period_ns $::env(POWER_PERIOD_NS)
create_clock -name core_clk -period [expr {$period_ns * 1000.0}] [get_ports core_clk]

# Parasitics at typ and a propagated clock where the layout has them
# Before the tree, the port alone would drive every clock pin, so the clock stays ideal.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  puts "power  clock  propagated"
} else {
  puts "power  clock  ideal"
}

# Port drivers and loads, in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {pix_in_ready pix_out_valid pix_out_data[*] scan_out[*]}]
set_load 8 [get_ports {ref_out_valid ref_out_data[*]}]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Groups
report_power -digits 5
report_power -format json -digits 6 > $out/groups.json
set channel [open $out/groups.json]
set groups [json::json2dict [read $channel]]
close $channel
puts [format "power  period_ns  %.3f" $period_ns]
puts [format "power  %-14s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach {name label} {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total total} {
  set row [dict get $groups $name]
  puts [format "power  %-14s %12.5f %12.5f %12.5f %12.5f" $label \
    [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] \
    [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}]]
}

# Per-instance power and cell names
report_power -instances [get_cells *] -digits 6 > $out/instances.txt
set channel [open $out/cells.txt w]
foreach instance [get_cells *] {
  puts $channel "[get_full_name $instance] [get_property $instance ref_name]"
}
close $channel
