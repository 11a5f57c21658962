# Detailed route of sctcm_dec
source [file dirname [info script]]/load.tcl
source $flow_dir/repair_round.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/8_1_route.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Route signals on the layers of the global route. TopMetal1 and TopMetal2 carry only the grid. The router
# stops after 40 passes and the markers left are counted below.
route_detail $out/drt_violations.rpt

# Repair antennas after routing, where the router's own wires are checked.
set antenna_nets [repair_antenna_rounds $out/drt_antennas $out/drt_violations.rpt 4]
global_connect
set markers [router_markers $out/drt_violations.rpt]
puts "drt: $markers markers"
write_db $out/8_2_routed.odb

# Repair timing on the extracted wires, in rounds while it gains, each round in a session of its
# own that routes the block again. A round that leaves the worst setup slack no better is dropped.
set database $out/8_2_routed.odb
set best_setup ""
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  # A round whose repair or route fails on the stored guides runs again on a fresh global
  # route of the block. A round that fails both ways is dropped, and the routed database stands.
  set result ""
  foreach route {incremental full} {
    if {![catch {repair_round_outside "drt repair $round" $database $out/drt_repair_$round "" $route} result]} break
    puts "drt: repair round $round with the $route global route failed ($result)"
    file rename -force $out/drt_repair_$round.log $out/drt_repair_$round.$route.log
    set result ""
  }
  if {$result eq ""} {
    puts "drt: repair round $round dropped"
    break
  }
  set before [dict get [read_figures $out/drt_repair_$round.before.figures] setup_ns]
  if {$best_setup eq ""} {
    set best_setup $before
  }
  puts [format "drt: repair round %d, setup %.3f ns, TNS %.1f ns, hold %.3f slow %.3f fast, %d cells touched, %d antenna nets, %d markers" \
    $round [dict get $result setup_ns] [dict get $result tns_ns] [dict get $result hold_slow] \
    [dict get $result hold_fast] [dict get $result touched] [dict get $result antenna] [dict get $result markers]]
  if {[dict get $result touched] == 0} break
  if {[dict get $result setup_ns] <= $best_setup} {
    puts [format "drt: round %d dropped, setup %.3f ns is no better than %.3f ns" $round [dict get $result setup_ns] $best_setup]
    break
  }
  if {[dict get $result markers] > $markers} {
    puts "drt: round $round dropped, [dict get $result markers] router markers against $markers"
    break
  }
  set best_setup [dict get $result setup_ns]
  set database $out/drt_repair_$round.output.odb
  set antenna_nets [dict get $result antenna]
  set markers [dict get $result markers]
  set worst_hold [expr {min([dict get $result hold_slow], [dict get $result hold_fast])}]
  if {[dict get $result setup_ns] >= 0 && $worst_hold >= 0 && $antenna_nets == 0} break
}

file copy -force $database $out/8_2_drt.odb
set file [open $out/8_2_drt.time w]
puts $file [expr {[clock seconds] - $::stage_start}]
close $file
puts "8_2_drt: wrote $out/8_2_drt.odb from $database"

# report timing on the routed wires
set figures [extract_outside $out/8_2_drt.odb $out/drt_extracted]
foreach kind {slack setup hold drv} {
  file copy -force $out/drt_extracted.$kind.rpt $out/drt_$kind.rpt
}
set report [open $out/drt_summary.rpt w]
puts $report "markers $markers"
puts $report "antenna_nets $antenna_nets"
dict for {name value} $figures {
  puts $report "$name $value"
}
close $report
