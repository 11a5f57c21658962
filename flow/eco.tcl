# Timing ECO rounds of sctcm_dec
set out $::env(ECO_OUT)
set base $::env(ECO_BASE)
set round_limit $::env(ECO_ROUNDS)
set budget_stop $::env(ECO_BUDGET_STOP)
set openroad $::env(OPENROAD)
set table $out/rounds.txt

# start from a copy of the base
file mkdir $out
file delete -force $table $out/start_cells.txt
file copy -force $base $out/round_0.odb

# Read the figures of a table row by column name.
proc row_figures {line} {
  set names {round period setup_ns tns_ns failing hold_slow hold_fast touched total percent antenna markers minutes}
  set figures [dict create]
  foreach name $names value $line {
    dict set figures $name $value
  }
  return $figures
}

# Run rounds until one gains nothing, timing is met, the budget runs short or the limit is reached.
set kept 0
set previous {}
for {set round 1} {$round <= $round_limit} {incr round} {
  set ::env(REPAIR_INPUT) $out/round_[expr {$round - 1}].odb
  set ::env(REPAIR_OUTPUT) $out/round_$round.odb
  set ::env(REPAIR_ROUND) eco$round
  set ::env(REPAIR_TABLE) $table
  set ::env(REPAIR_REFERENCE) $out/start_cells.txt
  puts "eco: round $round"
  exec {*}$openroad flow/repair_routed.tcl 2>@1 | tee $out/round_$round.log >@ stdout

  set file [open $table]
  set figures [row_figures [lindex [split [string trim [read $file]] \n] end]]
  close $file
  set worst_hold [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast])}]

  # Keep a round only if it gained setup slack, total negative slack or hold slack.
  if {$previous ne ""} {
    set setup_gain [expr {[dict get $figures setup_ns] - [dict get $previous setup_ns]}]
    set total_gain [expr {[dict get $figures tns_ns] - [dict get $previous tns_ns]}]
    set hold_gain [expr {$worst_hold - min([dict get $previous hold_slow], [dict get $previous hold_fast])}]
    if {$setup_gain < 0.01 && $total_gain < 1.0 && $hold_gain < 0.005} {
      puts "eco: round $round gained nothing, round $kept is kept"
      break
    }
  }
  set kept $round
  set previous $figures
  if {[dict get $figures setup_ns] >= 0 && $worst_hold >= 0} {
    puts "eco: timing met in round $round"
    break
  }
  if {[dict get $figures percent] >= $budget_stop} {
    puts "eco: [dict get $figures percent]% of the cells touched, no further round"
    break
  }
}

# Copy the kept round as the final database, layout and netlist.
if {$kept == 0} {
  error "eco: no round gained on the base"
}
foreach kind {odb def v} {
  file copy -force $out/round_$kept.$kind $out/final.$kind
}
puts "eco: round $kept written as $out/final.odb"
