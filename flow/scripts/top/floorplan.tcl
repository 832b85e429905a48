# Die, core rows and tracks of the top, sized from the slots
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] slots.tcl]

read_db $::env(INPUT)

set slots [slot_geometry]
set margin $::env(CORE_MARGIN_UM)
set core_width [snap_up [dict get $slots core_width] 0.054]
set core_height [snap_up [dict get $slots core_height] 0.27]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)

source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "tile %.2f x %.2f um, slot pitch %.3f um, channel between tiles %.3f um" \
  [dict get $slots tile_width] [dict get $slots tile_height] [dict get $slots pitch] [dict get $slots tile_channel]]
puts [format "die %.3f x %.3f um, aspect %.2f, planned %s x %s um" $die_width $die_height \
  [expr {$die_width / $die_height}] $::env(PLANNED_DIE_WIDTH_UM) $::env(PLANNED_DIE_HEIGHT_UM)]

save_checkpoint
