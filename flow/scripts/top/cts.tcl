# Clock tree of the top, timing repair at both corners and detailed placement
source [file join [file dirname [info script]] .. common.tcl]
foreach script [concat $::env(TRUNK_SCRIPT_FILES) $::env(BALANCE_SCRIPT_FILES)] {
  source $script
}

# Both corners, so that hold is repaired at FF as well
read_db $::env(INPUT)
define_corners SS FF
foreach lib [concat $::env(LIBS_SS) $::env(EXTRA_LIB_FILES)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(FAST_EXTRA_LIB_FILES)] {
  read_liberty -corner FF $lib
}
set_dont_use $::env(DONT_USE)
read_constraints
set_wire_estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]

# Sinks off clk
set tile_pins {}
set ram_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::env(TILE_MASTER)} {
    lappend tile_pins $iterm
  } elseif {$master_name in $::env(RAM_MASTERS)} {
    lappend ram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
set tile_pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $tile_pins]
puts "[llength $tile_pins] tile, [llength $ram_pins] memory and [llength $register_pins] register and gate clock pins"

# Slots
set tile_xs {}
foreach iterm $tile_pins {
  lappend tile_xs [um [lindex [$iterm getAvgXY] 1]]
}
set channel_xs {}
foreach tile_x $tile_xs {
  set near {}
  foreach iterm $ram_pins {
    set x [um [lindex [$iterm getAvgXY] 1]]
    if {abs($x - $tile_x) < 30.0} {
      lappend near $x
    }
  }
  lappend channel_xs [expr {([tcl::mathfunc::min {*}$near] + [tcl::mathfunc::max {*}$near]) / 2.0}]
}
set tile_box [[[lindex $tile_pins 0] getInst] getBBox]
set core_top [lindex [core_box] 3]
set strip_y [expr {([um [$tile_box yMax]] + $core_top) / 2.0}]
set split_y [expr {([um [$tile_box yMin]] + [um [$tile_box yMax]]) / 2.0}]
set ram_top 0.0
foreach iterm $ram_pins {
  set ram_top [expr {max($ram_top, [um [[[$iterm getInst] getBBox] yMax]])}]
}
set band_y [expr {($ram_top + [um [$tile_box yMin]]) / 2.0}]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
puts [format "strip at %.1f um, band at %.1f um, split at %.1f um" $strip_y $band_y $split_y]

# Root and the tiles' trunk
set max_run $::env(CLOCK_MAX_RUN_UM)
set root_net [clock_buffer clkbuf_root $pin_x $strip_y $clk_net]
set tile_nets [clock_h_tree clkbuf_tile $root_net $pin_x $tile_xs $strip_y $max_run]
foreach iterm $tile_pins net $tile_nets {
  $iterm connect $net
}

# Registers' trunks, one along the strip to a tap over each tile, and one down the channel between the
# middle tiles to the band under the tiles, with a tap at each feeder channel.
set register_net [clock_buffer clkbuf_registers $pin_x $strip_y $root_net]
set strip_taps [clock_h_tree clkbuf_strip $register_net $pin_x $tile_xs $strip_y $max_run]
set gap_x [expr {([lindex $tile_xs 3] + [lindex $tile_xs 4]) / 2.0}]
set drop_net $register_net
set drop_y $strip_y
set hop 0
while {$drop_y - $band_y > $max_run} {
  set drop_y [expr {($drop_y + $band_y) / 2.0}]
  set drop_net [clock_buffer clkbuf_drop$hop $gap_x $drop_y $drop_net]
  incr hop
}
set band_taps [clock_h_tree clkbuf_band $drop_net $gap_x $channel_xs $band_y $max_run]

# Gates to the middle of their registers, which shortens their own trees and so the lead that their
# clock pins need over the registers, time that their enable paths would otherwise lose
foreach iterm $register_pins {
  set inst [$iterm getInst]
  if {![clock_is_gate $inst]} continue
  set sinks [clock_registers [[$inst findITerm GCLK] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
}
detailed_placement

# Each register and gate goes to the tap of its slot, in the strip above the tile's middle and in the
# band below it.
set bounds {}
foreach left [lrange $tile_xs 0 end-1] right [lrange $tile_xs 1 end] {
  lappend bounds [expr {($left + $right) / 2.0}]
}
proc slot_of {x} {
  set slot 0
  foreach bound $::bounds {
    if {$x > $bound} {
      incr slot
    }
  }
  return $slot
}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  set slot [slot_of [um $x]]
  if {[um $y] > $split_y} {
    $iterm connect [lindex $strip_taps $slot]
  } else {
    $iterm connect [lindex $band_taps $slot]
  }
}

# Registers and gates below the taps, and the gates' registers. The gates hang on the taps like
# registers for now and are moved up the tree once their branches are measured.
set tap_nets [concat $strip_taps $band_taps]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[clock_is_gate $inst]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -dont_use_dummy_load
puts "[clock_split_leaves $::env(CLOCK_LEAF_SPAN_UM)] leaf buffers added to split long leaves"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay of one buffer in a chain, from the first chain of two or more, else from the buffer ahead of the
# register trunks, which drives more wire and so reads a little long
proc stage_delay {corner} {
  set block [ord::get_db_block]
  set buffer clkbuf_registers
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_*delay*_0 $name] && [$block findInst [string range $name 0 end-1]1] ne "NULL"} {
      set buffer $name
      break
    }
  }
  return [expr {[pin_arrival [get_pins $buffer/Y] $corner] - [pin_arrival [get_pins $buffer/A] $corner]}]
}
set stage [stage_delay SS]
puts [format "buffer stage %.1f ps at SS" $stage]

