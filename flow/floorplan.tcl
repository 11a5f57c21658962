# Floorplan of sctcm_dec
source [file dirname [info script]]/load.tcl

# read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_libraries
read_verilog $::env(FLOW_OUT)/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# remove buffers left by synthesis
set buffers [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
  $inst getName
}]
puts "floorplan: [llength $buffers] synthesis buffers"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2" $cell_area $macro_area $core_target]

# Size the die as a 1.5:1 rectangle around the core target. Margins are whole sites and rows,
# and a height that is a multiple of 6.72 um puts both sides on the 0.48 and 0.42 um grids.
set margin_x [expr {ceil($core_margin / 0.48) * 0.48}]
set margin_y [expr {ceil($core_margin / 3.78) * 3.78}]
set a $aspect_ratio
set b [expr {2 * $margin_x + 2 * $a * $margin_y}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set die_height [expr {ceil($die_height / 6.72) * 6.72}]
set die_width [expr {$die_height * $a}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / 3.78 + 1e-6))}]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $rows * 3.78}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core

# report the core that the rows give
set core_box [$block getCoreArea]
set core_x0 [expr {double([$core_box xMin]) / $dbu}]
set core_y0 [expr {double([$core_box yMin]) / $dbu}]
set core_x1 [expr {double([$core_box xMax]) / $dbu}]
set core_y1 [expr {double([$core_box yMax]) / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100 * $start_utilization}]]
if {$start_utilization > $utilization} {
  error "floorplan: utilization above the target"
}

# make tracks
# Metal1 to Metal5 take the cell grid; the top metals keep the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set tracks [open $platform/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
  if {[regexp {^make_tracks\s+(TopMetal\d)} $line]} {
    eval $line
  }
}
close $tracks

# find the SRAMs by master and wrapper path
foreach {kind kind_master pattern} $sram_slots {
  set sram($kind) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind kind_master pattern} $sram_slots {
    if {$master ne $kind_master} continue
    if {![regexp $pattern [string map {\\ ""} [$inst getName]] -> first second]} {
      error "floorplan: [$inst getName] ($master) matches no $kind slot"
    }
    lappend sram($kind) [list $first $second $inst]
  }
}
foreach {kind count} {symbol 8 extrinsic 2 window 4} {
  if {[llength $sram($kind)] != $count} {
    error "floorplan: found [llength $sram($kind)] $kind banks, expected $count"
  }
}

