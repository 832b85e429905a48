# Top in functional mode at 1.0625 GHz
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chains shift only in shift mode, so we hold the scan enable low here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]

# The fabric bridge abuts the north edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {in_valid in_data[*] in_tag out_ready trc_ready rst_n}]
set_input_delay {*}$outside -max 376 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

set stream_outputs [get_ports {out_valid out_data[*] in_ready}]
set_output_delay {*}$outside -max 423 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

set trace_outputs [get_ports {trc_valid trc_data[*]}]
set_output_delay {*}$outside -max 470 $trace_outputs
set_output_delay {*}$outside -min 0 $trace_outputs

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 376 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 423 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The chains carry data only in shift mode, at 10 ns, so scan_in gets ten cycles for setup here.
set_multicycle_path -setup 10 -from $scan_inputs
# Its hold check stays at the launch edge.
set_multicycle_path -hold 9 -from $scan_inputs
# scan_out shows the chains' ends, which also move only at the shift clock.
set_multicycle_path -setup 10 -to $scan_outputs
# Its hold check stays at the launch edge.
set_multicycle_path -hold 9 -to $scan_outputs
