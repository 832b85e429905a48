# Timing model of a finished level at one corner, from the hand-off parasitics
source [file join [file dirname [info script]] .. scripts common.tcl]

read_db $::env(INPUT)

# One corner a session. With several loaded, every model gets the slow clock to output, which hides hold.
read_libraries $::env(CORNER)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

puts [format "mean register insertion delay %.1f ps" [mean_clock_arrival clk]]
write_timing_model -library_name $::env(TOP)_$::env(CORNER) $::env(OUTPUT)