# Place a macro with its lower-left corner at or below and left of (x, y) on the site and row grid.
# Symbol and extrinsic banks take a narrower halo on the north and south sides, so that their
# capture flops fit in the pin channels. The tool keeps a halo as a box, so it cannot be
# narrower on the pin side alone. Window banks keep the full halo, which leaves the packer gap
# without rows.
proc put_macro {inst kind x y orient} {
  global core_x0 core_y0 halo_x halo_y
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78 + 1e-6) * 3.78}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set y_halo [dict get $halo_y $kind]
  $inst setHalo [um $halo_x] [um $y_halo] [um $halo_x] [um $y_halo] 0
  puts [format "floorplan: %-44s %-2s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
proc master_size {kind} {
  global sram sram_slots
  set master [[lindex $sram($kind) 0 2] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size symbol] symbol_width symbol_height
lassign [master_size extrinsic] extrinsic_width extrinsic_height
lassign [master_size window] window_width window_height
set middle [expr {($core_y0 + $core_y1) / 2}]

# Place one worker's symbol cluster: two rows facing one pin channel, frame set 0 on the die
# edge, window parity 0 on the west. Worker 0 takes the north edge, worker 1 the south.
proc put_cluster {worker cluster_x} {
  global sram symbol_width symbol_height symbol_channel pair_gap core_y0 core_y1
  foreach slot $sram(symbol) {
    lassign $slot bank - inst
    if {($bank / 2) % 2 != $worker} continue
    set set [expr {$bank / 4}]
    set parity [expr {$bank % 2}]
    set x [expr {$cluster_x + $parity * ($symbol_width + $pair_gap)}]
    set from_edge [expr {$set * ($symbol_height + $symbol_channel)}]
    if {$worker == 0} {
      set y [expr {$core_y1 - $symbol_height - $from_edge}]
      set orient [expr {$set == 0 ? "R0" : "MX"}]
    } else {
      set y [expr {$core_y0 + $from_edge}]
      set orient [expr {$set == 0 ? "MX" : "R0"}]
    }
    put_macro $inst symbol $x $y $orient
  }
}
set cluster_width [expr {2 * $symbol_width + $pair_gap}]

# Extrinsic banks face each other across the crossbar channel on the centre line.
proc put_extrinsic {x} {
  global sram middle crossbar_channel extrinsic_height
  foreach slot $sram(extrinsic) {
    lassign $slot bank - inst
    if {$bank == 0} {
      put_macro $inst extrinsic $x [expr {$middle + $crossbar_channel / 2}] R0
    } else {
      put_macro $inst extrinsic $x [expr {$middle - $crossbar_channel / 2 - $extrinsic_height}] MX
    }
  }
}

switch $arrangement {
  channels {
    # Symbol clusters in the west corners. Window pairs stand off the east edge by a corridor,
    # each facing its alpha channel, with the packer gap between them on the centre line.
    # Parity 0 is the outer bank.
    set cluster_x0 [expr {$core_x0 + $west_channel}]
    foreach worker {0 1} {
      put_cluster $worker $cluster_x0
    }
    set window_x [expr {$core_x1 - $east_corridor - $window_width}]
    foreach slot $sram(window) {
      lassign $slot worker parity inst
      set from_middle [expr {$packer_gap / 2 + (1 - $parity) * ($window_height + $alpha_channel)}]
      if {$worker == 0} {
        set y [expr {$middle + $from_middle}]
        set orient [expr {$parity == 0 ? "R0" : "MX"}]
      } else {
        set y [expr {$middle - $from_middle - $window_height}]
        set orient [expr {$parity == 0 ? "MX" : "R0"}]
      }
      put_macro $inst window $window_x $y $orient
    }
    set extrinsic_x [expr {$window_x - $window_corridor - $extrinsic_width}]
    put_extrinsic $extrinsic_x
    set pin_span [list [expr {$cluster_x0 + $cluster_width + $halo_x}] [expr {$die_width - $core_margin}]]
  }
  quadrants - split {
    # Each worker's window banks face its datapath from both sides: parity 0 under the edge,
    # parity 1 back to back with the other worker's on the centre line. The symbol clusters
    # take the west ends of the edges, in from the corner by the clock trunk's channel. The
    # extrinsic pair stands on the centre line beside the writer's strip at the west edge
    # (quadrants), or beside the packer's strip at the east edge with the parity 1 banks beside
    # the writer (split).
    set cluster_x0 [expr {$core_x0 + $west_channel}]
    set window_x [expr {$core_x1 - $east_corridor - $window_width}]
    if {$arrangement eq "quadrants"} {
      set inner_window_x $window_x
      set extrinsic_x [expr {$core_x0 + $edge_strip}]
    } else {
      set inner_window_x [expr {$core_x0 + $edge_strip}]
      set extrinsic_x [expr {$core_x1 - $packer_strip - $extrinsic_width}]
    }
    foreach worker {0 1} {
      put_cluster $worker $cluster_x0
    }
    foreach slot $sram(window) {
      lassign $slot worker parity inst
      if {$worker == 0 && $parity == 0} {
        put_macro $inst window $window_x [expr {$core_y1 - $edge_corridor - $window_height}] R0
      } elseif {$worker == 0} {
        put_macro $inst window $inner_window_x [expr {$middle + $packer_gap / 2}] MX
      } elseif {$parity == 0} {
        put_macro $inst window $window_x [expr {$core_y0 + $edge_corridor}] MX
      } else {
        put_macro $inst window $inner_window_x [expr {$middle - $packer_gap / 2 - $window_height}] R0
      }
    }
    put_extrinsic $extrinsic_x
    set pin_span [list [expr {$window_x - $halo_x}] [expr {min($window_x + $window_width + $halo_x, $die_width - $core_margin)}]]
  }
  default {
    error "floorplan: unknown arrangement $arrangement"
  }
}

# check the arrangement
set macros [lmap slot [concat $sram(symbol) $sram(extrinsic) $sram(window)] {lindex $slot 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [um $core_x0] || [$box yMin] < [um $core_y0] ||
      [$box xMax] > [um $core_x1] || [$box yMax] > [um $core_y1]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Cut the rows under macros and their halos. cut_rows takes one halo for every macro, so the
# rows are cut here from each macro's own halo.
proc keep_out {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set keep_outs [lmap inst $macros {keep_out $inst}]

# Keep rows out of the thin bands between two macros whose pins face away from the band. Cells
# there reach the rest of the design only along the band, and global routing sent their nets
# around the macros (pass 7: a 110 um net with 4.5 mm of route between symbol bank 7 and
# extrinsic bank 1). A blockage there instead left rows that the tree builder filled, and the
# legalizer then moved cells up to 498 um (pass 8). A macro's pins are on its bottom edge, or on
# its top edge when mirrored (MX).
foreach lower $macros {
  lassign [keep_out $lower] lower_x0 - lower_x1 lower_y1
  foreach upper $macros {
    lassign [keep_out $upper] upper_x0 upper_y0 upper_x1 -
    set x0 [expr {max($lower_x0, $upper_x0)}]
    set x1 [expr {min($lower_x1, $upper_x1)}]
    set gap [expr {$upper_y0 - $lower_y1}]
    if {$x1 <= $x0 || $gap <= 0 || $gap >= [um $band_min_height]} continue
    if {[$lower getOrient] eq "MX" || [$upper getOrient] eq "R0"} continue
    lappend keep_outs [list $x0 $lower_y1 $x1 $upper_y0]
    puts [format "floorplan: band of %.2f um without rows from %.2f to %.2f um at %.2f um" \
      [expr {double($gap) / [um 1]}] [expr {double($x0) / [um 1]}] [expr {double($x1) / [um 1]}] \
      [expr {double($lower_y1) / [um 1]}]]
  }
}

# Keep the symbol channels to their pin strips: each bank's capture and launch registers sit
# in a strip of whole rows along its pins, and the rows between the strips carry routes only.
# The strips are counted from the placed banks, which sit on the row grid.
set channel_blockages {}
set strip_rows [expr {round($pin_strip / 3.78)}]
foreach worker {0 1} {
  set lower ""
  set upper ""
  foreach slot $sram(symbol) {
    lassign $slot bank - inst
    if {($bank / 2) % 2 != $worker} continue
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    if {$pins_up} {
      set lower [expr {$lower eq "" ? [$box yMax] : max($lower, [$box yMax])}]
    } else {
      set upper [expr {$upper eq "" ? [$box yMin] : min($upper, [$box yMin])}]
    }
  }
  set halo [um [dict get $halo_y symbol]]
  set row_height [um 3.78]
  set first [expr {($lower + $halo - [um $core_y0] + $row_height - 1) / $row_height + $strip_rows}]
  set last [expr {($upper - $halo - [um $core_y0]) / $row_height - $strip_rows}]
  if {$last <= $first} {
    error "floorplan: symbol channel $worker has no rows between its pin strips"
  }
  set y0 [expr {[um $core_y0] + $first * $row_height}]
  set y1 [expr {[um $core_y0] + $last * $row_height}]
  set box [list [um [expr {$cluster_x0 - $halo_x}]] $y0 [um [expr {$cluster_x0 + $cluster_width + $halo_x}]] $y1]
  lappend keep_outs $box
  lappend channel_blockages $box
  puts [format "floorplan: symbol channel %d kept to pin strips of %d rows, %d rows blocked between them" \
    $worker $strip_rows [expr {$last - $first}]]
}

set row_count 0
set segment_count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set blocked {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && [$row_box yMin] < $y1} {
      lappend blocked [list $x0 $x1]
    }
  }
  if {[llength $blocked] == 0} continue

  # free spans between the keep-outs
  set free {}
  set x [$row_box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend free [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$row_box xMax]} {
    lappend free [list $x [$row_box xMax]]
  }

  # replace the row by its spans that are wide enough, on whole sites
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set part 0
  foreach span $free {
    lassign $span x0 x1
    set first [expr {($x0 - $origin_x + $site_width - 1) / $site_width}]
    set last [expr {($x1 - $origin_x) / $site_width}]
    if {($last - $first) * $site_width < [um $row_min_width]} continue
    odb::dbRow_create $block ${name}_[incr part] $site [expr {$origin_x + $first * $site_width}] $origin_y \
      $orient HORIZONTAL [expr {$last - $first}] $site_width
    incr segment_count
  }
  odb::dbRow_destroy $row
  incr row_count
}
puts "floorplan: cut $row_count rows into $segment_count segments"
foreach box $channel_blockages {
  odb::dbBlockage_create $block {*}$box
}

# Check that the writer and packer strips kept their rows, and report the slot between each
# cluster and window bank 0, which narrows with the die. A strip segment under the minimum
# width is dropped without a word above.
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / [um 1] / [um 1]}]
}
if {$arrangement eq "split"} {
  set strips [list writer [list $core_x0 [expr {$inner_window_x - $halo_x}]] \
    packer [list [expr {$extrinsic_x + $extrinsic_width + $halo_x}] $core_x1]]
  foreach {name span} $strips {
    lassign $span x0 x1
    set area [row_area [um $x0] [um [expr {$middle - 200}]] [um $x1] [um [expr {$middle + 200}]]]
    puts [format "floorplan: %s strip %.2f um wide, %.0f um2 of rows within 200 um of the centre line" $name [expr {$x1 - $x0}] $area]
    if {$area < 0.5 * ($x1 - $x0) * 400} {
      error "floorplan: the $name strip lost its rows"
    }
  }
  set slot [expr {$window_x - $cluster_x0 - $cluster_width}]
  puts [format "floorplan: slot between cluster and window bank 0 %.2f um" $slot]
  if {$slot < $halo_x} {
    error "floorplan: the slot between cluster and window bank 0 is under $halo_x um"
  }
}

