# Hand-placed clock buffers, trunks and delay chains of the top

# A clock buffer at x, y in um, fed by net input, that drives a new net of its own
proc clock_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$master eq ""} {
    set master $::env(CTS_BUFFER)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A balanced tree at height y from net input, which arrives at x_from, to one buffer at each x of xs.
# Each node sits midway between its outermost branches, and a run longer than max_run gets repeaters,
# so that every leaf sees the same buffers and wire as long as xs are evenly spaced. Returns the leaf nets.
proc clock_h_tree {name input x_from xs y max_run} {
  set center [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set hop 0
  while {abs($center - $x_from) > $max_run} {
    set x_from [expr {($x_from + $center) / 2.0}]
    set input [clock_buffer ${name}_run$hop $x_from $y $input]
    incr hop
  }
  set net [clock_buffer $name $center $y $input]
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  return [concat [clock_h_tree ${name}_0 $net $center [lrange $xs 0 [expr {$half - 1}]] $y $max_run] \
    [clock_h_tree ${name}_1 $net $center [lrange $xs $half end] $y $max_run]]
}

# Moves the given input pins to a chain of count buffers that starts on their net, placed beside the
# first pin's cell. Returns the chain's last net.
proc clock_delay {name count iterms {master ""}} {
  set first [lindex $iterms 0]
  lassign [$first getAvgXY] found x y
  set net [$first getNet]
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer ${name}_$i [um $x] [um $y] $net $master]
  }
  if {$count > 0} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $net
}

# Driver instance of a net, NULL for a port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Register clock pins below a net, through buffers, and through clock gates as well when gated is 1
proc clock_registers {net {gated 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      lappend found {*}[clock_registers [[$inst findITerm Y] getNet] $gated]
    } elseif {$gated && [clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[clock_registers [[$inst findITerm GCLK] getNet] $gated]
    } elseif {[clock_is_register $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets below a net, itself included, through buffers only
proc clock_subnets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_is_buffer $inst]} {
      lappend found {*}[clock_subnets [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Clock gates whose clock input is on a net below the given one, through buffers
proc clock_gates_below {net} {
  set found {}
  foreach subnet [clock_subnets $net] {
    foreach iterm [$subnet getITerms] {
      if {[$iterm isInputSignal] && [clock_is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# Places every leaf buffer of the tree at the centre of its registers, and splits each leaf whose registers
# spread further than max_span um along either axis. The tree builder left leaves up to 125 um long beside
# the memories' pin columns, and leaf buffers up to 76 um from their registers, whose clock pins then saw
# 94 ps of slew at TT. Each further group of registers, no longer than max_span, gets a copy of the leaf's
# buffer at its centre, fed from the leaf buffer's own input, so every register keeps the same number of
# buffers ahead of it. Returns the number of buffers added.
proc clock_split_leaves {max_span} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_is_buffer $driver]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_is_register $inst] && !([clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [um $x] [um $y] $iterm]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Groups along the longer axis, then across it where the other axis is long too
    set axis [expr {$span_y > $span_x ? 1 : 0}]
    set groups {}
    set across [expr {1 - $axis}]
    foreach line [clock_runs [lsort -real -index $axis $sinks] $axis $max_span] {
      foreach group [clock_runs [lsort -real -index $across $line] $across $max_span] {
        lappend groups $group
      }
    }
    set input [[$driver findITerm A] getNet]
    set master [[$driver getMaster] getName]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [clock_centre [lindex $groups 0]] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach group [lrange $groups 1 end] {
      lassign [clock_centre $group] x y
      set new_net [clock_buffer [$driver getName]_split$added $x $y $input $master]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr added
    }
  }
  return $added
}

# Mean position of sinks given as x, y and pin
proc clock_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Runs of sinks, sorted along axis, each no longer than max_span
proc clock_runs {sinks axis max_span} {
  set runs {}
  set run {}
  foreach sink $sinks {
    if {[llength $run] && [lindex $sink $axis] - [lindex $run 0 $axis] > $max_span} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  return $runs
}
