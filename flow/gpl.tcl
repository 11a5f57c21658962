# Global placement of sctcm_dec
source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_OUT)/4_pdn.odb
set block [ord::get_db_block]

# Set the target density a margin above the cells' share of the free rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "gpl: cells fill %.1f%% of the free rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Find the rows once, by their lower edge, for the pin-side placement below.
set dbu [$block getDbUnitsPerMicron]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set taken [dict create]

# Put a cell in the free row nearest to y (in the given direction, +1 up or -1 down), as close
# to x as that row allows. Cells put here stay fixed (FIRM) until global placement has run.
proc put_near {inst x y direction {spread 2}} {
  global row_spans row_ys taken
  set width [[$inst getMaster] getWidth]
  set candidates [lsort -integer -index 0 [lmap row_y $row_ys {
    if {($row_y - $y) * $direction < -3780} continue
    list [expr {abs($row_y - $y)}] $row_y
  }]]
  foreach candidate $candidates {
    set row_y [lindex $candidate 1]
    foreach span [dict get $row_spans $row_y] {
      lassign $span x0 x1
      set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      set tries [list $x]
      for {set step 1} {$step <= $spread} {incr step} {
        lappend tries [expr {$x - 2 * $step * $width}] [expr {$x + 2 * $step * $width}]
      }
      foreach try $tries {
        set left [expr {$x0 + (($try - $x0) / 480) * 480}]
        if {$left < $x0 || $left + $width > $x1} continue
        set free 1
        foreach interval $used {
          lassign $interval used0 used1
          if {$left < $used1 && $used0 < $left + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          return 1
        }
      }
    }
  }
  return 0
}

# Place every SRAM capture flop beside the data output that it captures, on the pin side of
# the macro just outside its halo, as the plan has it. Left to the placer in pass 2, window
# bank outputs drove up to 210 fF against their 64 fF limit. In the split arrangement the
# placer keeps them close on its own (trial tcap: read paths 0.05 ns worse at global route).
# Place every register that drives an SRAM input and nothing else beside that input too: a
# register left to the placer drove symbol bank 7's A_MEN through a buf_2 500 um away, at
# 0.622 ns against the pin's 0.595 ns slew limit (pass 34).
set pinned {}
set launch_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set halo [$macro getHalo]
  foreach iterm [$macro getITerms] {
    if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - [$halo yMin] - 3780}]
      set direction -1
    } else {
      set y [expr {[$box yMax] + [$halo yMax]}]
      set direction 1
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set flop [$load getInst]
        if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D"} continue
        if {![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
        if {[put_near $flop $pin_x $y $direction]} {
          lappend pinned $flop
        }
      }
    } elseif {[$iterm isInputSignal] && [llength [$net getITerms]] == 2} {
      foreach driver [$net getITerms] {
        set flop [$driver getInst]
        if {![$driver isOutputSignal] || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
        if {[$flop getPlacementStatus] eq "FIRM"} continue
        if {[put_near $flop $pin_x $y $direction]} {
          lappend pinned $flop
          incr launch_count
        }
      }
    }
  }
}
puts "gpl: [expr {[llength $pinned] - $launch_count}] SRAM capture flops and $launch_count launch flops placed at their macros' pins"

# Place the registers on the ports beside their pins: flops that take an input port directly
# and flops that drive an output port directly. Left to the placer (trial tport), the out_
# registers lay up to 1,674 um from their east pins, and the output paths' slack fell from
# 4.0 to 2.0 ns at global route.
set port_flops 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set direction [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1}]
  set x [expr {min(max($x, [$core xMin] + 20 * $dbu), [$core xMax] - 40 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 4 * $dbu), [$core yMax] - 8 * $dbu)}]
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    if {!(([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q"))} continue
    if {[$flop getPlacementStatus] eq "FIRM"} continue
    if {[put_near $flop $x $y $direction]} {
      lappend pinned $flop
      incr port_flops
    }
  }
}
puts "gpl: $port_flops port registers placed beside their pins"

# place globally
global_placement -routability_driven -timing_driven -density $density

# Release the pin-side cells to the legalizer.
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Follow a net through buffers, inverters and clock gates back to the port that drives it.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

# Sort instances along a snake through horizontal strips, so that neighbours in the list
# are neighbours on the die.
proc snake_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# group scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [source_port [[pin_of $inst CLK] getNet]]
  if {$port eq ""} {
    error "gpl: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
set total 0
dict for {port insts} $domains {
  puts "gpl: [llength $insts] scan flops on $port"
  incr total [llength $insts]
}

# check the domains against the planned chains
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
  error "gpl: flops on [dict keys $domains], chains planned for [dict keys $scan_chains]"
}

# A flop whose data comes from a flop of another domain is a synchronizer's first stage.
proc first_stage {inst domain_of} {
  set net [[pin_of $inst D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domain_of [$driver getName]]} {
      return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
    }
  }
  return 0
}
set domain_of [dict create]
dict for {port insts} $domains {
  foreach inst $insts {
    dict set domain_of [$inst getName] $port
  }
}

# stitch chains by location
set strip [expr {50 * [$block getDbUnitsPerMicron]}]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain 0
dict for {port count} $scan_chains {
  set ordered [snake_order [dict get $domains $port] $strip]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    # Never end a chain on a synchronizer's first stage.
    if {[first_stage [lindex $members end] $domain_of]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [pin_of $inst SCE] connect $scan_enable
      [pin_of $inst SCD] connect $previous
      set q [pin_of $inst Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }
    # Gate the chain's end with scan_mode, so that scan_out is 0 in functional use. The last
    # flop of a chain usually holds data that reset does not set, and an unknown output after
    # reset is not allowed.
    set last [lindex $members end]
    # Put the gate at its scan_out pin, so that it drives the port over a short wire.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$chain"]
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    put_near $gate [$pin xMin] [expr {[[$block getCoreArea] yMin]}] 1
    $gate setPlacementStatus PLACED
    [pin_of $gate A] connect $previous
    [pin_of $gate B] connect $scan_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [pin_of $gate X] connect $gated
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $gated
    puts "gpl: chain $chain on $port, [llength $members] flops"
    incr chain
  }
}

# Share each tie cell among up to eight loads that lie within reach of the first, in snake order.
set strip [expr {50 * [$block getDbUnitsPerMicron]}]
set reach [expr {$tie_reach * [$block getDbUnitsPerMicron]}]
set tie_count 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master [$tie getMaster]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
    continue
  }
  set ports [$net getBTerms]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list [expr {$y / $strip}] [expr {($y / $strip) % 2 ? -$x : $x}] $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item - - x y iterm
    if {[llength $group] == $tie_fanout || ([llength $group] > 0 && abs($x - $first_x) + abs($y - $first_y) > $reach)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set first_x $x
      set first_y $y
    }
    lappend group [list $x $y $iterm]
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  foreach group $groups {
    set new [odb::dbInst_create $block $master "tie_[incr tie_count]"]
    set new_net [odb::dbNet_create $block "tie_net_$tie_count"]
    [$new findITerm [[$output getMTerm] getName]] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $new_net
      incr sum_x $x
      incr sum_y $y
    }
    $new setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $new setPlacementStatus PLACED
  }
  if {[llength $ports] == 0} {
    $output disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "gpl: $tie_count shared tie cells"
global_connect

save_stage 5_1_gpl
