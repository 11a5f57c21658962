# Clock tree of sctcm_dec
source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_OUT)/5_2_place.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}
proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Measure how full the rows are in bins of 50 um.
set bin 50.0
proc bin_of {x y} {
  global bin
  return "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
}
set row_sites [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [$box yMin]]
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 0.48}]} {
    dict incr row_sites [bin_of $x $y]
  }
}
set used_sites [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict incr used_sites [bin_of [microns $x] [microns $y]] [expr {[[$inst getMaster] getWidth] / round(0.48 * $dbu)}]
}
proc bin_fill {x y} {
  global row_sites used_sites
  set key [bin_of $x $y]
  if {![dict exists $used_sites $key]} {
    return 0.0
  }
  return [expr {double([dict get $used_sites $key]) / [dict get $row_sites $key]}]
}

# Find the nearest point on a row where a cell fits and the rows around it have room, on the
# same side of any macro row, so that a clock cell lands clear of macro halos and of packed pin
# channels and pushes no register across a bank.
proc row_point {x y width {room 0.8}} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} continue
    set x0 [microns [$box xMin]]
    set x1 [expr {[microns [$box xMax]] - $width}]
    if {$x1 < $x0} continue
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12} {
      set row_x [expr {min(max($x + 25.0 * $step, $x0), $x1)}]
      if {[bin_fill $row_x $row_y] > $room || [crosses_macro $row_x $y $row_y] || [blocked $row_x $row_y]} continue
      set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_x $row_y]
      }
      break
    }
  }
  if {$best eq ""} {
    error "cts: no free row near $x $y"
  }
  return [lrange $best 1 2]
}

proc put_clock_cell {inst x y {room 0.8}} {
  global used_sites
  set width [microns [[$inst getMaster] getWidth]]
  lassign [row_point $x $y $width $room] x y
  $inst setLocation [um [expr {0.48 * round($x / 0.48)}]] [um $y]
  $inst setPlacementStatus PLACED
  dict incr used_sites [bin_of $x $y] [expr {round($width / 0.48)}]
  return [list $x $y]
}

# Add a clock cell at a point, driven by a net, and return the net that it drives.
set clock_nets_made {}
proc clock_cell {name master x y input} {
  global clock_nets_made
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  put_clock_cell $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } else {
      set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $output setSigType CLOCK
      $iterm connect $output
    }
  }
  lappend clock_nets_made $output
  return $output
}

# Lay an even number of inverters along a Manhattan path, about one a step from its first
# point on, and return the net that leaves the last. Inverters of this size switch faster than
# buffers over the same wire, and pairs keep the clock upright.
set repeater_master sg13g2_inv_16
set repeater_step 300.0
proc lay_path {name points input} {
  global repeater_master repeater_step
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(2, 2 * round($length / $repeater_step / 2))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set remaining [expr {$length * $index / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $part + 1e-6} break
      set remaining [expr {$remaining - $part}]
    }
    set fraction [expr {$part > 0 ? min(1.0, $remaining / $part) : 0}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    set net [clock_cell ${name}_$index $repeater_master $x $y $net]
  }
  return $net
}

# Collect the macro outlines, which no clock net should have to cross.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Collect the hard placement blockages, where no clock cell may stand.
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc blocked {x y} {
  global blocked_boxes
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A point and a centre are far apart when a macro lies between them on the vertical through
# the point, because the macro rows block Metal1 to Metal4 and a tap's tree would have to go round.
proc crosses_macro {x y centre_y} {
  global macro_boxes
  set low [expr {min($y, $centre_y)}]
  set high [expr {max($y, $centre_y)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y0 >= $low && $y1 <= $high} {
      return 1
    }
  }
  return 0
}

# Split points into groups of about size points, at most limit, by k-means, started from
# points spread along the longer side. Vertical distance counts twice, and a macro in between
# adds a millimetre, so that no tap has sinks on both sides of a macro row.
proc split_points {points size limit} {
  set count [expr {min($limit, int(ceil(double([llength $points]) / $size)))}]
  if {$count <= 1} {
    return [list [lsort -integer [lsearch -all $points *]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {int(($k + 0.5) * [llength $points] / $count)}]]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] kx ky
        set distance [expr {abs($x - $kx) + 2 * abs($y - $ky)}]
        if {$best_distance ne "" && $distance >= $best_distance} continue
        if {[crosses_macro $x $y $ky]} {
          set distance [expr {$distance + 1000.0}]
        }
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set centres [lmap group $groups {
      if {[llength $group] == 0} continue
      centroid [lmap index $group {lindex $points $index}]
    }]
    set groups [lmap group $groups {
      if {[llength $group] == 0} continue
      set group
    }]
    set count [llength $groups]
  }
  return $groups
}