# Keep logic out of the channel mouths with soft blockages, so that the memory buses can leave.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}
if {$arrangement eq "channels"} {
  set cluster_x1 [expr {$cluster_x0 + $cluster_width}]
  foreach worker {0 1} {
    if {$worker == 0} {
      set y1 [expr {$core_y1 - $symbol_height}]
      set y0 [expr {$y1 - $symbol_channel}]
    } else {
      set y0 [expr {$core_y0 + $symbol_height}]
      set y1 [expr {$y0 + $symbol_channel}]
    }
    soft_blockage $core_x0 $y0 [expr {$core_x0 + $west_channel}] $y1
    soft_blockage $cluster_x1 $y0 [expr {$cluster_x1 + $mouth_depth}] $y1
    set y0 [expr {$middle + (1 - 2 * $worker) * ($packer_gap / 2 + $window_height)}]
    set y1 [expr {$y0 + (1 - 2 * $worker) * $alpha_channel}]
    soft_blockage [expr {$window_x - $mouth_depth}] [expr {min($y0, $y1)}] $window_x [expr {max($y0, $y1)}]
  }
}
set y0 [expr {$middle - $crossbar_channel / 2}]
set y1 [expr {$middle + $crossbar_channel / 2}]
soft_blockage [expr {$extrinsic_x - $mouth_depth}] $y0 $extrinsic_x $y1
soft_blockage [expr {$extrinsic_x + $extrinsic_width}] $y0 [expr {$extrinsic_x + $extrinsic_width + $mouth_depth}] $y1

