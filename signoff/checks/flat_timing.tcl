# Flat timing of the top with every tile read from its own netlist and SPEF, at one corner in one mode.
# We write the slack, the unconstrained endpoints, the nets without parasitics and the clock arrivals at the
# top's registers, its memories and each tile's registers to result.txt, and flat_timing.py judges them.

# The kit's Liberty has timing groups on output ports, which the platform also silences (STA-1212)
suppress_msg 1212
source /opt/signoff/sdc.tcl

set out $::env(OUT)
file mkdir $out

proc report_into {name args} {
  sta::redirect_file_begin [file join $::out $name]
  {*}$args
  sta::redirect_file_end
}

# Libraries of the corner, then the memories' single view
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set tiles [lsort -dictionary [lmap cell [get_cells $::env(TILE_PATTERN)] {get_full_name $cell}]]
if {![llength $tiles]} {
  error "no instance matches $::env(TILE_PATTERN)"
}

# Parasitics, the top's own nets first and then each tile under its instance
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "READ DONE [llength $tiles] tiles"

# Slack
set results [open [file join $out result.txt] w]
foreach side {max min} name {setup hold} {
  puts $results [format "%s_wns_ps %.2f" $name [expr {1e12 * [sta::worst_slack_cmd $side]}]]
  puts $results [format "%s_tns_ps %.2f" $name [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}

# Unconstrained endpoints and nets without parasitics
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained [lsearch -all -inline -regexp [split $text \n] {^\s+\S}]
puts $results "unconstrained [llength $unconstrained]"
set channel [open [file join $out unconstrained.txt] w]
puts $channel $text
close $channel

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set channel [open [file join $out annotation.txt] w]
puts $channel $text
close $channel
# An output that drives nothing has no wire to extract, so it is not counted.
set unannotated 0
set floating 0
foreach line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr floating
  } else {
    incr unannotated
  }
}
puts $results "unannotated $unannotated"
puts $results "floating $floating"

# Worst paths
report_into setup_paths.txt report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_into hold_paths.txt report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# Clock arrivals in ps, midway between early and late, sorted into the top's registers, each tile's and the memories'
set groups [dict create top {} memories {}]
foreach tile $tiles {
  dict set groups $tile {}
}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $tiles} {
    dict lappend groups $first [expr {1e12 * [lindex [dict values $corners] 0]}]
  } elseif {[get_property [$pin instance] ref_name] ni $::env(RAM_CELLS)} {
    dict lappend groups top [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}
set macros 0
foreach ram [get_cells *] {
  if {[get_property $ram ref_name] ni $::env(RAM_CELLS)} continue
  set clocked 0
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      puts $results "unclocked [get_full_name $pin]"
      continue
    }
    dict lappend groups memories [expr {1e12 * [lindex [dict values [dict get $arrivals clk]] 0]}]
    set clocked 1
  }
  incr macros $clocked
}
puts $results "memory_macros $macros"
dict for {group times} $groups {
  if {![llength $times]} {
    puts $results "clock $group 0"
    continue
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  puts $results [format "clock %s %d %.2f %.2f %.2f" $group [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}
close $results

report_into clock_latency.txt report_clock_latency -digits 1
puts "SESSION DONE"