# Choose the Manhattan path between two points, horizontal or vertical first, that runs the
# shorter length over macros, where its repeaters could not stand.
proc over_macros {x0 y0 x1 y1} {
  global macro_boxes
  set length 0.0
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0)}]
    set dy [expr {min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0)}]
    if {$dx >= 0 && $dy >= 0} {
      set length [expr {$length + max($dx, $dy)}]
    }
  }
  return $length
}
proc l_path {x0 y0 x1 y1} {
  set across [expr {[over_macros $x0 $y0 $x1 $y0] + [over_macros $x1 $y0 $x1 $y1]}]
  set down [expr {[over_macros $x0 $y0 $x0 $y1] + [over_macros $x0 $y1 $x1 $y1]}]
  if {$down < $across} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
}

# Collect the clock domains: one behind each clock gate and one of the sinks on ungated
# dec_clk (symbol and extrinsic banks with their capture flops, sequencer, crossbar, packer).
# SRAM clock pins are kept apart and hung on the leaf trees afterwards, so that they are
# clocked with the registers.
set root_input [[$block findBTerm dec_clk] getNet]
set core [$block getCoreArea]
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set domains [dict create]
set sram_pins [dict create]
set gates [dict create]
foreach iterm [loads $root_input] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    dict lappend [expr {[[$inst getMaster] isBlock] ? "sram_pins" : "domains"}] ungated $iterm
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_worker\[(\d+)\]} $name -> worker]} {
    set domain worker_$worker
  } elseif {[string match u_writer_gate.* $name]} {
    set domain writer
  } else {
    error "cts: clock gate $name belongs to no planned branch"
  }
  dict set gates $domain $inst
  foreach load [loads [[$inst findITerm GCLK] getNet]] {
    dict lappend [expr {[[[$load getInst] getMaster] isBlock] ? "sram_pins" : "domains"}] $domain $load
  }
}
if {[lsort [dict keys $gates]] ne {worker_0 worker_1 writer}} {
  error "cts: found clock gates [dict keys $gates]"
}
foreach iterm [$root_input getITerms] {
  $iterm disconnect
}
dict for {domain pins} $sram_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Place each clock gate at the centroid of its sinks, with a strong buffer on its output,
# because the gate itself is a single-strength cell.
set sources [dict create]
dict for {domain gate} $gates {
  set sinks [dict get $domains $domain]
  lassign [centroid [lmap iterm $sinks {pin_xy $iterm}]] x y
  lassign [put_clock_cell $gate $x $y] x y
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set driven [clock_cell clock_${domain}_drive sg13g2_buf_16 $x $y $gated]
  dict set sources $domain [list $x $y [$gate findITerm CLK] $driven]
  puts [format "cts: %-8s gate %s at %7.1f %7.1f, %d sinks" $domain [$gate getName] $x $y [llength $sinks]]
}

# The ungated domain starts at a splitter buffer at the centroid of its sinks.
dict for {domain sinks} $domains {
  if {[dict exists $gates $domain]} continue
  lassign [centroid [lmap iterm $sinks {pin_xy $iterm}]] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_${domain}_split]
  lassign [put_clock_cell $inst $x $y] x y
  set driven [odb::dbNet_create $block clock_${domain}_split_net]
  $driven setSigType CLOCK
  [$inst findITerm X] connect $driven
  dict set sources $domain [list $x $y [$inst findITerm A] $driven]
  puts [format "cts: %-8s splitter at %7.1f %7.1f, %d sinks" $domain $x $y [llength $sinks]]
}

