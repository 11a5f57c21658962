# Clock wiring kept through an ECO
set base_path $::env(CLOCK_WIRES_BASE)
set eco_path $::env(CLOCK_WIRES_ECO)
set clock_gate_cell sg13g2_slgcp_1
set margin_um 2.0

# Stop where the check cannot run. A judged miss ends with its own verdict below.
proc fail {message} {
  puts "clock_wires: FAIL, cannot check: $message"
  exit 2
}

proc clock_tree_cell {inst} {
  expr {[string match clock_* [$inst getName]] || [string match clkbuf_* [$inst getName]]}
}

# Read the clock nets of one database: the clock ports' nets and every net that a clock
# buffer, inverter or clock gate drives. Each net gets its wire shapes, in sorted order, and
# the master, place and orientation of each cell on it with the box of its pin. The path
# iterator returns segments and vias but not a wire's patch rectangles, so each patch is
# read from the wire's code: the point before it and its four offsets in the wire's data.
proc patches {wire} {
  set data_index {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend data_index $index
    }
  }
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 - 1 {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      4 {
        set point [$decoder getPoint]
      }
      5 {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      8 {
        set index [lindex $data_index [llength $rects]]
        if {$point eq {} || $index eq {}} {
          fail "patch rectangle without a point in [[$wire getNet] getName]"
        }
        lassign $point x y
        set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        lappend rects [list patch_$layer [expr {$x + [lindex $offsets 0]}] [expr {$y + [lindex $offsets 1]}] \
          [expr {$x + [lindex $offsets 2]}] [expr {$y + [lindex $offsets 3]}]]
      }
    }
  }
  if {[llength $rects] != [llength $data_index]} {
    fail "[llength $data_index] patch codes but [llength $rects] patches in [[$wire getNet] getName]"
  }
  return $rects
}

proc clock_wiring {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set nets {}
  foreach inst [$block getInsts] {
    if {![clock_tree_cell $inst] && [[$inst getMaster] getName] ne $::clock_gate_cell} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach port {dec_clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "$path has no port $port"
    }
    lappend nets [$bterm getNet]
  }
  set wiring [dict create]
  foreach net [lsort -unique $nets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set path_shape [odb::dbWirePathShape]
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [$shape getBox]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [$via getName]
          } else {
            set layer [[$shape getTechLayer] getName]
          }
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes {*}[patches $wire]
    }
    set sinks [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      lassign [$inst getLocation] x y
      dict set sinks [$inst getName]/[[$iterm getMTerm] getName] [list [[$inst getMaster] getName] $x $y \
        [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set wiring [$net getName] [dict create shapes [lsort -unique $shapes] sinks $sinks]
  }
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDatabase_destroy $db
  return [list $wiring $dbu]
}

proc touches {shape box grow} {
  lassign $shape layer x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  expr {$x1 <= $bx2 + $grow && $bx1 - $grow <= $x2 && $y1 <= $by2 + $grow && $by1 - $grow <= $y2}
}

puts "clock_wires: base $base_path"
lassign [clock_wiring $base_path] base dbu
puts "clock_wires: ECO $eco_path"
lassign [clock_wiring $eco_path] eco dbu
if {[dict size $base] < 3} {
  fail "the base has [dict size $base] clock nets"
}
set grow [expr {round($margin_um * $dbu)}]

# Compare each clock net. Shapes may differ only beside the pin of a sink that the ECO
# resized or moved, within the margin of that pin's box before or after.
set same 0
set at_sinks {}
set differing {}
foreach name [lsort -unique [concat [dict keys $base] [dict keys $eco]]] {
  if {![dict exists $base $name] || ![dict exists $eco $name]} {
    lappend differing "$name (in one database only)"
    continue
  }
  set before [dict get $base $name]
  set after [dict get $eco $name]
  if {[llength [dict get $before shapes]] == 0} {
    lappend differing "$name (no wires in the base)"
    continue
  }
  if {[dict get $before shapes] eq [dict get $after shapes]} {
    incr same
    continue
  }
  set boxes {}
  set changed {}
  dict for {pin state} [dict get $after sinks] {
    if {![dict exists $before sinks $pin]} continue
    set old [dict get $before sinks $pin]
    if {[lrange $old 0 3] ne [lrange $state 0 3]} {
      lappend changed $pin
      lappend boxes [lrange $old 4 7] [lrange $state 4 7]
    }
  }
  set stray 0
  set old_shapes [dict get $before shapes]
  set new_shapes [dict get $after shapes]
  foreach shape [concat $old_shapes $new_shapes] {
    if {$shape in $old_shapes && $shape in $new_shapes} continue
    set near 0
    foreach box $boxes {
      if {[touches $shape $box $grow]} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr stray
    }
  }
  if {$stray == 0} {
    lappend at_sinks "$name at [join $changed {, }]"
  } else {
    lappend differing "$name ($stray shapes away from any changed sink pin)"
  }
}

puts "clock_wires: [dict size $base] clock nets, $same identical"
foreach item $at_sinks {
  puts "clock_wires: differs only at a changed sink: $item"
}
foreach item [lrange $differing 0 19] {
  puts "clock_wires: differs: $item"
}
if {[llength $differing] > 0} {
  puts "clock_wires: failed ([llength $differing] of [dict size $base] clock nets differ from the base)"
  exit 1
}
puts "clock_wires: PASS, [dict size $base] clock nets, $same identical, [llength $at_sinks] differ only at changed sinks"
