# Likasi-ALF scan shift: ps and fF

source /opt/signoff/sdc.tcl

set period 5000
set port_share 0.4

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds the scan enable high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
set port_delay [expr {$port_share * $period}]

# Sample streams
set_input_delay {*}$outside -max $port_delay $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max $port_delay $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# Reference bus
set_input_delay {*}$outside -max $port_delay $reference_inputs
set_input_delay {*}$outside -min 0 $reference_inputs
set_output_delay {*}$outside -max $port_delay $reference_outputs
set_output_delay {*}$outside -min 0 $reference_outputs

# Reset, scan and the rest
set_input_delay {*}$outside -max $port_delay $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $port_delay $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# core_rst_n may change at any time and only enters the two-flop synchronizer, so it gets
# a one-period bound to that synchronizer in place of a timed capture, and no hold check
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
