# Tile pins spread evenly along their edges in the port table's order
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. pin_lists.tcl]

load_checkpoint
set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# Pins sit on the routing tracks of their layer
proc track_positions {layer_name axis low high count} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set inside {}
  foreach position $positions {
    set value [um $position]
    if {$value >= $low && $value <= $high} {
      lappend inside $value
    }
  }
  if {[llength $inside] < $count} {
    error "$count pins need more than the [llength $inside] tracks of $layer_name"
  }
  set step [expr {[llength $inside] / double($count)}]
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $inside [expr {int(($i + 0.5) * $step)}]]
  }
  return $chosen
}

set vertical $::env(PIN_LAYER_NORTH_SOUTH)
set horizontal $::env(PIN_LAYER_EAST_WEST)
set pin_length 0.192
set pin_width 0.024

foreach edge {north south east west} {
  set pins [edge_pins $edge]
  if {![llength $pins]} continue
  if {$edge in {north south}} {
    set positions [track_positions $vertical x [expr {$die_x0 + 1}] [expr {$die_x1 - 1}] [llength $pins]]
    set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
    foreach pin $pins x $positions {
      place_pin -pin_name $pin -layer $vertical -location [list $x $y] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    }
  } else {
    set positions [track_positions $horizontal y [expr {$die_y0 + 1}] [expr {$die_y1 - 1}] [llength $pins]]
    set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
    foreach pin $pins y $positions {
      place_pin -pin_name $pin -layer $horizontal -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    }
  }
}

# Ports left off every edge list
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[edge_of_port [$bterm getName]] eq ""} {
    error "port [$bterm getName] is on no edge list"
  }
}

save_checkpoint
