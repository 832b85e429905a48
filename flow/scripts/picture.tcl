# Picture of the placed layout, run under xvfb-run openroad -gui
read_db $::env(INPUT)
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# Cells and pins, with the grid and the estimated wires hidden
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] $::env(OUTPUT)
exit
