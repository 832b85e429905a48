# Abstract LEF or the timing model of one corner
source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT)

if {$::env(CORNER) eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# We load one corner only. With several loaded, every model gets the slow clock to output, which hides hold at the top.
read_libraries $::env(CORNER)
foreach sdc $::env(VIEW_SDC_FILES) {
  read_sdc $sdc
}
set_wire_estimates
estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$::env(CORNER) $::env(OUTPUT)