# Ungated registers of each tap to the latest tap's mean, by whole buffers ahead of the tap, in two rounds.
# The first round also puts CLOCK_TAP_LADDER buffers ahead of every tap. A feeder's capture gate sits
# about 80 um below its tap with a branch about 20 ps deeper than the ungated registers', so it needs a
# net one or two stages ahead of the tap at the tap itself, and the ladder gives it one.
set tap_buffers [lmap net $tap_nets {clock_driver $net}]
set delays 0
foreach round {1 2} {
  set tap_means {}
  foreach net $tap_nets {
    lappend tap_means [mean_arrival [clock_registers $net] SS]
  }
  set target [tcl::mathfunc::max {*}$tap_means]
  set lines {}
  foreach net $tap_nets buffer $tap_buffers arrival $tap_means {
    set count [expr {int(round(($target - $arrival) / $stage))}]
    if {$round == 1} {
      incr count $::env(CLOCK_TAP_LADDER)
    }
    lappend lines [format "round %d %-28s %7.1f ps, %d buffers" $round [$net getName] $arrival $count]
    clock_delay clkbuf_tap_delay$delays $count [list [$buffer findITerm A]]
    incr delays
  }
  puts [join $lines \n]
  estimate_parasitics -placement
  set stage [stage_delay SS]
  puts [format "buffer stage %.1f ps at SS" $stage]
}
set target [mean_arrival [concat {*}[lmap net $tap_nets {clock_registers $net}]] SS]
puts [format "ungated registers at %.1f ps" $target]

# Ungated clock nets that a gate or a memory can hang on, with where they arrive
proc candidate_nets {} {
  set found {}
  foreach net [clock_subnets $::register_net] {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} continue
    lassign [[clock_driver $net] getLocation] x y
    lappend found [list $net [um $x] [um $y] [pin_arrival [clock_pin $load] SS]]
  }
  return $found
}

# The latest candidate within reach that arrives lead ahead of the time wanted, or up to slack later.
# A candidate's arrival counts the wire from its driver, which a far net adds as a square of the length.
# Without it a gate of slot 0 was hung on a net 220 um away and came in 94 ps late.
proc hang_net {candidates x y wanted lead reach slack} {
  set best ""
  set best_arrival -1e9
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $reach} continue
    set arrival [expr {$arrival + $::env(CLOCK_WIRE_PS_PER_UM2) * $distance * $distance}]
    if {$arrival <= $wanted - $lead + $slack && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq "" && $reach < 1000.0} {
    return [hang_net $candidates $x $y $wanted $lead [expr {2.0 * $reach}] $slack]
  }
  return [list $best $best_arrival]
}

# Moves entry, the first input pin of a sink's own clock path, to the latest candidate net that arrives by
# the time wanted, or up to half a buffer later, which a buffer could not make up either, and makes up
# the rest with whole buffers ahead of it. Returns the new entry.
proc hang {entry wanted name} {
  lassign [$entry getAvgXY] found x y
  set slack [expr {$::stage / 2.0}]
  lassign [hang_net $::candidates [um $x] [um $y] $wanted 0.0 $::env(CLOCK_REACH_UM) $slack] net arrival
  $entry disconnect
  $entry connect $net
  set count [expr {max(0, int(round(($wanted - $arrival) / $::stage)))}]
  clock_delay $name $count [list $entry]
  if {$count > 0} {
    set entry [[[ord::get_db_block] findInst ${name}_0] findITerm A]
  }
  return [list $entry [format "on %-44s %6.1f ps, %d buffers" [$net getName] $arrival $count]]
}

