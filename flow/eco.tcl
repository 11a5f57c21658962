# Timing ECO of sctcm_dec at 8.5 ns
source [file dirname [info script]]/load.tcl
source $flow_dir/repair_round.tcl
set ::clock_tree_built 1
set out $::env(ECO_OUT)
set round_limit $::env(ECO_ROUNDS)
set budget_stop $::env(ECO_BUDGET_STOP)
file mkdir $out
load_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set period [get_property [get_clocks dec_clk] period]

# Record the base's cells, which the budget counts against.
set start [cell_states]
set counted [dict size $start]
set table $out/rounds.txt
set file [open $table w]
puts $file [format "%-8s %6s %9s %10s %7s %10s %10s %6s %8s %8s %7s %8s %7s %8s" round period setup_ns tns_ns failing \
  hold_slow hold_fast limits touched total percent antenna markers minutes]
close $file

# Append a round to the table and return the percentage of the base's cells touched so far.
proc log_round {name figures touched total} {
  global counted table period
  set percent [expr {100.0 * $total / $counted}]
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set row [format "%-8s %6.2f %9.3f %10.1f %7d %10.3f %10.3f %6d %8d %8d %7.2f %8d %7s %8.1f" $name $period \
    [dict get $figures setup_ns] [dict get $figures tns_ns] [dict get $figures failing] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] [limit_pins $figures] $touched $total $percent \
    [dict get $figures antenna] [dict get $figures markers] $minutes]
  set file [open $table a]
  puts $file $row
  close $file
  puts "eco: $row"
  return $percent
}

# Keep the base's cell records for the rounds, which run in sessions of their own.
set reference $out/base_cells.txt
set file [open $reference w]
puts $file $start
close $file

# Time the base at the ECO period, with the fill taken out so that new cells find room.
remove_fillers
global_connect
write_db $out/base.odb
set figures [extract_outside $out/base.odb $out/base]
dict set figures antenna [antenna_nets $out/base.antennas.rpt]
dict set figures markers -
log_round base $figures 0 0
set previous $figures

# Repair in rounds until timing is met, a round gains nothing, the budget runs short or the
# limit is reached. A round that gains nothing is kept, and it stays in the table.
# A round routes the changed nets globally on top of the stored guides, as the base's routed
# round does, and then every signal net in detail. A round that routed the whole block globally
# moved nets that the repair never touched (pass 28: -0.742 to -1.140 ns at 8.5 ns, hold -0.036
# to -0.109 ns at fast, where a round on the stored guides reached -0.682 ns with hold met).
# On a routed database the global router can put a pin that lies near a gcell edge into the
# next gcell (pass 22: place9673/X at x = 547.48 um, its guides end at 547.2 um), and the
# incremental update then stops (GRT-0703). Such a round is run again with a global route of
# the whole block, and so is a round that leaves router markers. A round whose routes fail
# both ways is dropped.
# Rounds that routed only the changed nets in detail, on the block written as DEF, left clock
# nets open (pass 28: 9 nets), so every signal net is routed in detail again.
set database $out/base.odb
for {set round 1} {$round <= $round_limit} {incr round} {
  set figures ""
  foreach route {incremental full} {
    if {[catch {repair_round_outside "eco round $round" $database $out/round_$round $reference $route} result]} {
      puts "eco: round $round with the $route global route failed ($result)"
    } elseif {[dict get $result markers] > 0} {
      puts "eco: round $round with the $route global route left [dict get $result markers] router markers"
    } else {
      set figures $result
      break
    }
    file rename -force $out/round_$round.log $out/round_$round.$route.log
  }
  if {$figures eq ""} {
    puts "eco: round $round dropped, its routes failed"
    break
  }
  if {[dict get $figures touched] == 0} break
  set database $out/round_$round.output.odb
  set percent [log_round round$round $figures [dict get $figures touched] [dict get $figures total]]
  set worst_hold [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast])}]
  if {[dict get $figures setup_ns] >= 0 && $worst_hold >= 0 && [limit_pins $figures] == 0} {
    puts "eco: timing and limits met in round $round"
    break
  }
  set setup_gain [expr {[dict get $figures setup_ns] - [dict get $previous setup_ns]}]
  set total_gain [expr {[dict get $figures tns_ns] - [dict get $previous tns_ns]}]
  set hold_gain [expr {$worst_hold - min([dict get $previous hold_slow], [dict get $previous hold_fast])}]
  set limit_gain [expr {[limit_pins $previous] - [limit_pins $figures]}]
  if {$setup_gain < 0.01 && $total_gain < 1.0 && $hold_gain < 0.005 && $limit_gain <= 0} {
    puts "eco: round $round gained nothing, no further round"
    break
  }
  if {$percent >= $budget_stop} {
    puts "eco: $percent% of the base's cells touched, no further round"
    break
  }
  set previous $figures
}

# Fill and write the ECO database, layout and netlist in a session on the last round's database.
set ::env(FILL_DB) $database
set ::env(FILL_OUT) $out/final
exec openroad -exit -no_init -no_splash -threads [thread_count] $::flow_dir/fill.tcl >& $out/fill.log
puts "eco: wrote $out/final.odb from $database after [format %.1f [expr {([clock seconds] - $::stage_start) / 60.0}]] minutes"
