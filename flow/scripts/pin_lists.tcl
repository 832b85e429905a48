# Port edges and order from the PINS_NORTH, PINS_SOUTH, PINS_EAST and PINS_WEST settings

# A bus name gives its bits from bit 0 up
proc expand_port {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "port $name of the pin lists is not on [$block getName]"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc edge_pins {edge} {
  set pins {}
  foreach name [env_or PINS_[string toupper $edge] {}] {
    lappend pins {*}[expand_port $name]
  }
  return $pins
}

proc edge_of_port {port} {
  foreach edge {north south east west} {
    if {$port in [edge_pins $edge]} {
      return $edge
    }
  }
  return ""
}
