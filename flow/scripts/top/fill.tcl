# Filler cells in every free site of the top
source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(INPUT)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_to fill_design.txt report_design_area

save_checkpoint
