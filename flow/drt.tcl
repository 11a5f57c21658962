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

# Repair timing and the slew and capacitance limits on the extracted wires, in rounds while
# they gain, each round in a session of its own that routes the block again. A round is kept
# if it gains setup slack, or if it leaves fewer pins over their limits and no negative slack
# that was not there before. Pass 39's second round, on a fresh global route, met timing but
# left a 330 um net behind a nor2_1, with three antenna diodes from the first detailed route,
# 0.04 ns over the slew limit at the slow corner, and only a further round repairs that.
set database $out/8_2_routed.odb
set best ""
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
  if {$best eq ""} {
    set best [read_figures $out/drt_repair_$round.before.figures]
  }
  puts [format "drt: repair round %d, setup %.3f ns, TNS %.1f ns, hold %.3f slow %.3f fast, %d slew and %d capacitance pins over, %d cells touched, %d antenna nets, %d markers" \
    $round [dict get $result setup_ns] [dict get $result tns_ns] [dict get $result hold_slow] \
    [dict get $result hold_fast] [dict get $result slew_pins] [dict get $result capacitance_pins] \
    [dict get $result touched] [dict get $result antenna] [dict get $result markers]]
  if {[dict get $result touched] == 0} break
  set setup [dict get $result setup_ns]
  set best_setup [dict get $best setup_ns]
  set pins [limit_pins $result]
  set best_pins [limit_pins $best]
  if {!($setup > $best_setup || ($pins < $best_pins && $setup >= min(0.0, $best_setup)))} {
    puts [format "drt: round %d dropped, setup %.3f ns and %d pins over the limits against %.3f ns and %d" \
      $round $setup $pins $best_setup $best_pins]
    break
  }
  if {[dict get $result markers] > $markers} {
    puts "drt: round $round dropped, [dict get $result markers] router markers against $markers"
    break
  }
  set best $result
  set database $out/drt_repair_$round.output.odb
  set antenna_nets [dict get $result antenna]
  set markers [dict get $result markers]
  set worst_hold [expr {min([dict get $result hold_slow], [dict get $result hold_fast])}]
  if {$setup >= 0 && $worst_hold >= 0 && $antenna_nets == 0 && $pins == 0} break
}

file copy -force $database $out/8_2_drt.odb
set file [open $out/8_2_drt.time w]
puts $file [expr {[clock seconds] - $::stage_start}]
close $file
puts "8_2_drt: wrote $out/8_2_drt.odb from $database"

# report timing on the routed wires
set figures [extract_outside $out/8_2_drt.odb $out/drt_extracted]
puts "drt: [dict get $figures slew_pins] slew and [dict get $figures capacitance_pins] capacitance pins over their limits"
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
