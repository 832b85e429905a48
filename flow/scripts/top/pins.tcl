# Every port on the north edge in the bridge's order, bit 0 furthest west
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. pin_lists.tcl]

read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Bits of each group, in order
set groups {}
set bits {}
foreach group {WEST MIDDLE EAST} {
  set names {}
  foreach port $::env(PINS_${group}_GROUP) {
    lappend names {*}[expand_port $port]
  }
  dict set groups $group $names
  lappend bits {*}$names
}
if {$bits ne [edge_pins north]} {
  error "the pin groups do not follow the north edge's order"
}
if {[llength $bits] != [llength [$block getBTerms]]} {
  error "the pin order names [llength $bits] of [llength [$block getBTerms]] pins"
}

# Groups packed at the west end, around the middle and at the east end, on whole tracks
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_NORTH)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set track_pitch [um $track_step]
set track_offset [um $track_origin]
set pitch [expr {round($::env(PIN_PITCH_UM) / $track_pitch) * $track_pitch}]
set margin $::env(PIN_EDGE_MARGIN_UM)
set starts [dict create \
  WEST [expr {$die_x0 + $margin}] \
  MIDDLE [expr {($die_x0 + $die_x1 - $pitch * ([llength [dict get $groups MIDDLE]] - 1)) / 2.0}] \
  EAST [expr {$die_x1 - $margin - $pitch * ([llength [dict get $groups EAST]] - 1)}]]

set width [um [$layer getWidth]]
set length [expr {4 * $track_pitch}]
set last_x -1
foreach group {WEST MIDDLE EAST} {
  set start [dict get $starts $group]
  set x [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  if {$x <= $last_x} {
    error "the $group pin group overlaps the one before it"
  }
  puts [format "%-6s %3d pins from x = %.3f um at a pitch of %.3f um" $group \
    [llength [dict get $groups $group]] $x $pitch]
  foreach name [dict get $groups $group] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_NORTH) -location [list $x [expr {$die_y1 - $length / 2}]] \
      -pin_size [list $width $length] -force_to_die_boundary
    set last_x $x
    set x [expr {$x + $pitch}]
  }
}

save_checkpoint
