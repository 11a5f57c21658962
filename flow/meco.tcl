# Metal-only ECO of sctcm_dec to revision B
source [file dirname [info script]]/load.tcl
source $flow_dir/repair_round.tcl
set ::clock_tree_built 1
load_stage $::env(MECO_BASE)
set out $::env(MECO_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision B's two changes, as gates on spare cells. Each gate is a name, a spare cell kind
# and its inputs in pin order. An input is a net found below, or an earlier gate of the same
# patch. The last gate of a patch takes the place of the old net at the patch's sink.
#
# sof: a sym_sof on the symbol after the one that opened the frame no longer counts, so the
# event register takes its old input and not (sym_sof and count_q == 1).
# id: ID reads 0x5C7D_0101, so hrdata[0] is also 1 when the read data phase selects ID
# (read_q and index_q == 0).
set patches {
  sof {
    high   nor4_1  {count_q[9] count_q[8] count_q[7] count_q[6]}
    middle nor4_1  {count_q[5] count_q[4] count_q[3] count_q[2]}
    low    inv_1   {count_q[0]}
    one    nor2_1  {count_q[1] low}
    keep   nand4_1 {high middle one sym_sof}
    event  and2_1  {old keep}
  }
  id {
    index  nor3_1  {index_q[2] index_q[1] index_q[0]}
    select and2_1  {index read_q}
    data   or2_1   {old select}
  }
}

proc plain {name} {
  string map {\\ ""} $name
}

proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] eq "${name}_reg"} {
      return $inst
    }
  }
  error "meco: no register $name"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "meco: [$inst getName] drives no net"
}

# The net behind an input port's buffer
proc buffered_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "meco: port $port does not feed one buffer"
  }
  output_net [[lindex $loads 0] getInst]
}

