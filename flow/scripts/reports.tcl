# Placement reports at the slow corner
set block [ord::get_db_block]

# Timing
report_to place_wns.txt report_wns
report_to place_tns.txt report_tns
report_to place_hold.txt report_worst_slack -min
report_to place_paths.txt report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_to place_summary.txt report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end

# Cells by Vt, macros, blocks and taps left out
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set lines [list [format "%-6s %8s %7s" Vt cells share]]
foreach vt {L R SL} name {LVT RVT SLVT} {
  lappend lines [format "%-6s %8d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
lappend lines [format "%-6s %8d" total $total]
report_to place_vt.txt puts [join $lines \n]

# Utilization of the core by cells and taps, and the floorplan's sizing figure
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  }
}
set cells [cell_area [$block getInsts]]
set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set lines {}
lappend lines [format "core area                  %10.1f um2" $core_area]
lappend lines [format "placed cells               %10.1f um2" $cells]
lappend lines [format "taps                       %10.1f um2" $taps]
lappend lines [format "macros and blocks          %10.1f um2" $macros]
lappend lines [format "synthesized with scan      %10.1f um2" $synth_area]
lappend lines [format "core utilization           %10.1f %%" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
lappend lines [format "placed utilization         %10.1f %%" [expr {100.0 * ($cells + $taps) / ($core_area - $macros)}]]
lappend lines [format "synthesized utilization    %10.1f %%" [expr {100.0 * $synth_area / ($core_area - $macros)}]]
report_to place_utilization.txt puts [join $lines \n]
report_to place_area.txt report_design_area

# Kept modules against the level's cells
set kept_file [file join $::env(REPORTS) synth_kept.txt]
if {[file exists $kept_file]} {
  set channel [open $kept_file]
  set paths [split [string trim [read $channel]] \n]
  close $channel
  set lines {}
  foreach path $paths {
    set prefix "[join [lrange [split $path /] 1 end] /]/"
    set members {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    set area [cell_area $members]
    lappend lines [format "%-20s %6d cells %9.1f um2 %5.1f%% of %.1f um2" [string trimright $prefix /] \
      [llength $members] $area [expr {100.0 * $area / $cells}] $cells]
  }
  report_to place_kept.txt puts [join $lines \n]
}
