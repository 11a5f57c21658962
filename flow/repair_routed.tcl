# Timing repair round on a routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set round $::env(REPAIR_ROUND)
set table $::env(REPAIR_TABLE)
set reference $::env(REPAIR_REFERENCE)
set work [file rootname $output]
file mkdir [file dirname $output]
load_stage $input
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set skipped_masters {sg13g2_fill_* sg13g2_decap_*}

proc skipped {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::skipped_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Record master, place and orientation of each cell, fill aside.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[skipped $inst]} continue
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

# Count the cells that differ between two records: added, removed, resized and moved.
proc cell_changes {before after} {
  set changed [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Record the pins of each signal net.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Read worst setup and hold slack, total negative slack and failing endpoints.
proc timing_figures {} {
  set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  return [list $setup_worst $setup_total $setup_failing $hold_slow $hold_fast]
}

# Read the start of the ECO, or write it on the first round.
if {[file exists $reference]} {
  set file [open $reference]
  set start [read $file]
  close $file
} else {
  set start [cell_states]
  set file [open $reference w]
  puts $file $start
  close $file
}
set counted [dict size $start]
set before_cells [cell_states]

# Take the fill out, and put it back at the end only if the input had it.
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set filled 1
    break
  }
}
remove_fillers

# time the input on its own wires
extract_corners $work.before
report_corner_slack $work.before_slack.rpt
lassign [timing_figures] setup_worst setup_total setup_failing hold_slow hold_fast
puts [format "repair %s: input setup %.3f ns, TNS %.1f ns, %d endpoints, hold %.3f slow %.3f fast" \
  $round $setup_worst $setup_total $setup_failing $hold_slow $hold_fast]

# Hold the clock tree as it is: its buffers and inverters and every net that they or the
# clock gates drive. The gates themselves stay free, because a dont-touch gate stops
# repair_design on the scan enable net that reaches it (RSZ-3006).
set clock_insts {}
set clock_nets {}
foreach inst [$block getInsts] {
  set tree [expr {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]}]
  if {$tree} {
    lappend clock_insts $inst
  }
  if {$tree || [[$inst getMaster] getName] eq $clock_gate_cell} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach port {dec_clk hclk} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
set clock_nets [lsort -unique $clock_nets]
# Mark them in the database, since names with escaped brackets do not match in get_cells.
foreach inst $clock_insts {
  $inst setDoNotTouch 1
}
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "repair $round: [llength $clock_insts] clock cells and [llength $clock_nets] clock nets held"

# Lock every placed cell, so that only new and resized cells move in legalization.
set before_pins [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked [$inst getName]
  }
}

# Repair slew and capacitance, then setup, then hold, on the extracted wires. The router
# takes the changed nets in the same pass.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -match_cell_footprint

# Legalize the new and resized cells around the locked ones.
# Buffers that the repair removed are gone from the block, so cells are found by name.
set resized {}
set held {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    lappend resized $name
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of each net whose pins changed or moved.
set after_cells [cell_states]
set touched [cell_changes $before_cells $after_cells]
set after_pins [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after_pins $name]} continue
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [dict get $after_pins $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "repair $round: [dict size $touched] cells changed, [llength $resized] resized, $rerouted nets to route again"

# Clear every stored signal wire and route the whole block again from its guides. Routing only
# the changed nets among the stored wires failed twice here: the router reads points with their
# own extension back as diagonal segments (DRT-1010, on about one net in thirty, touched or not),
# and with those nets cleared it laid new wires over the stored ones (594,711 violations in the
# first pass). A full route from the guides takes about 20 minutes.
proc clear_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "repair: cleared the wires of $cleared nets"
}

# Route in detail. Should the router stop on a pin that it cannot reach (DRT-1231), route again.
proc route_detail {} {
  global work
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    clear_wires
    set failed [catch {tee -variable route_log [list detailed_route -droute_end_iter 40 \
      -output_drc $work.drt_violations.rpt -verbose 1]} message]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $route_log]} {
      error "repair: detailed route failed: $message"
    }
  }
  error "repair: detailed route failed twice"
}

# Route the changed nets globally, and repair antennas with diodes on the global routes, as
# the base flow does before its detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file $work.congestion.rpt
clear_wires
repair_antennas sg13g2_antennanp -iterations 3 -diode_only -allow_congestion
check_placement -verbose
route_detail

# check antennas on the routed wires
tee -variable antenna_log [list check_antennas -report_file $work.antennas.rpt]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
puts "repair $round: $antenna_nets nets break the antenna rules"

# count the router's markers
set markers 0
if {[file exists $work.drt_violations.rpt]} {
  set file [open $work.drt_violations.rpt]
  foreach line [split [read $file] \n] {
    if {[string match violation* $line]} {
      incr markers
    }
  }
  close $file
}

# Fill and connect supplies. global_connect skips cells marked dont-touch.
if {$filled} {
  filler_placement $fill_cells
}
foreach inst $clock_insts {
  $inst setDoNotTouch 0
}
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 0
}
global_connect
write_db $output

# time the result on its new wires
extract_corners $work.after
report_corner_slack $work.slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $work.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $work.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work.drv.rpt
lassign [timing_figures] setup_worst setup_total setup_failing hold_slow hold_fast

# Count touched cells in this round and since the start.
set final_cells [cell_states]
set round_touched [dict size [cell_changes $before_cells $final_cells]]
set total_touched [dict size [cell_changes $start $final_cells]]
set percent [expr {100.0 * $total_touched / $counted}]
set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]

# Append the round to the table, with a heading for a new table.
if {![file exists $table]} {
  set file [open $table w]
  puts $file [format "%-8s %6s %9s %10s %7s %10s %10s %8s %8s %7s %8s %7s %8s" round period setup_ns tns_ns failing \
    hold_slow hold_fast touched total percent antenna markers minutes]
  close $file
}
set row [format "%-8s %6s %9.3f %10.1f %7d %10.3f %10.3f %8d %8d %7.2f %8d %7d %8.1f" $round $::env(DEC_CLK_PERIOD) \
  $setup_worst $setup_total $setup_failing $hold_slow $hold_fast $round_touched $total_touched $percent \
  $antenna_nets $markers $minutes]
set file [open $table a]
puts $file $row
close $file
puts "repair $round: $row"

# write the views of the round
write_def $work.def
write_verilog -remove_cells $fill_cells $work.v
puts "repair $round: wrote $output after [format %.1f $minutes] minutes"