# Put the root on the centre line, under the mean of the domain sources.
lassign [centroid [lmap source [dict values $sources] {lrange $source 0 1}]] root_x
set root_y $middle
set pin_box [[$block findBTerm dec_clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMax]]

# Lay the trunk from the corner pin up the west channel and along the centre line to the root.
set trunk [lay_path clock_trunk [list [list $pin_x $pin_y] [list $pin_x $root_y] [list $root_x $root_y]] $root_input]
set root_net [clock_cell clock_root sg13g2_buf_16 $root_x $root_y $trunk]
set trunk_nets $clock_nets_made
puts [format "cts: trunk from %.1f %.1f to the root at %.1f %.1f" $pin_x $pin_y $root_x $root_y]

# Run a branch from the root to each domain source.
dict for {domain source} $sources {
  lassign $source x y input
  set branch [lay_path clock_$domain [l_path $root_x $root_y $x $y] $root_net]
  $input connect $branch
}

# Split each domain into taps of about tap_size sinks, each a buffer at the centroid of its
# sinks, fed from the domain source. The tool then builds a compact leaf tree below each tap.
set tap_size 250
set tap_limit 8
set taps [dict create]
dict for {domain sinks} $domains {
  lassign [dict get $sources $domain] source_x source_y - source_net
  set groups [split_points [lmap iterm $sinks {pin_xy $iterm}] $tap_size $tap_limit]
  set index 0
  foreach group $groups {
    set members [lmap position $group {lindex $sinks $position}]
    lassign [centroid [lmap iterm $members {pin_xy $iterm}]] x y
    set name clock_${domain}_tap_$index
    if {[llength $groups] == 1} {
      set feed $source_net
    } else {
      set feed [lay_path clock_${domain}_$index [l_path $source_x $source_y $x $y] $source_net]
    }
    set tap_net [clock_cell $name sg13g2_buf_16 $x $y $feed]
    foreach iterm $members {
      $iterm connect $tap_net
    }
    dict set taps $name [list $domain $tap_net]
    puts [format "cts: %-20s %4d sinks at %7.1f %7.1f" $name [llength $members] $x $y]
    incr index
  }
}

# Legalize the placed tree, then hold it where it is.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst setPlacementStatus FIRM
  }
}

# Route the trunk from the pin to the root wide and double spaced. The branches run into
# packed logic and keep the default rule, because with the wide rule there the global router
# does not converge.
create_ndr -name clock_trunk \
  -width {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach net [concat [list $root_input] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set tap_nets [lmap entry [dict values $taps] {lindex $entry 1}]

# Build the leaf trees below the taps and the hclk tree. The kit's fanout limit of 8 holds on
# clock nets too, so leaf clusters take at most eight sinks. The net names go in as one plain
# string, because the tree builder looks them up as written and a Tcl list would brace the
# escaped brackets.
set_propagated_clock [all_clocks]
set leaf_nets [join [concat [lmap net $tap_nets {$net getName}] hclk] " "]
clock_tree_synthesis -clk_nets $leaf_nets \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -dont_use_dummy_load -apply_ndr none

# Move each new tree buffer to the middle of the pins that it drives, leaves first, then each
# level above once its loads have moved. Use the nearest row with a little room within
# leaf_reach of that point, else the nearest row whatever its fill. The tool left 221 of 1,297
# buffers 300 um or more from their loads (pass 13: a leaf in the south symbol channel for
# registers 450 um north), and those leaves came 0.6 to 0.8 ns late on their long input wires.
# Left to the legalizer, buffers dropped on full rows push registers along the pin channels.
set leaf_reach 60.0
set pending [lmap inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set inst
}]
set placed_buffers [dict create]
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set net_loads [loads [[$inst findITerm X] getNet]]
    set ready 1
    foreach iterm $net_loads {
      set load [[$iterm getInst] getName]
      if {[string match clkbuf_* $load] && ![dict exists $placed_buffers $load]} {
        set ready 0
        break
      }
    }
    if {!$ready} {
      lappend waiting $inst
      continue
    }
    dict set placed_buffers [$inst getName] 1
    if {[llength $net_loads] == 0} continue
    lassign [centroid [lmap iterm $net_loads {pin_xy $iterm}]] x y
    set width [microns [[$inst getMaster] getWidth]]
    lassign [row_point $x $y $width 0.9] room_x room_y
    if {abs($room_x - $x) + abs($room_y - $y) <= $leaf_reach} {
      put_clock_cell $inst $x $y 0.9
    } else {
      put_clock_cell $inst $x $y 100.0
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    error "cts: tree buffers that drive each other"
  }
  set pending $waiting
}
puts "cts: moved [dict size $placed_buffers] tree buffers to their loads"

