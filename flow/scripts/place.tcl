# Port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_checkpoint
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_checkpoint

source [file join [file dirname [info script]] reports.tcl]
