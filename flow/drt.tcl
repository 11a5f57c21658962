# Detailed route of sctcm_dec
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/8_1_route.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Route signals on the layers of the global route. TopMetal1 and TopMetal2 carry only the grid. The router
# stops after 40 passes and the markers left are counted below.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -droute_end_iter 40 -output_drc $out/drt_violations.rpt -verbose 1

# Check antennas on the routed wires, repair them with diodes or jumpers, and route again,
# until none is left or four rounds have run. Each repair aims 20% under the limit, because
# the rerouted nets can break it again.
proc antenna_nets {file} {
  tee -variable log [list check_antennas -report_file $file]
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "drt: no net count in the antenna check's output"
  }
  return $count
}
set antenna_nets [antenna_nets $out/drt_antennas_0.rpt]
puts "drt: round 0, $antenna_nets nets break the antenna rules"
for {set round 1} {$round <= 4 && $antenna_nets > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose
  detailed_route -droute_end_iter 40 -output_drc $out/drt_violations.rpt -verbose 1
  set antenna_nets [antenna_nets $out/drt_antennas_$round.rpt]
  puts "drt: round $round, $antenna_nets nets break the antenna rules"
}
global_connect

# count the router's markers
set markers 0
if {[file exists $out/drt_violations.rpt]} {
  set file [open $out/drt_violations.rpt]
  foreach line [split [read $file] \n] {
    if {[string match violation* $line]} {
      incr markers
    }
  }
  close $file
}
puts "drt: $markers markers"

# Write the database before extraction, which drops the router's patches.
save_stage 8_2_drt

# report timing on the routed wires
extract_corners $out/drt_extracted
report_corner_slack $out/drt_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $out/drt_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $out/drt_hold.rpt
set report [open $out/drt_summary.rpt w]
puts $report "markers $markers"
puts $report "antenna_nets $antenna_nets"
close $report