# Follow a tap's tree and sort its nets: leaves drive only register and SRAM clock pins, mixed
# nets drive tree buffers and clock pins both.
proc tree_nets {net} {
  set leaves {}
  set mixed {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set buffers 0
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr sinks
      } else {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0 && $buffers == 0} {
      lappend leaves $net
    } elseif {$sinks > 0} {
      lappend mixed $net
    }
  }
  return [list $leaves $mixed]
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  error "cts: no driver on [$net getName]"
}

# Connect a clock pin to the nearest leaf net that has room under the fanout limit of 8, and
# return the distance to that net's driver.
proc hang_on_leaf {iterm leaves} {
  lassign [pin_xy $iterm] x y
  set best ""
  foreach net $leaves {
    if {[llength [$net getITerms]] > 8} continue
    lassign [net_driver_xy $net] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf with room for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  return [lindex $best 0]
}

# Put a clock buffer of its own in front of some loads of a net, at their centroid.
proc buffer_loads {members name master room} {
  lassign [centroid [lmap iterm $members {pin_xy $iterm}]] x y
  insert_buffer -load_pins [lmap iterm $members {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -buffer_cell $master -location [list $x $y] -buffer_name $name -net_name ${name}_net
  foreach driver [[[lindex $members 0] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      put_clock_cell [$driver getInst] $x $y $room
    }
  }
}

# Give the registers that the tool left on a mixed net a leaf buffer of their own, at their
# centroid. On the mixed net they miss the leaf stage that their peers have and see the slew of
# a branch wire (pass 15: 11 clock pins over 150 ps at typical, the worst 248 ps on a register
# 190 um from a third-level buffer whose branch spans 420 um).
set new_leaves 0
dict for {tap entry} $taps {
  lassign [tree_nets [lindex $entry 1]] leaves mixed
  foreach net $mixed {
    set members {}
    foreach iterm [loads $net] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend members $iterm
      }
    }
    buffer_loads $members clock_leaf_[incr new_leaves] sg13g2_buf_8 0.9
    puts [format "cts: %d registers on %s behind a leaf buffer" [llength $members] [$net getName]]
  }
}
puts "cts: $new_leaves leaf buffers added on mixed nets"

# Hang each SRAM clock pin on the nearest leaf net of its own domain that has room.
dict for {domain pins} $sram_pins {
  set leaves {}
  dict for {tap entry} $taps {
    lassign $entry tap_domain tap_net
    if {$tap_domain eq $domain} {
      set leaves [concat $leaves [lindex [tree_nets $tap_net] 0]]
    }
  }
  foreach iterm $pins {
    set distance [hang_on_leaf $iterm $leaves]
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] $distance]
  }
}

