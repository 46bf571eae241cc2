# Functional constraints for the layout steps, with the scan enable left free
# Scan shift paths are then timed at the functional period, so that hold repair covers them
# too. The enable itself is constant in both sign-off modes, so its own paths stay untimed.

read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
