# Timing repair rounds on routed wires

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

proc read_figures {file} {
  set channel [open $file]
  set figures [read $channel]
  close $channel
  return $figures
}

# Extract a routed database in a session of its own and return its figures. Extraction stays
# out of the routing session, because it changes the stored wires under the router.
proc extract_outside {database base} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_BASE) $base
  exec openroad -exit -no_init -no_splash -threads [thread_count] $::flow_dir/extract.tcl >& $base.log
  set figures [read_figures $base.figures]
  puts [format "extract %s: setup %.3f ns, TNS %.1f ns, %d endpoints, hold %.3f slow %.3f fast, %d slew and %d capacitance pins over" \
    [file tail $base] {*}[dict values $figures]]
  return $figures
}

# Count the pins over their slew or capacitance limit in a round's figures.
proc limit_pins {figures} {
  return [expr {[dict get $figures slew_pins] + [dict get $figures capacitance_pins]}]
}

# Check antennas on the routed wires and return the count of nets over the ratio.
proc antenna_nets {file} {
  tee -variable log [list check_antennas -report_file $file]
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "repair: no net count in the antenna check's output"
  }
  return $count
}

# Repair antennas with diodes or jumpers and route again, until none is left or the rounds run
# out. Each repair aims 20% under the limit, because the rerouted nets can break it again.
proc repair_antenna_rounds {base violations rounds} {
  set count [antenna_nets ${base}_0.rpt]
  puts "antennas: round 0, $count nets over the ratio"
  for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    check_placement -verbose
    route_detail $violations
    set count [antenna_nets ${base}_$round.rpt]
    puts "antennas: round $round, $count nets over the ratio"
  }
  return $count
}

proc route_detail {report} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  set cleared [clear_congested_guides]
  if {$cleared > 0} {
    puts "route: congestion mark cleared on $cleared guides"
  }
  detailed_route -droute_end_iter 40 -output_drc $report -verbose 1
}

# Clear the congestion mark of the stored guides. A routed round's global route can end over
# the adjusted capacity in a few gcells, and the detailed route takes those guides, but once the
# antenna repair had saved them again with the mark, the router refused them (DRT-0352, pass 30
# run again with the fix of GRT-0116). A round that leaves more router markers is dropped.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
    foreach guide $marked {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $term
      incr cleared
    }
  }
  return $cleared
}

# Count the router's markers in its last report.
proc router_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match violation* $line]} {
        incr markers
      }
    }
    close $file
  }
  return $markers
}

# Hold the clock tree as it is: its buffers and inverters and every net that they or the clock
# gates drive. The gates themselves stay free, because a dont-touch gate stops repair_design on
# the scan enable net that reaches it (RSZ-3006). The marks go in the database, since names
# with escaped brackets do not match in get_cells.
proc hold_clock_tree {hold} {
  set block [ord::get_db_block]
  set insts 0
  set nets {}
  foreach inst [$block getInsts] {
    set tree [expr {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]}]
    if {$tree} {
      $inst setDoNotTouch $hold
      incr insts
    }
    if {$tree || [[$inst getMaster] getName] eq $::clock_gate_cell} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach port {dec_clk hclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  foreach net [lsort -unique $nets] {
    $net setDoNotTouch $hold
  }
  return [list $insts [llength [lsort -unique $nets]]]
}

# Repair design rules, setup and hold. Setup is repaired by sizing, pin swaps and clones only: a
# new buffer is placed by its Steiner tree, which crosses the macro rows that the route has to
# go round (pass 19, round 1: a buffer north of window bank 0 driving a load 170 um south of it
# got 1,282 um of guides, and setup went from -2.017 to -6.242 ns).
proc repair_steps {hold_margin} {
  global routed_setup_margin routed_slew_margin routed_cap_margin
  repair_design -match_cell_footprint -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_buffering -match_cell_footprint
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -match_cell_footprint
}

# Legalize with a small vertical reach first, so that no cell jumps a macro row. Left free, the
# legalizer moved cells that the repair had sized up from the full alpha channel to the rows
# north of window bank 0, 170 um away but more than 1 mm by wire (pass 19, round 1 without new
# buffers: -2.017 to -5.798 ns). A sized-up cell that finds no room within the first reach
# goes back to its former size, and the legalizer tries again. A wider reach serves only if
# that finds no room either (pass 28's ECO: a flip-flop of worker 1's backward loop, sized up
# in its full symbol channel, moved 272 um at the wider reach).
proc legalize_near {before_cells} {
  set block [ord::get_db_block]
  foreach reach {{200 20} {400 40}} {
    while {1} {
      if {![catch {tee -variable log [list detailed_placement -max_displacement $reach]} message]} {
        puts "legalize: within $reach um"
        return
      }
      puts "legalize: no room within $reach um ($message)"

      # Return the sized-up cells that found no room to their former size.
      set restored 0
      foreach {line name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $log] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $before_cells $name]} continue
        set former [lindex [dict get $before_cells $name] 0]
        if {[[$inst getMaster] getName] ne $former} {
          $inst swapMaster [[ord::get_db] findMaster $former]
          puts "legalize: $name back to $former"
          incr restored
        }
      }
      if {$restored == 0} break
    }
  }
  detailed_placement
}

