# Extraction and timing of a routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
set base $::env(EXTRACT_BASE)

# extract each corner and report
extract_corners $base
report_corner_slack $base.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $base.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $base.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt

# Write the figures that the repair rounds log.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set figures [list \
  setup_ns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  failing [sta::endpoint_violation_count max] \
  hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
  hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  slew_pins [sta::max_slew_violation_count] \
  capacitance_pins [sta::max_capacitance_violation_count]]
set file [open $base.figures w]
puts $file $figures
close $file
puts "extract: $figures"
