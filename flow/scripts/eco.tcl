# ECO on the routed database: setup, hold, slew and load repair on extracted parasitics, then routing again.
# The stage passes the database through unchanged when setup at SS and hold at FF are met and no slew or
# load is over its limit. Once it acts, it repairs to its margins and routes the whole die again, which
# costs as much as the first detailed route.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

read_db $::env(INPUT)

# The routed wires, extracted by OpenRCX as the hand-off views are; the SPEF's path
proc extract_routed {} {
  set spef [file join $::env(BUILD_DIR) eco.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  return $spef
}

proc eco_summary {name} {
  set lines {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %-3s setup %8.2f ps, hold %8.2f ps" $name $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  report_to eco_${name}_electrical.txt report_check_types -max_slew -max_capacitance -violators
  return [join $lines \n]
}

# Extraction drops the router's patches from the database, so each checkpoint is written before it.
# The ECO of the second routed top saved after extraction and lost them (40,622 M2 minimum-area markers).
save_checkpoint
read_corners [extract_routed]
set summary [eco_summary before]
puts $summary
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
set electrical [file size [file join $::env(REPORTS) eco_before_electrical.txt]]

# Clock trim of the level, planned on the extracted parasitics
set trim_actions {}
foreach script [env_or CLOCK_TRIM_SCRIPT_FILES {}] {
  source $script
}
if {[info procs clock_trim_plan] ne ""} {
  lassign [clock_trim_plan SS $::env(CLOCK_STAGE_PS)] trim_actions trim_text
  report_to eco_clock_trim.txt puts $trim_text
}

if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0 && ![llength $trim_actions]} {
  puts "timing met, no slew or load over its limit and no clock to trim, the database passes through"
  report_to eco_summary.txt puts $summary
  exit
}

# Each instance's master, so that we can tell what the repair added or resized
set block [ord::get_db_block]
set old_masters [eco_masters]

global_route -start_incremental
if {[llength $trim_actions]} {
  puts "[clock_trim_apply $trim_actions] clock taps and gates trimmed"
}
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# Only new and resized cells move in legalisation, so every other cell keeps the place it was timed at.
set moved [eco_legalise $old_masters]

# Every signal wire goes and the whole die is routed again on the new guides. Kept, the old wires were
# routed over once more and left 1.9 million markers in the first pass on the second routed top.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[llength $moved] new or resized cells, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS)/eco_violations.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.txt
save_checkpoint

set spef [extract_routed]
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
if {[info procs report_clock_balance] ne ""} {
  report_clock_balance eco_after
}
append summary \n[eco_summary after]
append summary "\n[llength $moved] new or resized cells, $rerouted nets routed again"
report_to eco_summary.txt puts $summary
