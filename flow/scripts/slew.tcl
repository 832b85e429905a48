# Slew and load round on the routed database after the hold stage. The ECO stage repairs slew and load on
# the first routing's extraction and then routes the whole die again, and the hold stage repairs hold
# alone, so a driver that the last routing loads past its limit reaches sign-off unrepaired: on the clean
# sign-off run of 0f83adf one feeder AOI21x1 read 337.4 ps at SS against 320 ps. repair_design does nothing
# on extracted wires, so this stage swaps each driver that is over its limit, or within its margin of it,
# at either corner, for the next faster threshold flavour of the same cell (R to L, L to SL). The flavours
# of a cell share its footprint and its pin shapes, so no cell moves, no wire changes, and the extraction
# that the stage times on stays that of its output.
# Setup gets the same swaps: the cells on the worst path of each endpoint whose slack at SS is under its
# margin, with the port budgets referred to the register that the routed wires put nearest the mean, as
# sign-off refers them. On the clean run of d02bed0, sign-off's own extraction and its choice of that
# register at SS alone read trc_ready into u_trace_queue.count[3] at -1.5 ps, where this stage's OpenRCX
# parasitics read +1.05 ps; the margin covers that difference.
# Hold at FF gets the opposite swaps: the cells of each endpoint's worst path whose slack at FF is under
# its margin, the launching register included, take their next slower flavour (SL to L, L to R), and a
# swap that leaves setup at SS through the cell under the setup margin, or a slew or load under its margin,
# is taken back. The hold stage repairs on placement estimates for every net that it changes, and on the
# clean run of 2c4d77e its clock edit gave u_reset_pipe.stage[20] a buffer whose routed clock net came out
# later than estimated, so its scan input read -5.78 ps at FF behind two wire buffers and a register that
# all had over 360 ps of setup slack; their RVT twins left +3.38 ps (run signoff-clean-5).
# The stage fails when a limit is still broken after the swaps, which a driver with no faster flavour
# leaves, or when setup at SS or hold at FF is negative after them, and it lists every swap.
# The database passes through unchanged when nothing is within the margins.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set script_dir [file dirname [info script]]

read_db $::env(INPUT)

# The routed wires, extracted in a session of their own (extract_report.tcl), since extraction in this
# session would drop the router's patches from the database that it writes
set ::env(EXTRACT_DB) $::env(INPUT)
set ::env(SPEF) [file join $::env(BUILD_DIR) slew_before.spef]
set ::env(LABEL) slew_before
exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
  [file join $script_dir extract_report.tcl] >@ stdout 2>@ stderr
read_corners $::env(SPEF)

# The pins of one corner whose slew or load slack is under the margin, as a list of
# {check pin limit value slack}, read from report_check_types. Every line of the report must parse.
proc electrical_pins {corner slew_margin_pct cap_margin_pct max_count} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -scenes $corner -max_count $max_count
  set text [sta::redirect_string_end]
  set pins {}
  set check ""
  set listed [dict create "max slew" 0 "max capacitance" 0]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {$line in {"max slew" "max capacitance"}} {
      set check $line
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
           $line -> pin limit value slack]} {
      dict incr listed $check
      set margin_pct [expr {$check eq "max slew" ? $slew_margin_pct : $cap_margin_pct}]
      if {$slack < $limit * $margin_pct / 100.0} {
        lappend pins [list $check $pin $limit $value $slack]
      }
      continue
    }
    error "electrical report at $corner: line not understood: $line"
  }
  # A full list may have cut off pins under the margin
  dict for {name count} $listed {
    if {$count >= $max_count} {
      set under 0
      foreach entry $pins {
        if {[lindex $entry 0] eq $name} { incr under }
      }
      if {$under >= $count} {
        error "electrical report at $corner: all $count listed $name pins are under the margin; raise the count"
      }
    }
  }
  return $pins
}

# The next faster flavour of a standard cell master, or "" when it has none
proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL"} {
    return ""
  }
  return $stem$next
}

# The next slower flavour of a standard cell master, or "" when it has none
proc slower_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

# The instances of a path's data part with their masters, from the endpoint back to the launching
# register or input port. A path's pins go on through the clock tree ahead of the launching register's
# clock pin, and no clock buffer is swapped here.
proc data_path_cells {path} {
  set cells {}
  set first 1
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      # An output port ends the path, an input port starts it
      if {$first} {
        set first 0
        continue
      }
      break
    }
    set first 0
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    lappend cells [get_full_name $inst] $master
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master] && [string match */CLK [get_full_name $pin]]} {
      break
    }
  }
  return $cells
}

# The driver instance of the net on a pin, in the database
proc driver_inst {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "pin $pin_name not found once"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "pin $pin_name is not a cell pin in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $pin_name has no net"
  }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getInst]
    }
  }
  error "net [$net getName] of $pin_name has no driving cell pin"
}

# The endpoints at SS whose setup slack is under the margin, and the cells of their worst paths that a
# swap may speed up: flops, clock gates, latches and hold buffers are left as they are
proc setup_cells {margin_ps max_count} {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count $max_count -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set cells [dict create]
  foreach end $ends {
    foreach {name master} [data_path_cells [$end path]] {
      if {[string match hold* $name] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $master]} continue
      dict set cells $name $master
    }
  }
  return [list [llength $ends] $cells]
}

