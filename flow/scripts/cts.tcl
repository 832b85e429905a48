# Clock tree, timing repair at both corners and detailed placement
source [file join [file dirname [info script]] common.tcl]

# Both corners, so that hold is repaired at FF as well
read_db $::env(INPUT)
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)
read_constraints
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Clock tree. We leave out dummy loads, since with two corners loaded the tree builder finds no master for them (CTS-0118).
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The tree builder hangs its root and a delay buffer on clk, both far from the pin. We put one buffer beside the pin
# in front of them, so that the top sees a single input on clk and no wire.
set pin_box [lindex [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBoxes] 0]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
insert_buffer -buffer_cell $::env(CTS_BUFFER) -net clk -buffer_name clk_pin_buffer -net_name clk_pin \
  -location [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y1 - 0.5}]]
global_connect
detailed_placement

# We read the constraints again once the tree exists, so that the port budgets count from a register's real arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_to cts_pre_repair_slack.txt report_worst_slack -max

# Setup and hold repair
repair_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_checkpoint

source [file join [file dirname [info script]] timing_reports.tcl]