# One round, in a session of its own: time the routed wires, repair design rules, setup and
# hold with the clock tree held, legalize only the new and resized cells, route the changed nets
# globally on top of the stored guides, then route every signal in detail again and repair
# antennas. Returns the figures after the round and the cells that it touched.
# The router misreads the wires of a database that it reads back (DRT-1010 on stored points with
# their own extension, then DRT-0206 on nets that it leaves open), and routing only the changed
# nets after a first detailed route in the same session crashed in pin access (pass 14, signal
# 11 in FlexPA). So each round clears every signal wire and is the only detailed route of its
# session. The guides stay, because a fresh global route of the whole block moved worker 0's
# alpha_relative inputs onto new detours (pass 15, round 1: -2.017 to -7.141 ns).
proc repair_round {label base {route incremental}} {
  global signal_layers layer_adjustment routed_setup_margin hold_margin
  set block [ord::get_db_block]

  # Time the input.
  write_db $base.input.odb
  set figures [extract_outside $base.input.odb $base.before]
  if {[dict get $figures setup_ns] >= $routed_setup_margin && [dict get $figures hold_slow] >= 0 &&
      [dict get $figures hold_fast] >= 0 && [limit_pins $figures] == 0} {
    puts "$label: timing and limits met on the input, nothing to repair"
    return [dict merge $figures [dict create touched 0 antenna 0 markers 0 changed {}]]
  }

  # Start the global router from the stored guides, so that it reroutes only the nets that
  # the repair changes. The nets that the repair changes are timed on their new global routes,
  # which go round the macros as the detailed route will. On Steiner wires (pass 18) the repair
  # put buffers on both sides of window bank 0 and the round went from -2.017 to -6.125 ns.
  # With route set to full, the whole block is first routed globally afresh, wires and guides
  # cleared, and the changed nets are timed on that route. Changed nets are never timed on
  # placement estimates: pass 31's ECO round did so after RSZ-0074, removed a buffer whose
  # merged net then went round a macro row, and lost 0.36 ns.
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$route ne "incremental"} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
    global_route -allow_congestion -congestion_iterations 40 -congestion_report_file $base.congestion_before.rpt
  }
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  foreach corner $::corners {
    read_spef -corner $corner $base.before.$corner.spef
  }

  lassign [hold_clock_tree 1] clock_insts clock_nets
  puts "$label: $clock_insts clock cells and $clock_nets clock nets held"

  # Lock every placed cell, so that only new and resized cells move in legalization.
  set before_cells [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName]
    }
  }

  # Repair on the extracted wires. If the global route of a changed net misses one of its pins,
  # the repair stops (RSZ-0074 on the routed base of the 8.5 ns ECO, where cells had moved into
  # the next gcell after their nets were routed), and the round fails. The ECO then runs it
  # again with the full route. The base's round keeps its hold margin: a margin of 0.1 ns there
  # took 129 hold buffers into the pin channels, the legalizer moved them out of reach, and the
  # incremental global route ended congested (pass 26, GRT-0116).
  repair_steps $::hold_margin

  # Legalize the new and resized cells around the locked ones. Buffers that the repair
  # removed are gone from the block, so cells are found by name.
  set held {}
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  legalize_near $before_cells
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  hold_clock_tree 0
  set touched [cell_changes $before_cells [cell_states]]
  puts "$label: [dict size $touched] cells changed"

  # Route the changed nets globally and clear every signal wire for the detailed route. For a
  # global route of the whole block the wires and the stored guides went first, above: with the
  # routed wires in place the global router wrote no guides, and the detailed route followed the
  # old ones (pass 22, ECO round 1: 45 Metal5 shorts against the grid over symbol bank 4).
  # Each global_route call sets the congestion switch again, so the end of the incremental
  # route allows congestion too. Without it the update stopped on a few congested gcells after
  # the legalizer had moved 390 cells (release run of c1c7574, GRT-0116), and the detailed route
  # below takes such overflow as it does after the base's global route.
  global_route -end_incremental -allow_congestion -congestion_report_file $base.congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_detail $base.drt_violations.rpt
  set antenna [repair_antenna_rounds $base.antennas $base.drt_violations.rpt 4]
  set markers [router_markers $base.drt_violations.rpt]
  global_connect

  # time the result
  write_db $base.output.odb
  set figures [extract_outside $base.output.odb $base.after]
  set touched [cell_changes $before_cells [cell_states]]
  return [dict merge $figures [dict create touched [dict size $touched] antenna $antenna markers $markers \
    changed [dict keys $touched]]]
}

# Run one round in a session of its own on a routed database and return its figures. The
# round's database is base.output.odb. A file of cell records, if given, is the reference
# that the round also counts its changes against (total).
proc repair_round_outside {label database base {reference ""} {route incremental}} {
  set ::env(ROUND_ROUTE) $route
  set ::env(ROUND_LABEL) $label
  set ::env(ROUND_DB) $database
  set ::env(ROUND_BASE) $base
  set ::env(ROUND_REFERENCE) $reference
  exec openroad -exit -no_init -no_splash -threads [thread_count] $::flow_dir/round.tcl >& $base.log
  set figures [read_figures $base.figures]
  return $figures
}
