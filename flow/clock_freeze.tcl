# Clock wires held through a reroute

# Find the clock nets: the clock ports' nets and every net that a clock buffer, inverter or
# clock gate drives. checks/clock_wires.tcl finds them by the same rule.
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_* $name] && ![string match clkbuf_* $name] &&
        [[$inst getMaster] getName] ne $::clock_gate_cell} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach port {dec_clk hclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  return [lsort -unique $nets]
}

proc net_pin_names {net} {
  set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Write a fixed copy of a stored wire on a net, path by path and point by point, so that the
# router reads the same segments, vias and patches, with the same end points, as from the
# wire itself. A patch's four offsets are read from the wire's data, because the decoder's
# rectangle call cannot be used from Tcl. The copy leaves out the trunk's rule, because the
# router reads every stored segment at the default width anyway. So the router does not see
# the trunk's full 0.40 um width, and sign-off's DRC judges the spacing to it.
proc write_fixed_copy {net wire} {
  set patch_codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patch_codes $index
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire

  # Copy by decoder code: 0 path, 4 point, 5 point with extension, 6 and 7 via, 8 patch, 9 to
  # 11 pin and rule marks, which the copy does not need, and 12 end.
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 {
        $encoder newPath [$decoder getLayer] FIXED
      }
      4 {
        $encoder addPoint {*}[$decoder getPoint]
      }
      5 {
        $encoder addPoint {*}[$decoder getPoint_ext]
      }
      6 {
        $encoder addVia [$decoder getVia]
      }
      7 {
        $encoder addTechVia [$decoder getTechVia]
      }
      8 {
        set index [lindex $patch_codes 0]
        set patch_codes [lrange $patch_codes 1 end]
        $encoder addRect {*}[lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      }
      9 - 10 - 11 {
      }
      default {
        error "clock wires: code $code in the wire of [$net getName] cannot be copied"
      }
    }
  }
  $encoder end
}

# Take the routed wire of every clock net aside and give the net a fixed copy, so that the
# router neither rips it up nor routes it, and lock every cell on a clock net, so that no
# diode or legalization moves a pin under a held wire. The wires taken aside belong to no net
# while they are held, and the router warns of each (ODB-0062), so that warning is off.
proc hold_clock_wires {} {
  suppress_message ODB 62
  set ::clock_wire_hold [dict create]
  set ::clock_cell_status [dict create]
  foreach net [clock_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire detach
    write_fixed_copy $net $wire
    dict set ::clock_wire_hold [$net getName] [list $wire [net_pin_names $net]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $::clock_cell_status $name]} {
        dict set ::clock_cell_status $name [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
          [box_list [$inst getBBox]] {}]
        $inst setPlacementStatus LOCKED
      }
      set state [dict get $::clock_cell_status $name]
      lset state 3 end+1 [list [[$iterm getMTerm] getName] [box_list [$iterm getBBox]]]
      dict set ::clock_cell_status $name $state
    }
  }
  puts "clock wires: [dict size $::clock_wire_hold] nets held as fixed copies, [dict size $::clock_cell_status] cells locked"
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Size back every cell on a held clock net that the repair resized, unless the new cell has
# the same outline and the same clock pin, on which the held wire still lands.
proc keep_clock_pins {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name state} $::clock_cell_status {
    lassign $state status master outline pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
    set same [expr {[box_list [$inst getBBox]] eq $outline}]
    foreach pin $pins {
      lassign $pin mterm box
      set iterm [$inst findITerm $mterm]
      if {$iterm eq "NULL" || [box_list [$iterm getBBox]] ne $box} {
        set same 0
      }
    }
    if {$same} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "clock wires: $name back to $master, its clock pin would move"
    incr restored
  }
  return $restored
}

# Write the fixed copy again on each held net whose wire a global route has cleared.
proc renew_clock_copies {} {
  if {![info exists ::clock_wire_hold]} return
  set renewed 0
  set block [ord::get_db_block]
  dict for {name held} $::clock_wire_hold {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      write_fixed_copy $net [lindex $held 0]
      incr renewed
    }
  }
  if {$renewed > 0} {
    puts "clock wires: fixed copies written again on $renewed nets"
  }
}

# Give every held net its own routed wire back and release the cells. A held net whose pins
# have changed would be left open by its old wire, so that stops the session.
proc release_clock_wires {} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name held} $::clock_wire_hold {
    lassign $held stored pins
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pin_names $net] ne $pins} {
      lappend changed $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $stored
    odb::dbWire_destroy $stored
  }
  if {$changed ne {}} {
    error "clock wires: pins changed on [llength $changed] held nets: [lrange $changed 0 9]"
  }
  dict for {name state} $::clock_cell_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $state 0]
    }
  }
  puts "clock wires: [dict size $::clock_wire_hold] nets given their own wires back"
  unset ::clock_wire_hold
  unsuppress_message ODB 62
}

# Write the fixed copies again before each detailed route of an ECO, since a global route
# clears the wires of the nets that it reroutes, clock nets among them (40 in one antenna
# repair of the trial round of pass 42's routed base).
proc route_detail {report} {
  renew_clock_copies
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  set cleared [clear_congested_guides]
  if {$cleared > 0} {
    puts "route: congestion mark cleared on $cleared guides"
  }
  detailed_route -droute_end_iter 40 -output_drc $report -verbose 1
}