# Gates. Each gate's registers sit the gate and its own tree behind its clock pin, so the pin moves to
# an ungated net that leads the registers by that much. A second round corrects by what was measured.
set candidates [candidate_nets]
set gates [lmap inst [$block getInsts] {expr {[clock_is_gate $inst] ? $inst : [continue]}}]
set entries [dict create]
set lines {}
foreach inst $gates {
  set clock_iterm [$inst findITerm CLK]
  set branch [expr {[mean_arrival [clock_registers [[$inst findITerm GCLK] getNet]] SS] - [mean_arrival [list $clock_iterm] SS]}]
  lassign [hang $clock_iterm [expr {$target - $branch}] clkbuf_gate_delay$delays] entry line
  incr delays
  dict set entries $inst $entry
  lappend lines [format "round 1 %-55s branch %6.1f ps, %s" [$inst getName] $branch $line]
}
foreach round {2 3} {
  estimate_parasitics -placement
  set candidates [candidate_nets]
  foreach inst $gates {
    set error [expr {[mean_arrival [clock_registers [[$inst findITerm GCLK] getNet]] SS] - $target}]
    if {abs($error) < $stage / 2.0} continue
    set entry [dict get $entries $inst]
    lassign [hang $entry [expr {[mean_arrival [list $entry] SS] - $error}] clkbuf_gate_delay$delays] entry line
    incr delays
    dict set entries $inst $entry
    lappend lines [format "round %d %-55s late %6.1f ps, %s" $round [$inst getName] $error $line]
  }
}
estimate_parasitics -placement
foreach inst $gates {
  set error [expr {[mean_arrival [clock_registers [[$inst findITerm GCLK] getNet]] SS] - $target}]
  lappend lines [format "left    %-55s late %6.1f ps" [$inst getName] $error]
}
report_to cts_gate_balance.txt puts [join $lines \n]
estimate_parasitics -placement

# Memories, each on a buffer of its own beside the pin. They lead the registers by enough to cover the
# macros' 50 ps hold time at FF, where the registers' clock-to-output is shortest, which saves a chain
# of hold buffers on every data input. Their inputs have most of a cycle to spare.
set ram_lead $::env(CLOCK_RAM_LEAD_PS)
set candidates [candidate_nets]
set lines {}
set entries [dict create]
foreach iterm $ram_pins {
  set inst [$iterm getInst]
  set name clkbuf_ram_[regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -1.0}]
  set buffer_x [expr {[um $x] + $outward * ($::env(MACRO_HALO_UM) + 1.0) - ($outward < 0 ? 2.0 : 0.0)}]
  $iterm connect [clock_buffer $name $buffer_x [um $y] $clk_net]
  lassign [hang [[$block findInst $name] findITerm A] [expr {$target - $ram_lead - $stage}] ${name}_delay] entry line
  dict set entries $iterm $entry
  lappend lines [format "round 1 %-64s %s" $name $line]
}
foreach round {2 3} {
  estimate_parasitics -placement
  set candidates [candidate_nets]
  foreach iterm $ram_pins {
    set error [expr {[mean_arrival [list $iterm] SS] - ($target - $ram_lead)}]
    if {abs($error) < $stage / 2.0} continue
    set entry [dict get $entries $iterm]
    set name clkbuf_ram_[regsub -all {[^A-Za-z0-9_]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    lassign [hang $entry [expr {[mean_arrival [list $entry] SS] - $error}] ${name}_delay$round] entry line
    dict set entries $iterm $entry
    lappend lines [format "round %d %-64s late %6.1f ps, %s" $round $name $error $line]
  }
}
report_to cts_ram_clocks.txt puts [join $lines \n]
estimate_parasitics -placement

# Tiles against the registers. A tile's registers sit its view's insertion delay behind its clock pin.
# Whole buffers go ahead of whichever trunk is early.
set insertion [tile_insertion [lsearch -inline $::env(EXTRA_LIB_FILES) *$::env(TILE_MASTER)*]]
foreach round {1 2} {
  set lead [expr {[mean_clock_arrival clk SS] - $insertion - [mean [pin_arrivals [tile_clock_pins] SS]]}]
  set count [expr {int(round($lead / $stage))}]
  puts [format "round %d: tiles lead the registers by %.1f ps, %d buffers" $round $lead $count]
  if {$count > 0} {
    clock_delay clkbuf_tile_delay$round $count [list [[$block findInst clkbuf_tile] findITerm A]]
  } elseif {$count < 0} {
    clock_delay clkbuf_register_delay$round [expr {-$count}] [list [[$block findInst clkbuf_registers] findITerm A]]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# We read the constraints again once the tree exists, so that the port budgets count from a register's real arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance cts_pre_repair
report_to cts_pre_repair_slack.txt report_worst_slack -max
report_to cts_pre_repair_hold.txt report_worst_slack -min

# Setup and hold repair
repair_timing -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_checkpoint

source [file join [file dirname [info script]] .. timing_reports.tcl]
report_clock_balance
