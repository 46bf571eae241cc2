# Synthesis of alf_top for gatesyn, at the slow corner; the make include sets the environment

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# Standard cells: LVT first, since the first library sets the units, then RVT and SLVT
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Macros last: their typical view is the only one the kit has
foreach macro $::env(MACROS) {
  read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# Weak x1p and xp cells are left out to ease congestion, as in the kit's own flow. Scan flops come
# from the scan swap, flops without a scan twin would stop that swap, and flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DFFHQN*_R DFFHQN*_SL}

# Design
set parameters {}
if {$::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)

set_reset_inputs core_rst_n

# Registers keep their names and polarity, so the RTL and equivalence checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# The RTL's clock gates, in their alf_clock_gate wrappers, stay as written, also those whose
# enable is always high
set clock_gates [get_cells -hierarchical *.u_icg]
if {![llength $clock_gates]} {
  error "no clock gate found in the alf_clock_gate wrappers"
}
puts "Clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize

# Results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
