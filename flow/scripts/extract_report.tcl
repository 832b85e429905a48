# OpenRCX extraction of a routed database in a session of its own, and the slack it gives at SS and FF.
# Extraction drops the router's patches from the database in memory, so a stage that goes on to route
# again reads the parasitics from here rather than extracting in its own session.
# EXTRACT_DB: the database, SPEF: the file written, LABEL: the line prefix and report name.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_corners $::env(SPEF)
set lines {}
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  lappend lines [format "%s %-3s setup %8.2f ps, hold %8.2f ps" $::env(LABEL) $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_to $::env(LABEL)_slack.txt puts [join $lines \n]
report_to $::env(LABEL)_hold_paths.txt report_checks -path_delay min -scenes FF -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
