# Trim of the register taps and clock gates against the top's register mean, one buffer stage at a time.
# Routing moves the strip's taps later than the band's (27 ps at global route on the ladder tree), and
# each tap and gate has a ladder of delay buffers ahead of it, so a late one can skip a stage and an
# early one can get one. The memories are then held to their lead over the same mean.

# Buffer ahead of an input pin, if it is a buffer of the tree fed by another one
proc trim_ladder_driver {iterm} {
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![clock_is_buffer $driver]} {
    return NULL
  }
  if {[clock_driver [[$driver findITerm A] getNet]] eq "NULL"} {
    return NULL
  }
  return $driver
}

# Groups to trim: each tap buffer with its ungated registers, and each gate with its own
proc trim_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_(strip|band)_[01]_[01]_[01]$} $name]} {
      lappend groups [list [$inst findITerm A] [clock_registers [[$inst findITerm Y] getNet]]]
    } elseif {[clock_is_gate $inst]} {
      lappend groups [list [$inst findITerm CLK] [clock_registers [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $groups
}

# Input pins on the clock path above a pin, named as inst/pin, up to the port
proc trim_path_names {iterm} {
  set names {}
  set net [$iterm getNet]
  set driver [clock_driver $net]
  while {$driver ne "NULL"} {
    set input [$driver findITerm [expr {[clock_is_gate $driver] ? "CLK" : "A"}]]
    lappend names "[$driver getName]/[[$input getMTerm] getName]"
    set driver [clock_driver [$input getNet]]
  }
  return $names
}

# Memory clock pins, each behind a buffer of its own
proc trim_ram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(RAM_MASTERS)} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# One action for each group off the mean by more than 0.6 of a stage, so that a move never leaves it
# further off: skip the buffer ahead of it when late, add one when early
proc clock_trim_plan {corner stage} {
  set limit [expr {0.6 * $stage}]
  set target [mean [register_arrivals $corner]]
  set actions {}
  set lines [list [format "registers' mean %.1f ps at %s, stage %.1f ps" $target $corner $stage]]
  foreach group [trim_groups] {
    lassign $group entry registers
    if {![llength $registers]} continue
    set error [expr {[mean_arrival $registers $corner] - $target}]
    set name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    if {$error > $limit} {
      set driver [trim_ladder_driver $entry]
      if {$driver eq "NULL"} {
        lappend lines [format "%-64s late %6.1f ps, no buffer ahead to skip" $name $error]
        continue
      }
      lappend actions [list skip $entry $driver]
      lappend lines [format "%-64s late %6.1f ps, skips %s" $name $error [$driver getName]]
    } elseif {$error < -$limit} {
      lappend actions [list add $entry]
      lappend lines [format "%-64s early %5.1f ps, one buffer more" $name [expr {-$error}]]
    }
  }

  # Memories hang below the taps, so a tap's move carries them along. Each memory is held to its lead
  # with the moves above it counted in.
  set shifts [dict create]
  foreach action $actions {
    lassign $action kind entry driver
    set name "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
    if {$kind eq "skip"} {
      dict set shifts $name [expr {[pin_arrival [clock_pin [$driver findITerm A]] $corner] - [pin_arrival [clock_pin $entry] $corner]}]
    } else {
      dict set shifts $name $stage
    }
  }
  set wanted [expr {$target - $::env(CLOCK_RAM_LEAD_PS)}]
  foreach pin [trim_ram_pins] {
    set shift 0.0
    foreach name [trim_path_names $pin] {
      if {[dict exists $shifts $name]} {
        set shift [expr {$shift + [dict get $shifts $name]}]
      }
    }
    set entry [[clock_driver [$pin getNet]] findITerm A]
    set error [expr {[pin_arrival [clock_pin $pin] $corner] + $shift - $wanted}]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {$error > $limit} {
      set driver [trim_ladder_driver $entry]
      if {$driver eq "NULL"} {
        lappend lines [format "%-64s late %6.1f ps after %.1f ps of taps, no buffer ahead to skip" $name $error $shift]
        continue
      }
      lappend actions [list skip $entry $driver]
      lappend lines [format "%-64s late %6.1f ps after %.1f ps of taps, skips %s" $name $error $shift [$driver getName]]
    } elseif {$error < -$limit} {
      lappend actions [list add $entry]
      lappend lines [format "%-64s early %5.1f ps after %.1f ps of taps, one buffer more" $name [expr {-$error}] $shift]
    }
  }
  return [list $actions [join $lines \n]]
}

proc clock_trim_apply {actions} {
  set block [ord::get_db_block]
  set count 0
  foreach action $actions {
    lassign $action kind entry driver
    if {$kind eq "skip"} {
      set earlier [[$driver findITerm A] getNet]
      $entry disconnect
      $entry connect $earlier
      set output [[$driver findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
      }
    } else {
      clock_delay clkbuf_trim_delay$count 1 [list $entry]
    }
    incr count
  }
  return $count
}
