# Liberty model and parasitics of the routed block at one corner
# One corner a session: with several loaded, a model can take another corner's clock-to-output.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set pvt [dict get {slow SS typ TT fast FF} $corner]
set views $::env(BUILD)/views

read_db $::env(BUILD)/final.odb

# Cell libraries of this corner
# The fakerams have a typical view only, which every corner takes.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2[012]*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Parasitics
# The kit's rules hold one RC model, so the corners' SPEF files differ only in rounding.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef

# Functional constraints without the input drive
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing model
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