# Collect the held clock shapes on Metal2, binned by 10 um in x, with the via pads' Metal2
# boxes.
proc clock_metal2_bins {} {
  set bins [dict create]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  dict for {name held} $::clock_wire_hold {
    $paths begin [lindex $held 0]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal2"} {
              lappend boxes [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
          lappend boxes [box_list [$shape getBox]]
        }
        foreach box $boxes {
          for {set column [expr {[lindex $box 0] / 10000}]} {$column <= [lindex $box 2] / 10000} {incr column} {
            dict lappend bins $column $box
          }
        }
      }
    }
  }
  return $bins
}

# Find the cells among those given whose pins a held clock wire covers on Metal2, so that no
# via from the pin can reach Metal2 at the spacing that the layer needs, or with partly set,
# whose pins a clock wire comes near at all. A hold buffer that
# the legalizer put under a clock wire got a via over the wire, and the router could not
# clear that short (trial round on pass 42's routed base, net addr_q[5] of symbol bank 0).
proc clock_covered_cells {names bins {partly 0}} {
  set block [ord::get_db_block]
  set reach [expr {[[[[ord::get_db] getTech] findLayer Metal2] getSpacing] + 145}]
  set covered {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL" || [dict exists $::clock_wire_hold [$net getName]]} continue
      lassign [box_list [$iterm getBBox]] x1 y1 x2 y2
      set blocked {}
      for {set column [expr {($x1 - $reach) / 10000}]} {$column <= ($x2 + $reach) / 10000} {incr column} {
        if {![dict exists $bins $column]} continue
        foreach box [dict get $bins $column] {
          lassign $box bx1 by1 bx2 by2
          if {$by2 + $reach <= $y1 || $y2 <= $by1 - $reach} continue
          lappend blocked [list [expr {$bx1 - $reach}] [expr {$bx2 + $reach}]]
        }
      }
      set free $x1
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span low high
        if {$low > $free} break
        set free [expr {max($free, $high)}]
      }
      if {$free >= $x2 || ($partly && [llength $blocked] > 0)} {
        lappend covered $name
        break
      }
    }
  }
  return [lsort -unique $covered]
}

# Move the new and resized cells off pins under held clock wires: block each such cell's
# place for the legalizer, legalize again, and repeat while any is left. The blockages stay
# until the end, or a cell goes back and forth between two covered places (trial round on
# pass 42's routed base).
proc clear_clock_covered {changed} {
  set block [ord::get_db_block]
  set bins [clock_metal2_bins]
  set blockages {}
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set covered [clock_covered_cells $changed $bins]
    puts "clock wires: [llength $covered] changed cells with a pin under a clock wire: [lrange $covered 0 9]"
    if {$covered eq {}} break
    foreach name $covered {
      set box [[$block findInst $name] getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[catch {detailed_placement -max_displacement {200 20}} message]} {
      puts "clock wires: legalization failed ($message)"
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $covered]
}

# One ECO round, as the routed round of the base (repair_round) but with every clock net's
# wire held as a fixed copy from the start to the end, the cells on clock nets locked, and
# the new and resized cells kept off pins under clock wires. The base's round is left as it
# is, so that the frozen base still builds from the same scripts.
proc frozen_clock_round {label base route} {
  global signal_layers layer_adjustment routed_setup_margin hold_margin
  set block [ord::get_db_block]

  # time the input
  write_db $base.input.odb
  set figures [extract_outside $base.input.odb $base.before]
  if {[dict get $figures setup_ns] >= $routed_setup_margin && [dict get $figures hold_slow] >= 0 &&
      [dict get $figures hold_fast] >= 0 && [limit_pins $figures] == 0} {
    puts "$label: timing and limits met on the input, nothing to repair"
    return [dict merge $figures [dict create touched 0 antenna 0 markers 0 changed {}]]
  }

  # Hold the clock wires, then route globally on the stored guides or afresh.
  hold_clock_wires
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
  lassign [hold_clock_tree 1] clock_cell_count clock_net_count
  puts "$label: $clock_cell_count clock cells and $clock_net_count clock nets held"

  # Repair with every other placed cell locked, and legalize the new and resized cells.
  set before_cells [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked [$inst getName]
    }
  }
  repair_steps $hold_margin
  keep_clock_pins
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
  set covered [clear_clock_covered [dict keys [cell_changes $before_cells [cell_states]]]]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  hold_clock_tree 0
  if {$covered > 0} {
    error "$label: $covered changed cells still have a pin under a clock wire"
  }
  set touched [cell_changes $before_cells [cell_states]]
  puts "$label: [dict size $touched] cells changed"

  # Route the changed nets globally, then every signal net but the clock nets in detail.
  global_route -end_incremental -allow_congestion -congestion_report_file $base.congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $::clock_wire_hold [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_detail $base.drt_violations.rpt
  set antenna [repair_antenna_rounds $base.antennas $base.drt_violations.rpt 4]
  set markers [router_markers $base.drt_violations.rpt]
  release_clock_wires
  global_connect

  # time the result
  write_db $base.output.odb
  set figures [extract_outside $base.output.odb $base.after]
  set touched [cell_changes $before_cells [cell_states]]
  return [dict merge $figures [dict create touched [dict size $touched] antenna $antenna markers $markers \
    changed [dict keys $touched]]]
}

# Run one ECO round in a session of its own, as repair_round_outside does for the base.
proc frozen_clock_round_outside {label database base reference route} {
  set ::env(ROUND_ROUTE) $route
  set ::env(ROUND_LABEL) $label
  set ::env(ROUND_DB) $database
  set ::env(ROUND_BASE) $base
  set ::env(ROUND_REFERENCE) $reference
  exec openroad -exit -no_init -no_splash -threads [thread_count] $::flow_dir/eco_round.tcl >& $base.log
  return [read_figures $base.figures]
}
