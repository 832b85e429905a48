# Tile for its timing views, with no driving cell, which the views would count into every arc
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# No set_load: write_timing_model counts an output load twice, once in the arrival its clock-to-output
# tables start from and again in the table, which put 2 to 6 ps on the tile's arcs and read hold at the
# top that much better than flat timing

# Port budgets, half the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 470 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en only changes between scan shifts at 10 ns, so its paths get ten functional cycles for setup
# and keep their hold check at the launch edge
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
