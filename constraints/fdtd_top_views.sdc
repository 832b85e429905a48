# Top for its timing views, with no driving cell, which the views would count into every arc, and no load
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation. write_timing_model sets every derate aside, so these leave the views unchanged
# and stay to match the modes' constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]

# No set_load: write_timing_model starts the clock-to-output tables from an arrival that still carries
# the load and then adds the load again. With 4 fF, trc_data[5] came out 11.5 ps late at SS.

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

# scan_en stays free, so the views carry its arcs as well
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 376 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 423 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The scan ports move only at the 10 ns shift clock, so they get ten functional cycles for setup
# and keep their hold check at the launch edge
set_multicycle_path -setup 10 -from $scan_inputs
set_multicycle_path -hold 9 -from $scan_inputs
set_multicycle_path -setup 10 -to $scan_outputs
set_multicycle_path -hold 9 -to $scan_outputs