# The tool's root buffers can drive 16 or 32 branches. Split the loads of every such clock net
# into groups of at most eight along its longer side, each behind a buffer of its own, so that
# every branch below it gains the same stage.
estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net_loads [loads $net]
  if {[llength $net_loads] <= 8} continue
  set points [lmap iterm $net_loads {pin_xy $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set groups [expr {int(ceil([llength $net_loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $net_loads]) / $groups))}]
  for {set first 0} {$first < [llength $order]} {incr first $size} {
    set members [lmap index [lrange $order $first [expr {$first + $size - 1}]] {lindex $net_loads $index}]
    buffer_loads $members clock_split_[incr split] sg13g2_buf_16 0.95
  }
  puts "cts: split the [llength $net_loads] loads of [$net getName] into $groups groups"
}
detailed_placement

# Follow a clock net through buffers to its register and SRAM clock pins.
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Measure mean and latest arrival below each tap at the slow corner.
proc tap_arrivals {} {
  global taps
  estimate_parasitics -placement
  set result [dict create]
  dict for {tap entry} $taps {
    set times [lmap pin [tree_sinks [lindex $entry 1]] {get_property [sta::find_pin $pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result $tap [list $mean [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [llength $times]]
  }
  return $result
}
proc report_taps {label arrivals} {
  set all {}
  dict for {tap figures} $arrivals {
    lassign $figures mean latest earliest count
    puts [format "cts: %-8s %-20s %4d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $label $tap $count $earliest $latest $mean]
    lappend all $earliest $latest
  }
  puts [format "cts: %-8s sinks from %.3f to %.3f ns" $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# Balance the taps: delay each tap whose sinks arrive early by a chain of buffers right ahead
# of it, until the middle of its arrival range meets that of the latest tap as built. One buffer
# adds about stage, but a buffer that has to stand away from a packed tap adds up to twice that,
# so each round adds half of the buffers still needed and the next round measures again.
set balance_master sg13g2_buf_4
set stage 0.13

# Keep a delay buffer within leaf_reach of its tap, in a row with room if there is one, else in
# the nearest row. Pushed further out to find room, one buffer added up to 0.76 ns of wire.
proc put_near_tap {inst x y} {
  global leaf_reach
  set width [microns [[$inst getMaster] getWidth]]
  lassign [row_point $x $y $width 0.9] room_x room_y
  if {abs($room_x - $x) + abs($room_y - $y) <= $leaf_reach} {
    put_clock_cell $inst $x $y 0.9
  } else {
    put_clock_cell $inst $x $y 100.0
  }
}
set arrivals [tap_arrivals]
report_taps built $arrivals
set added 0
set target [tcl::mathfunc::max {*}[lmap figures [dict values $arrivals] {
  expr {([lindex $figures 1] + [lindex $figures 2]) / 2}
}]]
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  dict for {tap figures} $arrivals {
    set count [expr {int(floor(($target - ([lindex $figures 1] + [lindex $figures 2]) / 2) / $stage + 0.5))}]
    if {$count < 1} continue
    set count [expr {($count + 1) / 2}]
    set tap_input [[$block findInst $tap] findITerm A]
    lassign [pin_xy $tap_input] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clock_delay_[incr added]
      insert_buffer -load_pins [list $tap/A] -buffer_cell $balance_master -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      foreach driver [[$tap_input getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          put_near_tap [$driver getInst] $x $y
        }
      }
    }
    incr moved
  }
  if {$moved == 0} break
  detailed_placement
  set arrivals [tap_arrivals]
  report_taps "round $round" $arrivals
}

# Hold the placed tree through timing repair. Supplies are connected first, because
# global_connect skips cells that are marked dont-touch.
global_connect
set_dont_touch [get_cells clock_*]

# Read the constraints again with the tree built, so that port delays count from the mean
# register arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slack $out/cts_before_repair.rpt

# repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -match_cell_footprint

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
unset_dont_touch [get_cells clock_*]
global_connect

# report
estimate_parasitics -placement
report_corner_slack $out/cts_slack.rpt
report_taps final [tap_arrivals]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $out/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_drv.rpt
tee -file $out/cts_area.rpt {report_design_area}
report_cell_kinds $out/cts_cells.rpt

save_stage 7_cts
