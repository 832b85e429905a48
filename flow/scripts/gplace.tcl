# Timing-driven global placement
source [file join [file dirname [info script]] common.tcl]

load_checkpoint
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_to gplace_wns.txt report_wns
report_to gplace_tns.txt report_tns

save_checkpoint