# Find the nets and sinks of each patch.
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  dict set nets sof "count_q\[$bit\]" [output_net [find_register "u_writer.count_q\[$bit\]"]]
}
dict set nets sof sym_sof [buffered_input sym_sof]
dict set sinks sof [[find_register ev_sof_error] findITerm D]
foreach bit {0 1 2} {
  dict set nets id "index_q\[$bit\]" [output_net [find_register "u_ahb_regs.index_q\[$bit\]"]]
}
dict set nets id read_q [output_net [find_register u_ahb_regs.read_q]]
set port_net [[$block findBTerm {hrdata[0]}] getNet]
set port_buffer [[lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
dict set sinks id [$port_buffer findITerm A]
foreach patch [dict keys $patches] {
  dict set nets $patch old [[dict get $sinks $patch] getNet]
}

# A spare is free while its inputs, the clock aside, are on its cluster's tie nets and its
# output drives nothing (checks/spare_list.tcl uses the same rule).
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_*_tie* [$net getName]]} {
      return 0
    }
    if {[$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        ![string match spare_*_tie* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_points {net} {
  lmap iterm [$net getITerms] {inst_xy [$iterm getInst]}
}

# Take the free spare of a kind nearest to a point.
proc take_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_.*_${kind}_\\d+$" [$inst getName]]} continue
    if {![spare_free $inst]} continue
    lassign [inst_xy $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "meco: no free spare $kind"
  }
  return $best
}

# Start the global router from the stored guides, so that only the changed nets move.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Map each gate to the nearest free spare of its kind, seen from the cells that drive its
# inputs and, for the last gate, the sink. Then move the inputs from the tie nets to the
# patch's nets and give each output a new net.
set touched {}
set report [open $out/meco.rpt w]
puts $report [format "%-6s %-7s %-8s %-44s %s" patch gate kind spare inputs]
dict for {patch gates} $patches {
  set outputs [dict create]
  set gate_names [lmap {name kind inputs} $gates {set name}]
  foreach {name kind inputs} $gates {
    set input_nets {}
    foreach input $inputs {
      if {[dict exists $outputs $input]} {
        lappend input_nets [dict get $outputs $input]
      } else {
        lappend input_nets [dict get $nets $patch $input]
      }
    }
    set points {}
    foreach net $input_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [inst_xy [$iterm getInst]]
        }
      }
    }
    set last [expr {$name eq [lindex $gate_names end]}]
    if {$last} {
      lappend points [inst_xy [[dict get $sinks $patch] getInst]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set spare [take_spare $kind $x $y]

    # Rewire the spare's inputs in pin order.
    set pins [lsort [lmap iterm [$spare getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
    if {[llength $pins] != [llength $input_nets]} {
      error "meco: $kind has pins $pins for inputs $inputs"
    }
    $spare setDoNotTouch 0
    foreach pin $pins net $input_nets {
      set iterm [$spare findITerm $pin]
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      lappend touched $tie $net
    }
    set output [odb::dbNet_create $block meco_${patch}_$name]
    [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $output
    dict set outputs $name $output
    lappend touched $output
    puts $report [format "%-6s %-7s %-8s %-44s %s" $patch $name $kind [plain [$spare getName]] $inputs]
  }

  # Move the sink from the old net to the patch's output.
  set sink [dict get $sinks $patch]
  lappend touched [$sink getNet]
  $sink disconnect
  $sink connect [dict get $outputs [lindex $gate_names end]]
}

# Clear the wires of every net whose pins changed, and route them again, globally on the
# stored guides and then in detail. The router cannot read back the wires of the clock trunk's
# nets, which carry a non-default rule: it leaves pins of clock_worker_0_drive_net and
# clock_trunk_2_net unvisited and stops (DRT-0206), so those 14 nets are routed again too.
set touched [lsort -unique $touched]
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk $net
  }
}
puts $report "trunk nets routed again: [llength $trunk]"
foreach net [lsort -unique [concat $touched $trunk]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/meco.congestion.rpt
route_detail $out/meco.drt_violations.rpt
set antenna [antenna_nets $out/meco.antennas_0.rpt]

# Read the gate pins over the antenna ratio, with their nets, from the checker's report.
proc antenna_pins {file} {
  set found [dict create]
  set net ""
  set pin ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s*(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      dict set found $pin $net
    }
  }
  close $channel
  return $found
}

# Join a spare diode to each net over the ratio, beside the gate that breaks it, and route
# that net again. A metal fix cannot add a diode, so the clusters carry two.
for {set round 1} {$round <= 2 && $antenna > 0} {incr round} {
  global_route -start_incremental -allow_congestion
  set repaired {}
  dict for {pin name} [antenna_pins $out/meco.antennas_[expr {$round - 1}].rpt] {
    set net [$block findNet $name]
    set gate [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$net eq "NULL" || $gate eq "NULL"} {
      error "meco: cannot find $name or the cell of $pin"
    }
    set diode [take_spare antennanp {*}[inst_xy $gate]]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    lappend repaired $net
    lappend touched $net
    puts $report [format "%-6s %-7s %-8s %-44s %s" antenna $round antennanp [plain [$diode getName]] [plain $name]]
  }
  foreach net [lsort -unique $repaired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  route_detail $out/meco.drt_violations.rpt
  set antenna [antenna_nets $out/meco.antennas_$round.rpt]
}
set touched [lsort -unique $touched]
set markers [router_markers $out/meco.drt_violations.rpt]
global_connect

# Count the signal nets left without wires. The router reports an open net only as a warning
# (DRT-0206), and a net routed in an earlier session can lose its wires in a later one.
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [plain [$net getName]]
  }
}
puts $report "nets with new pins: [llength $touched]"
puts $report "router markers: $markers"
puts $report "antenna nets: $antenna"
puts $report "nets without wires: [llength $open] [lrange $open 0 9]"
puts "meco: [llength $touched] nets with new pins, $markers router markers, $antenna antenna nets, [llength $open] nets without wires"
if {$markers > 0 || $antenna > 0 || [llength $open] > 0} {
  close $report
  error "meco: the patch did not route clean"
}

# write the database, layout and netlist, then time them
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
set figures [extract_outside $out/final.odb $out/final]
set timing [format "setup %.3f ns, hold %.3f ns slow and %.3f ns fast" [dict get $figures setup_ns] \
  [dict get $figures hold_slow] [dict get $figures hold_fast]]
puts $report "timing at $::env(DEC_CLK_PERIOD) ns: $timing"
close $report
puts "meco: $timing"
if {[dict get $figures setup_ns] < 0 || [dict get $figures hold_slow] < 0 || [dict get $figures hold_fast] < 0} {
  error "meco: timing missed after the patch"
}
if {[limit_pins $figures] > 0} {
  error "meco: [dict get $figures slew_pins] slew and [dict get $figures capacitance_pins] capacitance pins over their limits after the patch"
}
