# Top in the flow, with scan_en left free so that shift paths get hold repair
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The flow holds inputs to a hold budget 15 ps earlier than the specification's 0. This session loads the
# slow and the fast corner together, and at_mean_arrival then takes the register nearest the mean at both;
# sign-off takes it at each corner alone. On the second routed top the two stood 12.3 ps apart at FF
# (flow: a capture-gated feeder register at 312.6 ps, sign-off: an input-buffer register at 300.2 ps),
# and hold into the ingest port buffer read +6.2 ps here and -6.1 ps at sign-off.
set input_hold_margin 15
set stream_inputs [get_ports {in_valid in_data[*] in_tag out_ready trc_ready rst_n}]
set_input_delay {*}$outside -max 376 $stream_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $stream_inputs

set stream_outputs [get_ports {out_valid out_data[*] in_ready}]
set_output_delay {*}$outside -max 423 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

set trace_outputs [get_ports {trc_valid trc_data[*]}]
set_output_delay {*}$outside -max 470 $trace_outputs
set_output_delay {*}$outside -min 0 $trace_outputs

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 376 $scan_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $scan_inputs
set_output_delay {*}$outside -max 423 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Scan inputs settle over a shift cycle of 10 ns, ten functional periods.
set_multicycle_path -setup 10 -from $scan_inputs
# Their hold check stays at the launch edge.
set_multicycle_path -hold 9 -from $scan_inputs
# Scan outputs are sampled over a shift cycle as well.
set_multicycle_path -setup 10 -to $scan_outputs
# Their hold check stays at the launch edge.
set_multicycle_path -hold 9 -to $scan_outputs
