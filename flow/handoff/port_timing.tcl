# Port timing of a finished level at one corner, in the terms of write_timing_model's arcs
source [file join [file dirname [info script]] .. scripts common.tcl]

read_db $::env(INPUT)
read_libraries $::env(CORNER)
read_spef $::env(SPEF)

# The views are written without the mode's driving cells, so the database is timed without them too
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  if {[info commands $command] ne ""} {
    rename $command {}
    proc $command {args} {}
  }
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Common path pessimism removal only reorders the paths and never enters the figures below,
# so it is off to make the worst slack the worst arc as well.
sta::set_crpr_enabled 0

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Setup and hold as write_timing_model takes them: data delay from the port's external arrival,
# less the capture clock's latency, plus the register's own check, the largest over the endpoints
proc input_arcs {port rf} {
  set found {}
  foreach {arc delay} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end target_clk_edge] eq "NULL"} continue
      set path [$end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock [$end target_clk_delay]
      set value [expr {$arc eq "setup" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst ne ""} {
      lappend found [list $arc $rf [ps $worst]]
    }
  }
  return $found
}

# Clock to output: the latest arrival at the port after the launching edge, on paths from a register.
# Paths from an input port are left out, since the model has no input delays to launch them.
proc output_arcs {port rf} {
  set worst {}
  foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 5 -endpoint_path_count 5] {
    set path [$end path]
    if {[[[$path start_path] pin] is_top_level_port]} continue
    set value [expr {[$path arrival] - $::launch_edge}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [list clock_to_output $rf [ps $worst]]]
}

proc port_table {} {
  set lines {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach arc [input_arcs $port $rf] {
        lappend lines [join [concat [get_full_name $port] $arc] \t]
      }
    }
  }
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach arc [output_arcs $port $rf] {
        lappend lines [join [concat [get_full_name $port] $arc] \t]
      }
    }
  }
  return [lsort -dictionary $lines]
}

if {[llength [all_clocks]] != 1} {
  error "the port timing is written for one clock, and the mode has [llength [all_clocks]]"
}
set launch_edge [[lindex [all_clocks] 0] time rise]

set start [clock seconds]
set channel [open $::env(OUTPUT) w]
puts $channel "# port\tarc\tedge\tps\tderates"
foreach line [port_table] {
  puts $channel "$line\tfunc"
}
puts "with the mode's derates: [expr {[clock seconds] - $start}] s"

# write_timing_model sets every derate aside, so the comparison reads the same paths without them too
unset_timing_derate
foreach line [port_table] {
  puts $channel "$line\tnone"
}
close $channel
puts "both: [expr {[clock seconds] - $start}] s"
