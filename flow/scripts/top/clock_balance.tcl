# Clock arrivals at the top's registers, tiles and memories, and their report

# Insertion delay of the tile's view, the mean of its latest rise and fall
proc tile_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern {max_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\);\s*.\s*cell_fall\(scalar\) .\s*values\("([0-9.]+)"\)}
  if {![regexp $pattern $text -> rise fall]} {
    error "no max_clock_tree_path arc in $lib_file"
  }
  return [expr {($rise + $fall) / 2.0}]
}

proc clock_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising arrivals in ps at the given pins, midway between early and late. Finding the worst slack first
# brings the arrivals up to date.
proc pin_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals clk $corner]} {
      lappend times [expr {1e12 * [dict get $arrivals clk $corner]}]
    } else {
      puts "no clock arrives at [get_full_name $pin]"
    }
  }
  return $times
}

proc pin_arrival {pin corner} {
  return [lindex [pin_arrivals [list $pin] $corner] 0]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_arrival {iterms corner} {
  return [mean [pin_arrivals [lmap iterm $iterms {clock_pin $iterm}] $corner]]
}

proc tile_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] -filter "name == clk"]
}

proc ram_clock_pins {} {
  set pins {}
  foreach master $::env(RAM_MASTERS) {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
      -filter "name == clk || name == wclk || name == rclk"]
  }
  return $pins
}

# Register arrivals of signoff's mean at one corner, sorted, in ps
proc register_arrivals {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {1e12 * [dict get $corners $corner]}]
  }
  return [lsort -real $times]
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc report_clock_balance {{prefix ""}} {
  if {$prefix eq ""} {
    set prefix $::env(STAGE)
  }
  set tile_libs [dict create SS [lsearch -inline $::env(EXTRA_LIB_FILES) *$::env(TILE_MASTER)*] \
    FF [lsearch -inline $::env(FAST_EXTRA_LIB_FILES) *$::env(TILE_MASTER)*]]

  # Registers
  set means [dict create]
  set lines [list [format "%-6s %7s %9s %9s %9s %9s %9s %9s" corner count mean_ps min_ps p10_ps p90_ps max_ps spread_ps]]
  foreach corner {SS FF} {
    set sorted [register_arrivals $corner]
    dict set means $corner [mean $sorted]
    lappend lines [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [llength $sorted] [mean $sorted] \
      [lindex $sorted 0] [percentile $sorted 0.1] [percentile $sorted 0.9] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  report_to ${prefix}_register_arrivals.txt puts [join $lines \n]

  # Tiles, whose registers sit the view's insertion delay behind the pin
  set lines [list [format "%-16s %-6s %9s %9s %9s %9s" pin corner pin_ps insert_ps regs_ps offset_ps]]
  foreach pin [tile_clock_pins] {
    foreach corner {SS FF} {
      set insertion [tile_insertion [dict get $tile_libs $corner]]
      set arrival [pin_arrival $pin $corner]
      set registers [expr {$arrival + $insertion}]
      lappend lines [format "%-16s %-6s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $corner $arrival $insertion \
        $registers [expr {$registers - [dict get $means $corner]}]]
    }
  }
  report_to ${prefix}_tile_balance.txt puts [join $lines \n]

  # Memories
  set lines [list [format "%-64s %-6s %9s %9s" pin corner pin_ps offset_ps]]
  foreach pin [ram_clock_pins] {
    foreach corner {SS FF} {
      set arrival [pin_arrival $pin $corner]
      if {$arrival eq ""} {
        lappend lines [format "%-64s %-6s %9s" [get_full_name $pin] $corner unclocked]
        continue
      }
      lappend lines [format "%-64s %-6s %9.1f %9.1f" [get_full_name $pin] $corner $arrival \
        [expr {$arrival - [dict get $means $corner]}]]
    }
  }
  report_to ${prefix}_ram_balance.txt puts [join $lines \n]
}

# Stages after the tree report on sourcing this file
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_balance
}
