# Functional constraints for the layout steps, with the scan enable left free
# Scan shift paths are then timed at the functional period, so that hold repair covers them
# too. The enable itself is constant in both sign-off modes, so its own paths stay untimed.

read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold target on the reference inputs
# Their wires run from the north pins over LB0, and the estimate at global route gives them
# about twice the capacitance that extraction finds, so a path repaired to the hold margin
# there came out 18 ps short at the fast corner. The repair steps time these inputs with
# more hold than the constraints ask, by the amount in the settings.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}[at_mean_arrival core_clk] -min -$reference_hold_target [get_ports {ref_in_valid ref_in_data[*]}]
}
