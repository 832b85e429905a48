# Timing with the clock tree built, setup and hold at both corners
set prefix $::env(STAGE)

# Slack by corner
set lines [list [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set values {}
  foreach side {max min} {
    lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  lappend lines [format "%-6s %12.2f %12.2f %12.2f %12.2f" $corner {*}$values]
}
report_to ${prefix}_slack.txt puts [join $lines \n]

report_to ${prefix}_setup_paths.txt report_checks -path_delay max -scenes SS -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_to ${prefix}_hold_paths.txt report_checks -path_delay min -scenes FF -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# Clock tree
report_to ${prefix}_clock_skew.txt report_clock_skew -setup -digits 1
report_to ${prefix}_clock_latency.txt report_clock_latency -digits 1

# Mean insertion delay at the registers, which the top balances against, and the worst clock-pin slew
set sinks [all_registers -clock_pins]
set lines {}
foreach corner {SS FF} {
  lappend lines [format "%-3s mean register insertion delay %7.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set worst 0.0
set worst_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend lines [format "worst clock-pin slew %.1f ps at %s, %d register clock pins" $worst $worst_pin [llength $sinks]]
report_to ${prefix}_clock.txt puts [join $lines \n]

report_to ${prefix}_design.txt report_design_area