# Find how far east a macro's wired pins reach. Pins on constants or without a load do not count.
proc wired_pin_reach {inst} {
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set constant 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {!$constant} {
      set reach [expr {max($reach, [[$iterm getBBox] xMax])}]
    }
  }
  return [expr {double($reach) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$arrangement eq "channels"} {
  # Block the alpha channels east of the window banks' wired pins. Only the low data bits are
  # wired, and they lie at the banks' west ends, so cells further east would reach the rest of
  # their worker only around the banks. Routes still pass along the whole channel.
  foreach worker {0 1} {
    set reach 0.0
    foreach slot $sram(window) {
      lassign $slot slot_worker - inst
      if {$slot_worker == $worker} {
        set reach [expr {max($reach, [wired_pin_reach $inst])}]
      }
    }
    set y0 [expr {$middle + (1 - 2 * $worker) * ($packer_gap / 2 + $window_height)}]
    set y1 [expr {$y0 + (1 - 2 * $worker) * $alpha_channel}]
    set x0 [expr {$reach + $pin_reach}]
    odb::dbBlockage_create $block [um $x0] [um [expr {min($y0, $y1)}]] [um $core_x1] [um [expr {max($y0, $y1)}]]
    puts [format "floorplan: alpha channel %d blocked east of %.2f um (wired pins reach %.2f um)" $worker $x0 $reach]
  }
}

# check that every port has a side
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set found ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $side
      }
    }
  }
  if {$found eq ""} {
    error "floorplan: port $name has no side"
  }
  dict lappend sides $found $name
}

# Put the clock and reset at the south-west corner, on Metal2 tracks next to each other.
set x [expr {$core_x0 + 4.8}]
foreach name [dict get $sides corner] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0.36] -pin_size {0.20 0.72} -force_to_die_boundary
  set x [expr {$x + 4.8}]
}

# place the other pins by side
set die_middle [expr {$die_height / 2}]
set west_span [expr {0.2 * $die_height}]
set_io_pin_constraint -pin_names [dict get $sides west] \
  -region left:[expr {$die_middle - $west_span}]-[expr {$die_middle + $west_span}]
set_io_pin_constraint -pin_names [dict get $sides east] \
  -region right:[expr {$middle - $packer_gap / 2}]-[expr {$middle + $packer_gap / 2}]
set_io_pin_constraint -pin_names [dict get $sides north] -region top:[join $pin_span -]
if {$arrangement eq "channels"} {
  set_io_pin_constraint -pin_names [dict get $sides south] \
    -region bottom:[expr {0.3 * $die_width}]-[expr {0.7 * $die_width}]
} else {
  set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:[join $pin_span -]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

save_stage 2_floorplan
