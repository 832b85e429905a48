# Tile core of a fixed width, with its height sized from the synthesized area with scan flops
source [file join [file dirname [info script]] .. common.tcl]

load_checkpoint
set block [ord::get_db_block]

set area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# The width matches the slot's macro columns below the tile, so eight slots fit the die's width.
# Both sides sit on the two-row power rail pitch, which is a whole number of sites too.
set rail_pitch 0.54
set width [expr {round($::env(CORE_WIDTH_UM) / $rail_pitch) * $rail_pitch}]
set height [expr {ceil($area / $utilization / $width / $rail_pitch) * $rail_pitch}]
set margin $::env(CORE_MARGIN_UM)
puts [format "core %.2f by %.2f um for %.1f um2 of cells at %.1f%%" $width $height $area [expr {100.0 * $area / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

save_checkpoint