# The endpoints at FF whose hold slack is under the margin, and the cells of their worst paths that a swap
# may slow down: the launching register and the data cells, but not the capturing register, whose hold
# time the swap would change, and no clock gate or latch
proc hold_cells {margin_ps max_count} {
  set ends [find_timing_paths -path_delay min -scenes FF -group_path_count $max_count -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set cells [dict create]
  foreach end $ends {
    set capture [get_full_name [[$end pin] instance]]
    foreach {name master} [data_path_cells [$end path]] {
      if {$name eq $capture || [regexp {^(ICG|DLL|DHL)} $master]} continue
      dict set cells $name $master
    }
  }
  return [list [llength $ends] $cells]
}

# The least setup slack at SS, in ps, of the paths through an instance's output pins
proc instance_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach end [find_timing_paths -path_delay max -scenes SS -through $pin -group_path_count 1] {
      set slack [expr {1e12 * [$end slack]}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc timing_line {label} {
  return [format "%s: setup at SS %.2f ps, hold at FF %.2f ps, hold at SS %.2f ps" $label \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] min]}]]
}

set slew_margin $::env(SLEW_MARGIN_PCT)
set cap_margin $::env(CAP_MARGIN_PCT)
set max_count $::env(MAX_LISTED_PINS)
set lines [list [timing_line before]]
set swaps 0
set failures {}
for {set round 1} {$round <= 3} {incr round} {
  set todo [dict create]
  foreach corner {SS FF} {
    foreach entry [electrical_pins $corner $slew_margin $cap_margin $max_count] {
      lassign $entry check pin limit value slack
      lappend lines [format "round %d %s %s %s: %.2f against %.2f, slack %.2f" $round $corner $check $pin \
        $value $limit $slack]
      set inst [driver_inst $pin]
      dict set todo [$inst getName] $inst
    }
  }
  if {![dict size $todo]} break
  set swapped $swaps
  dict for {name inst} $todo {
    set old [[$inst getMaster] getName]
    set new [faster_master $old]
    if {$new eq ""} {
      lappend lines "round $round: $name ($old) has no faster flavour"
      continue
    }
    replace_cell $name $new
    incr swaps
    lappend lines "round $round: $name $old -> $new"
  }
  if {$swaps == $swapped} break
}

# Setup at SS under its margin: the cells of each such endpoint's worst path take their next faster flavour
set setup_margin $::env(SETUP_MARGIN_PS)
for {set round 1} {$round <= 3} {incr round} {
  lassign [setup_cells $setup_margin $max_count] ends cells
  if {!$ends} break
  if {$ends >= $max_count} {
    error "setup at SS: all $ends listed endpoints are under the margin; raise the count"
  }
  lappend lines [format "setup round %d: %d endpoints under %.1f ps at SS, worst %.2f ps" $round $ends \
    $setup_margin [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]
  set swapped $swaps
  dict for {name master} $cells {
    set new [faster_master $master]
    if {$new eq ""} continue
    replace_cell $name $new
    incr swaps
    lappend lines "setup round $round: $name $master -> $new"
  }
  if {$swaps == $swapped} break
}

# Hold at FF under its margin: the cells of each such endpoint's worst path take their next slower flavour,
# and each swap that costs setup at SS its margin, or brings a slew or load under its margin, is taken back
set hold_margin $::env(HOLD_MARGIN_PS)
set kept {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [hold_cells $hold_margin $max_count] ends cells
  if {!$ends} break
  if {$ends >= $max_count} {
    error "hold at FF: all $ends listed endpoints are under the margin; raise the count"
  }
  lappend lines [format "hold round %d: %d endpoints under %.1f ps at FF, worst %.2f ps" $round $ends \
    $hold_margin [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]
  set swapped $swaps
  dict for {name master} $cells {
    set new [slower_master $master]
    if {$new eq ""} continue
    replace_cell $name $new
    set slack [instance_setup_slack $name]
    if {$slack < $setup_margin} {
      replace_cell $name $master
      lappend lines [format "hold round %d: %s %s kept, since %s leaves setup at SS %.2f ps" $round $name \
        $master $new $slack]
      continue
    }
    incr swaps
    lappend kept $name $master
    lappend lines [format "hold round %d: %s %s -> %s, setup at SS through it %.2f ps" $round $name $master \
      $new $slack]
  }
  if {$swaps == $swapped} break
}
if {[llength $kept]} {
  set slowed [dict create {*}$kept]
  foreach corner {SS FF} {
    foreach entry [electrical_pins $corner $slew_margin $cap_margin $max_count] {
      lassign $entry check pin limit value slack
      set inst [driver_inst $pin]
      set name [$inst getName]
      if {[dict exists $slowed $name]} {
        replace_cell $name [dict get $slowed $name]
        dict unset slowed $name
        incr swaps -1
        lappend lines [format "hold: %s back to %s, since %s at %s read %.2f against %.2f" $name \
          [dict get $kept $name] $check $corner $value $limit]
      }
    }
  }
}

# The limits themselves, with no margin, after the swaps
foreach corner {SS FF} {
  foreach entry [electrical_pins $corner 0 0 $max_count] {
    lassign $entry check pin limit value slack
    lappend failures [format "%s %s %s: %.2f against %.2f" $corner $check $pin $value $limit]
  }
}
lappend lines [timing_line after] "$swaps cells swapped"
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
if {$setup < 0.0} {
  lappend failures [format "setup at SS %.2f ps" $setup]
}
if {$hold < 0.0} {
  lappend failures [format "hold at FF %.2f ps" $hold]
}
foreach failure $failures {
  lappend lines "FAILED: $failure"
}
report_to slew_summary.txt puts [join $lines \n]
foreach corner {SS FF} {
  report_to slew_after_$corner.txt report_check_types -max_slew -max_capacitance -scenes $corner -max_count 5
}
if {[llength $failures]} {
  error "slew stage: [llength $failures] failures, see slew_summary.txt"
}
save_checkpoint
