# Floorplan and scan targets of sctcm_dec
source [file dirname [info script]]/settings.tcl
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# targets of the plan
set target_aspect 1.5
set target_utilization 0.52
set target_halo_x 40.0
set target_halo_y 20.0
set target_mouths 2
set target_channel_blockages 2

# check the flow's settings
if {$aspect_ratio != $target_aspect} {
  fail "aspect_ratio is $aspect_ratio, not $target_aspect"
}
if {$utilization != $target_utilization} {
  fail "utilization is $utilization, not $target_utilization"
}
if {$halo_x < $target_halo_x} {
  fail "east and west halo is $halo_x um, under $target_halo_x"
}
dict for {kind width} $halo_y {
  if {$width < $target_halo_y} {
    fail "north and south halo of the $kind banks is $width um, under $target_halo_y"
  }
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [concat $signal_layers $pin_layer_vertical $pin_layer_horizontal] {
  if {$layer ni $layers} {
    fail "signal layer $layer is not one of Metal1 to Metal5"
  }
}
pass "settings: aspect $aspect_ratio, utilization $utilization, halo $halo_x um east and west, [join [dict values $halo_y] /] um north and south, layers [join $signal_layers -]"

# Measure the starting utilization on the floorplan database, before scan and repair.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start [expr {$used / (double([$core dx]) * [$core dy])}]
if {$start > $target_utilization || $start < $target_utilization - 0.01} {
  fail [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
} else {
  pass [format "starting utilization %.2f%%" [expr {100 * $start}]]
}

# load the placed database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set um [expr {double([$block getDbUnitsPerMicron])}]

# check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.001} {
  fail [format "die aspect %.4f, target %.1f" $aspect $target_aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" [expr {[$die dx] / $um}] [expr {[$die dy] / $um}] $aspect]
}

# check macro orientation and keep-outs
set before $failures
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] is [$inst getOrient]"
  }
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL"} {
    fail "[$inst getName] has no halo"
    continue
  }
  foreach side {west south east north} width [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] {
    set target [expr {$side in {west east} ? $target_halo_x : $target_halo_y}]
    if {$width < round($target * $um)} {
      fail "[$inst getName] has a $side halo of [expr {$width / $um}] um, under $target"
    }
  }
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - [$halo_box xMin]}] [expr {[$box yMin] - [$halo_box yMin]}] \
    [expr {[$box xMax] + [$halo_box xMax]}] [expr {[$box yMax] + [$halo_box yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
if {$macros != 14} {
  fail "$macros macros, expected 14"
}
if {$soft < $target_mouths} {
  fail "$soft soft blockages in channel mouths, expected $target_mouths"
}
if {$hard < $target_channel_blockages} {
  fail "$hard hard blockages, expected one in each symbol channel"
}
if {$failures == $before} {
  pass "$macros macros R0 or MX with keep-outs, $soft soft and $hard hard blockages"
}

# check pin sides
set sides_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pin_side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $pin_side
      }
    }
  }
  set box [$bterm getBBox]
  set pin [lindex [$bterm getBPins] 0]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  if {[$layer getName] ni $layers} {
    fail "$name is on [$layer getName]"
    set sides_ok 0
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    west { set found [expr {[$box xMin] == [$die xMin]}] }
    east { set found [expr {[$box xMax] == [$die xMax]}] }
    north { set found [expr {[$box yMax] == [$die yMax]}] }
    south { set found [expr {[$box yMin] == [$die yMin]}] }
    corner { set found [expr {[$box yMin] == [$die yMin] && $x - [$die xMin] < 0.05 * [$die dx]}] }
    default { set found 0 }
  }
  if {!$found} {
    fail "$name is not on its side ($side)"
    set sides_ok 0
  }
}
if {$sides_ok} {
  pass "every pin on its side, on Metal1 to Metal5"
}

# Check that every flop is a scan flop on a chain from scan_in to scan_out. Spare flops are
# on no chain until a metal fix uses them (plan, Spare cells).
set before $failures
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    fail "[$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  lappend flops $inst
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Step back from a net through the buffers and delay cells that repair adds.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}
set chained [dict create]
set chains [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set length 0
  # step through the port buffer and the scan_mode gate at the chain's end
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL" || [[$gate findITerm X] getNet] ne $net} {
    fail "scan_out\[$chain\] is not driven by its scan_mode gate"
  } else {
    if {[[$gate findITerm B] getNet] ne [[$block findBTerm scan_mode] getNet]} {
      fail "scan_out_gate_$chain is not enabled by scan_mode"
    }
    set net [through_buffers [[$gate findITerm A] getNet]]
  }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      break
    }
    dict set chained [$driver getName] $chain
    incr length
    if {[through_buffers [[$driver findITerm SCE] getNet]] ne $scan_enable} {
      fail "[$driver getName] has SCE off scan_en"
    }
    set net [[$driver findITerm SCD] getNet]
    if {$net eq "NULL"} {
      break
    }
    set net [through_buffers $net]
  }
  if {$net eq "NULL"} {
    fail "chain $chain is broken at [$driver getName]"
  } elseif {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  puts "check_floorplan: chain $chain, $length flops"
}
set loose [expr {[llength $flops] - [dict size $chained]}]
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
} elseif {$failures == $before} {
  pass "[llength $flops] flops, every one a scan flop on one of $chains chains, and $spare_flops spare flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
