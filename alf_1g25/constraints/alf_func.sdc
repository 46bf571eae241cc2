# Likasi-ALF at 1.25 GHz (release 2.0), functional mode: ps and fF
# As release 1.0's functional constraints, at the grade's period; the port budgets stay absolute, since
# the neighbouring blocks keep their delays at the faster clock.

source /opt/signoff/sdc.tcl

set period 800
set port_share 0.4

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode holds the scan enable low, so no scan mux or clock gate test pin is timed here
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port electrical
set sample_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_side[*] pix_out_ready}]
set sample_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data[*]}]
set reference_inputs [get_ports {ref_in_valid ref_in_data[*]}]
set reference_outputs [get_ports {ref_out_valid ref_out_data[*]}]
set other_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $sample_outputs $other_outputs]
set_load 8 $reference_outputs

set outside [at_mean_arrival core_clk]

# Sample streams
set_input_delay {*}$outside -max 355 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 355 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# Reference bus
set_input_delay {*}$outside -max 445 $reference_inputs
set_input_delay {*}$outside -min 0 $reference_inputs
set_output_delay {*}$outside -max 445 $reference_outputs
set_output_delay {*}$outside -min 0 $reference_outputs

# Reset, scan and the rest
set_input_delay {*}$outside -max [expr {$port_share * $period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# core_rst_n may change at any time and only enters the two-flop synchronizer, so it gets
# a one-period bound to that synchronizer in place of a timed capture, and no hold check
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
