# Hold round on the routed database after the ECO stage. That stage repairs on estimated parasitics and
# then routes the whole die again, which moved hold at FF by up to 20 ps on the clean sign-off run. This
# round repairs hold on the extracted parasitics of the finished routing, keeps every wire, and routes
# only the nets whose pins changed, so the parasitics that it repaired on stay those of the result.
# Ahead of the repair, a clock-tree edit (clock_eco.tcl) gives a register that the tree builder hung on a
# net of clock buffers its own buffer, since its clock slew was the die's worst.
# The database passes through when hold at FF is met and the edit finds nothing.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
source [file join [file dirname [info script]] top clock_trunk.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]
set script_dir [file dirname [info script]]

# Extraction and its slack in a child session, which leaves this session's wires as the router left them
proc extract_child {db label} {
  global script_dir
  set ::env(EXTRACT_DB) $db
  set ::env(SPEF) [file join $::env(BUILD_DIR) $label.spef]
  set ::env(LABEL) $label
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    [file join $script_dir extract_report.tcl] >@ stdout 2>@ stderr
  return $::env(SPEF)
}

read_db $::env(INPUT)
set spef [extract_child $::env(INPUT) hold_before]
read_corners $spef
set block [ord::get_db_block]
set old_masters [eco_masters]
global_route -start_incremental
set clock_nets [clock_isolate_registers]

# The nets that the repair creates have no extracted parasitics, and with no estimate set the repair
# timed them with their pin loads alone: it priced hold23795 on trc_ready's net at 30.4 ps driving
# 0.5 fF, where the routed net gave it 7.0 fF and 71.5 ps at SS (run top-hold-estimates). Placement
# estimates are set first, and the extraction read over them, so that every net the edit or the repair
# changes is estimated again and every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
puts [format "hold at FF before the repair %.2f ps" $hold]
if {$hold >= 0.0 && ![llength $clock_nets]} {
  puts "hold met at FF and the clock tree unchanged, the database passes through"
  save_checkpoint
  exit
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -verbose

# Only new and resized cells move in legalisation
set changed [eco_legalise $old_masters]

# Wires go only on the nets of new and resized cells; every other net keeps its routing
set nets [dict create]
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# The signal nets of the cells beside them lose their wires too. Kept, one of them that the router tore
# up in its second pass had a pin without an access point (DRT-1231), and the stage stopped.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  set row [expr {[$box yMin] / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach other [dict get $buckets $key] {
        set near [$other getBBox]
        if {[$near xMin] > [$box xMax] + $reach || [$near xMax] < [$box xMin] - $reach} continue
        if {[$near yMin] > [$box yMax] + $reach || [$near yMax] < [$box yMin] - $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
          dict set nets [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}
puts "$neighbours nets of cells within 2 um of them"

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/hold_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/hold_violations.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS)/hold_antennas.txt
save_checkpoint
extract_child $::env(OUTPUT) hold_after
