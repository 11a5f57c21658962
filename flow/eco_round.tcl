# Timing ECO round on a routed database, clock wires held
source [file dirname [info script]]/load.tcl
source $flow_dir/repair_round.tcl
source $flow_dir/clock_freeze.tcl
set ::clock_tree_built 1
load_stage $::env(ROUND_DB)
set base $::env(ROUND_BASE)

set figures [frozen_clock_round $::env(ROUND_LABEL) $base $::env(ROUND_ROUTE)]
if {[dict get $figures touched] == 0} {
  file copy -force $::env(ROUND_DB) $base.output.odb
}

# Count the changes against the reference as well, when one is given.
if {$::env(ROUND_REFERENCE) ne ""} {
  set file [open $::env(ROUND_REFERENCE)]
  set reference [read $file]
  close $file
  dict set figures total [dict size [cell_changes $reference [cell_states]]]
}
dict unset figures changed
set file [open $base.figures w]
puts $file $figures
close $file
puts "round: [dict get $figures setup_ns] ns setup, [dict get $figures touched] cells touched"
