# Spare cells of sctcm_dec

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78

proc spare_um {value} {
  expr {$value / double($::dbu)}
}

# Collect the keep-outs: macros with their halos, and every placement blockage
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]] x0 y0 x1 y1
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [spare_um [$halo xMin]]}]
    set y0 [expr {$y0 - [spare_um [$halo yMin]]}]
    set x1 [expr {$x1 + [spare_um [$halo xMax]]}]
    set y1 [expr {$y1 + [spare_um [$halo yMax]]}]
  }
  lappend keep_outs [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# A box is free when it lies inside the core less the pin strips, touches no keep-out, and
# is not in a channel: a gap narrower than spare_channel between a keep-out above and one
# below it.
proc spare_box_free {x0 y0 x1 y1} {
  global core keep_outs spare_edge spare_channel
  if {$x0 < [spare_um [$core xMin]] + $spare_edge || $x1 > [spare_um [$core xMax]] - $spare_edge} {
    return 0
  }
  if {$y0 < [spare_um [$core yMin]] + $spare_edge || $y1 > [spare_um [$core yMax]] - $spare_edge} {
    return 0
  }
  set above {}
  set below {}
  foreach box $keep_outs {
    lassign $box kx0 ky0 kx1 ky1
    if {$kx1 <= $x0 || $kx0 >= $x1} continue
    if {$ky1 > $y0 && $ky0 < $y1} {
      return 0
    }
    if {$ky0 >= $y1 && ($above eq "" || $ky0 < $above)} {
      set above $ky0
    }
    if {$ky1 <= $y0 && ($below eq "" || $ky1 > $below)} {
      set below $ky1
    }
  }
  expr {$above eq "" || $below eq "" || $above - $below >= $spare_channel}
}

# A cluster's box, from its lower left corner, with room for the legalizer to spread it
proc spare_cluster_box {x y} {
  global spare_cluster_width spare_cluster_rows spare_margin row_height
  list [expr {$x - $spare_margin}] [expr {$y - $spare_margin}] \
    [expr {$x + $spare_cluster_width + $spare_margin}] [expr {$y + $spare_cluster_rows * $row_height + $spare_margin}]
}

# Search outward in 10 um steps for the free cluster place nearest to a wanted one, at
# least spare_spacing from the clusters already placed.
proc spare_nearest {x y reach} {
  global clusters spare_spacing
  for {set radius 0} {$radius <= $reach} {incr radius 10} {
    set best {}
    set best_distance {}
    for {set dx -$radius} {$dx <= $radius} {incr dx 10} {
      foreach dy [list -$radius $radius] {
        foreach point [list [list [expr {$x + $dx}] [expr {$y + $dy}]] [list [expr {$x + $dy}] [expr {$y + $dx}]]] {
          lassign $point px py
          if {![spare_box_free {*}[spare_cluster_box $px $py]]} continue
          set crowded 0
          foreach cluster $clusters {
            if {hypot([lindex $cluster 1] - $px, [lindex $cluster 2] - $py) < $spare_spacing} {
              set crowded 1
            }
          }
          if {$crowded} continue
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# Find the cluster places: spare_unit_clusters beside the registers of each named unit, then
# one near the centre of each tile of the grid that is not beside a unit cluster.
set clusters {}
foreach {unit count} $spare_unit_clusters {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![string match "$unit.*" [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [spare_um $x]}]
    set sum_y [expr {$sum_y + [spare_um $y]}]
    incr registers
  }
  if {$registers == 0} {
    error "spares: unit $unit has no registers"
  }
  set region [string map {u_ "" _regs ""} $unit]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index - ($count - 1) / 2.0) * $spare_spacing}]
    set point [spare_nearest [expr {round($sum_x / $registers + $offset)}] [expr {round($sum_y / $registers)}] 400]
    if {$point eq ""} {
      error "spares: no free place near $unit"
    }
    lappend clusters [list $region {*}$point]
  }
}
lassign $spare_grid columns rows
set tile_x [expr {([spare_um [$core xMax]] - [spare_um [$core xMin]]) / $columns}]
set tile_y [expr {([spare_um [$core yMax]] - [spare_um [$core yMin]]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([spare_um [$core xMin]] + ($column + 0.5) * $tile_x)}]
    set y [expr {round([spare_um [$core yMin]] + ($row + 0.5) * $tile_y)}]
    set point [spare_nearest $x $y [expr {round(min($tile_x, $tile_y) / 2)}]]
    if {$point eq ""} {
      puts "spares: tile $column $row has no free place"
      continue
    }
    lappend clusters [list grid {*}$point]
  }
}

# Place each cluster in rows of about spare_cluster_width from its place, for the legalizer
# to settle, and tie its inputs: low through tie cells of at most tie_fanout loads, the
# flip-flop's reset high and its clock to dec_clk. Antenna diodes stay unconnected.
set clock_net [[$block findBTerm dec_clk] getNet]
set spare_count 0
set spare_area 0.0
set report [open $::env(FLOW_OUT)/spares.rpt w]
puts $report [format "%-28s %8s %8s %6s" cluster x_um y_um cells]
proc spare_create {name master_name} {
  global block dbu spare_count spare_area cursor_x cursor_y cluster_x spare_cluster_width row_height
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set width [spare_um [$master getWidth]]
  if {$cursor_x + $width > $cluster_x + $spare_cluster_width} {
    set cursor_x $cluster_x
    set cursor_y [expr {$cursor_y + $row_height}]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round($cursor_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set cursor_x [expr {$cursor_x + $width}]
  incr spare_count
  set spare_area [expr {$spare_area + $width * [spare_um [$master getHeight]]}]
  return $inst
}
foreach cluster $clusters {
  lassign $cluster region cluster_x cursor_y
  set cursor_x $cluster_x
  set prefix [format "spare_%s_x%dy%d" $region $cluster_x $cursor_y]
  set low_pins {}
  set high_pins {}
  set cells 0
  foreach {master_name count} $spare_cluster_cells {
    for {set index 0} {$index < $count} {incr index} {
      set kind [string map {sg13g2_ ""} $master_name]
      set inst [spare_create ${prefix}_${kind}_$index $master_name]
      incr cells
      if {$master_name eq "sg13g2_antennanp"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }
  }
  foreach {tie pins} [list low $low_pins high $high_pins] {
    if {$tie eq "low"} {
      lassign $tie_low tie_master tie_pin
    } else {
      lassign $tie_high tie_master tie_pin
    }
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set inst [spare_create ${prefix}_tie${tie}_$index $tie_master]
      incr cells
      set net [odb::dbNet_create $block ${prefix}_tie${tie}_${index}_net]
      [$inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
  puts $report [format "%-28s %8d %8d %6d" ${prefix} $cluster_x [lindex $cluster 2] $cells]
}

# Keep the gates, diodes and ties as they are. The flip-flops stay free and hang on ungated
# dec_clk, because the tree builder stops on a dont_touch sink (ODB-0370), and a flop that is
# already a balanced sink can be used in metal alone. Supplies are joined first, since
# global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
puts $report [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $spare_count $spare_area]
close $report
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $spare_count $spare_area]

# Check, after legalization, that no spare cell stands in a keep-out or a channel.
proc check_spare_places {} {
  set misplaced {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {![spare_box_free [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]} {
      lappend misplaced [$inst getName]
    }
  }
  if {[llength $misplaced] > 0} {
    error "spares: [llength $misplaced] spare cells in a keep-out, channel or pin strip, first [lindex $misplaced 0]"
  }
  puts "spares: every spare cell clear of keep-outs, channels and pin strips"
}
