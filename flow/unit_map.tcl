# Unit map of sctcm_dec
source [file dirname [info script]]/load.tcl

set usage {usage: UNIT_MAP_DB=DB.odb [UNIT_MAP_OUT=FOLDER] [UNIT_MAP_IMAGE=FILE.png]
       xvfb-run -a openroad -threads 4 -exit -no_init -no_splash flow/unit_map.tcl}

# Read the inputs
if {![info exists ::env(UNIT_MAP_DB)] || ![file exists $::env(UNIT_MAP_DB)]} {
  puts $usage
  puts "unit_map: no database in UNIT_MAP_DB"
  exit 1
}
set database [file normalize $::env(UNIT_MAP_DB)]
set root [file normalize [file join [file dirname [info script]] ..]]
set out $root/build/unit_map
if {[info exists ::env(UNIT_MAP_OUT)]} {
  set out [file normalize $::env(UNIT_MAP_OUT)]
}
set image $root/runs/img/units.png
if {[info exists ::env(UNIT_MAP_IMAGE)]} {
  set image [file normalize $::env(UNIT_MAP_IMAGE)]
}
file mkdir $out

read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed clock tree without the flow's scan_en release
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

# Extract the routed wires and read them back for each corner. A database without detailed
# routes (a trial taken to global route) is timed on placement estimates instead.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $out/[file rootname [file tail $database]]
  extract_corners $spef
  puts "unit_map: parasitics extracted from $database into $spef.*.spef"
} else {
  estimate_parasitics -placement
  puts "unit_map: $database has no detailed routes, timed on placement estimates"
}
report_worst_slack -max

# Name rules, first match wins. W is the worker index.
set unit_rules {
  {^u_writer}                                     "input writer"
  {^(u_sym\.|fwd_symbol\[|bwd_symbol\[)}          "symbol banks"
  {^g_worker\[(\d+)\]\.u_worker\.(u_)?fwd_}        "worker W forward recursion"
  {^g_worker\[(\d+)\]\.u_worker\.(u_)?bwd_}        "worker W backward recursion"
  {^g_worker\[(\d+)\]\.u_worker\.u_margin}        "worker W marginalization"
  {^g_worker\[(\d+)\]\.}                          "worker W other"
  {^(u_ilv\.|apriori\[)}                          "crossbar and interleaver"
  {^(u_packer\.|out_data\[|packer_)}              "output packer"
  {^(u_ahb_regs\.|u_seq\.|cfg_|count\[|cluster_)} "registers and sequencer"
}

# Registers that flattening named after a top-level bus of both workers
set worker_buses {
  extrinsic 15 "worker W marginalization"
  decisions 32 "worker W other"
  alpha_saved 24 "worker W other"
  beta_saved 24 "worker W other"
}

proc plain {name} {
  string map {\\ ""} $name
}

proc unit_by_name {name} {
  global unit_rules worker_buses
  set name [plain $name]
  foreach {pattern unit} $unit_rules {
    if {[regexp $pattern $name -> index]} {
      if {[regexp {^g_worker\[(\d+)\]} $name -> worker]} {
        set unit [string map [list W $worker] $unit]
      }
      return $unit
    }
  }
  foreach {bus width unit} $worker_buses {
    if {[regexp "^$bus\\\[(\\d+)\\\]_reg" $name -> bit]} {
      return [string map [list W [expr {$bit / $width}]] $unit]
    }
  }
  return ""
}

proc physical_only {master} {
  regexp {^sg13g2_(fill|decap|antenna)} [$master getName]
}

# Label cells by instance name
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set name [$inst getName]
  lappend cells $inst
  set unit($name) [unit_by_name $name]
}

# Mark the dec_clk and hclk trees, clock gates included
foreach port {dec_clk hclk} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      set is_gate [string match *lgcp* [$master getName]]
      if {[$master isSequential] && !$is_gate} continue
      set unit([$inst getName]) "clock tree"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Collect the signal neighbours of every unnamed cell
set open_cells {}
foreach inst $cells {
  set name [$inst getName]
  if {$unit($name) ne ""} continue
  lappend open_cells $name
  set loads($name) {}
  set drivers($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [[$other getInst] getName]
      if {$neighbour eq $name || ![info exists unit($neighbour)]} continue
      if {$output && [$other isInputSignal]} {
        lappend loads($name) $neighbour
      } elseif {!$output && [$other isOutputSignal]} {
        lappend drivers($name) $neighbour
      }
    }
  }
}
puts "unit_map: [llength $cells] cells, [llength $open_cells] without a unit in their name"

# Give a cell the most common unit of its neighbours, first of the cells it drives,
# then of the cells that drive it. Clock-tree cells pass no unit on.
proc spread {side} {
  global open_cells unit loads drivers
  upvar #0 $side neighbours
  for {set pass 1} {$pass <= 200} {incr pass} {
    set changed 0
    foreach name $open_cells {
      if {$unit($name) ne ""} continue
      set votes [dict create]
      foreach neighbour $neighbours($name) {
        set label $unit($neighbour)
        if {$label ne "" && $label ne "clock tree"} {
          dict incr votes $label
        }
      }
      if {[dict size $votes] == 0} continue
      set unit($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr changed
    }
    if {$changed == 0} break
  }
  return $pass
}
puts "unit_map: spread over loads in [spread loads] passes, over drivers in [spread drivers] passes"
foreach name $open_cells {
  if {$unit($name) ne ""} continue
  set unit($name) [expr {[regexp {^(place|wire|rebuffer|split|fanout|max_length|hold)} $name] ? "repair buffers" : "other logic"}]
}

# Sum each unit
set units {
  "input writer" "symbol banks"
  "worker 0 forward recursion" "worker 0 backward recursion" "worker 0 marginalization" "worker 0 other"
  "worker 1 forward recursion" "worker 1 backward recursion" "worker 1 marginalization" "worker 1 other"
  "crossbar and interleaver" "output packer" "registers and sequencer"
  "clock tree" "repair buffers" "other logic"
}
foreach label $units {
  set count($label) 0
  set area($label) 0.0
  set sum_x($label) 0.0
  set sum_y($label) 0.0
}
foreach inst $cells {
  set label $unit([$inst getName])
  set box [$inst getBBox]
  incr count($label)
  set area($label) [expr {$area($label) + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sum_x($label) [expr {$sum_x($label) + $x}]
  set sum_y($label) [expr {$sum_y($label) + $y}]
  dict incr bins($label) [list [expr {int($x / 150)}] [expr {int($y / 150)}]]
}
foreach label $units {
  set n [expr {max(1, $count($label))}]
  set centroid($label) [list [expr {$sum_x($label) / $n}] [expr {$sum_y($label) / $n}]]
}

# Label a unit where most of its cells are, since some units are split in two
foreach label [array names bins] {
  lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $bins($label)] 0] bin_x bin_y
  set densest($label) [list [expr {$bin_x * 150 + 75}] [expr {$bin_y * 150 + 75}]]
}
foreach inst $cells {
  set by_name([plain [$inst getName]]) $unit([$inst getName])
}

# Colour by function. The GUI has eight highlight groups, so both workers share each
# worker colour and the picture's labels tell them apart.
set groups {
  "worker 0 forward recursion" 0 "worker 1 forward recursion" 0
  "worker 0 backward recursion" 1 "worker 1 backward recursion" 1
  "worker 0 marginalization" 2 "worker 1 marginalization" 2
  "worker 0 other" 3 "worker 1 other" 3
  "input writer" 4 "symbol banks" 4
  "crossbar and interleaver" 5
  "output packer" 6 "registers and sequencer" 6
  "clock tree" 7
}
set colours {0 green 1 yellow 2 cyan 3 magenta 4 red 5 "dark green" 6 "dark magenta" 7 blue}
set short {
  "input writer" writer "symbol banks" "symbol banks"
  "worker 0 forward recursion" "W0 fwd" "worker 0 backward recursion" "W0 bwd"
  "worker 0 marginalization" "W0 margin" "worker 0 other" "W0 other"
  "worker 1 forward recursion" "W1 fwd" "worker 1 backward recursion" "W1 bwd"
  "worker 1 marginalization" "W1 margin" "worker 1 other" "W1 other"
  "crossbar and interleaver" crossbar "output packer" packer
  "registers and sequencer" "regs, seq" "clock tree" "" "repair buffers" "" "other logic" ""
}

# Write the legend
set legend [open $out/units_legend.txt w]
puts $legend "Units of $database"
puts $legend [format "%-28s %-13s %-12s %7s %10s   %-13s %s" unit colour label cells "area um2" "centroid um" "densest 150 um bin"]
foreach label $units {
  set colour [expr {[dict exists $groups $label] ? [dict get $colours [dict get $groups $label]] : "grey"}]
  lassign $centroid($label) x y
  set bin [expr {[info exists densest($label)] ? [format "%6.0f %6.0f" {*}$densest($label)] : "-"}]
  puts $legend [format "%-28s %-13s %-12s %7d %10.0f   %6.0f %6.0f  %s" $label $colour \
    [expr {[dict get $short $label] eq "" ? "-" : [dict get $short $label]}] \
    $count($label) $area($label) $x $y $bin]
}
puts $legend "Highlight groups as drawn by the OpenROAD GUI. Grey cells carry no highlight."
close $legend
puts [string trim [exec cat $out/units_legend.txt]]

# Label each macro by kind and bank
proc macro_label {name} {
  set name [plain $name]
  if {[regexp {g_sym_bank\[(\d+)\]} $name -> bank]} { return "S$bank" }
  if {[regexp {g_ext_bank\[(\d+)\]} $name -> bank]} { return "X$bank" }
  if {[regexp {g_worker\[(\d+)\].*g_win_bank\[(\d+)\]} $name -> worker bank]} { return "W$worker.$bank" }
  return ""
}

# Draw the picture in the GUI, which only renders highlights while it is open
proc draw_units {} {
  global cells unit groups short densest block dbu image
  foreach inst $cells {
    set label $unit([$inst getName])
    if {[dict exists $groups $label]} {
      gui::highlight_inst [$inst getName] [dict get $groups $label]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] \
      -anchor center -color white -size 12 [macro_label [$inst getName]]
  }
  # Move a label down past any label that it would overlap
  set placed {}
  dict for {label text} $short {
    if {$text eq ""} continue
    lassign $densest($label) x y
    foreach other $placed {
      if {abs($x - [lindex $other 0]) < 260 && abs($y - [lindex $other 1]) < 50} {
        set y [expr {[lindex $other 1] - 50}]
      }
    }
    lappend placed [list $x $y]
    add_label -position [list $x $y] -anchor center -color white -size 13 $text
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 680 $image
}
gui::show draw_units false
puts "unit_map: wrote $image ([file size $image] bytes)"

# Name the unit of a timing pin
proc pin_unit {pin} {
  global by_name
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] ""]"
  }
  set name [plain [get_full_name [$pin instance]]]
  if {[info exists by_name($name)]} {
    return $by_name($name)
  }
  return "macro [macro_label $name]"
}

proc routed_length {net} {
  if {!$::routed} {
    set box [[sta::sta_to_db_net $net] getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / $::dbu}]
  }
  tee -variable line -quiet [list report_wire_length -net $net -detailed_route]
  if {![regexp {wire length: ([\d.]+)um} $line -> length]} {
    error "no routed length for [get_full_name $net]"
  }
  return $length
}

# Group the worst setup paths at the slow corner by unit pair
set pairs [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -scenes slow]
foreach end $ends {
  if {![$end is_check]} continue
  set end_pin [get_property $end endpoint]
  if {[regexp {/(RESET_B|SET_B)$} [get_full_name $end_pin]]} continue
  set slack [expr {[$end slack] * 1e9}]
  set pair [list [pin_unit [get_property $end startpoint]] [pin_unit $end_pin]]
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list $slack 0 $end]
  }
  lassign [dict get $pairs $pair] worst failing first
  if {$slack < 0} {
    incr failing
  }
  dict set pairs $pair [list $worst $failing $first]
}
set worst_pairs [lrange [lsort -real -index {1 0} -stride 2 [dict get $pairs]] 0 19]
set report [open $out/units_paths.txt w]
puts $report "Worst setup path of each unit pair, slow corner, $database"
puts $report "Failing counts endpoints below zero among the 5000 worst of each path group ([llength $ends] in all)."
puts $report [format "%-28s %-28s %8s %7s %8s %8s  %s" start end "slack ns" failing "wire um" "longest" "longest net"]
foreach {pair record} $worst_pairs {
  lassign $record slack failing end
  set total 0.0
  set longest 0.0
  set longest_net ""
  set nets [dict create]
  set start [get_property $end startpoint]
  foreach pin [[$end path] pins] {
    set at_start [expr {[get_full_name $pin] eq [get_full_name $start]}]
    if {$at_start && ![$pin is_top_level_port]} break
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [get_full_name $net] $net
    }
    if {$at_start} break
  }
  dict for {net_name net} $nets {
    set length [routed_length $net]
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
      set longest_net $net_name
    }
  }
  puts $report [format "%-28s %-28s %8.3f %7d %8.0f %8.0f  %s" {*}$pair $slack $failing $total $longest $longest_net]
}
close $report
puts [string trim [exec cat $out/units_paths.txt]]

# Trace what each source reaches within one cycle, up to the first flip-flops
proc cone {nets} {
  set reached [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      dict set reached [$inst getName] 1
      if {[$master isSequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $reached]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Sources are the macro outputs and the data input ports
set sources [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set nets {}
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
    set box [$iterm getBBox]
    lappend points [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  if {[llength $nets] > 0} {
    dict set sources "macro [macro_label [$inst getName]]" [list $nets [mean_point $points]]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(dec_clk|hclk|dec_rst_n|hresetn|scan_)} $name]} continue
  if {[$bterm getNet] eq "NULL"} continue
  set bus [regsub {\[\d+\]$} $name ""]
  set box [$bterm getBBox]
  dict lappend port_nets $bus [$bterm getNet]
  dict lappend port_points $bus [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
dict for {bus nets} $port_nets {
  dict set sources "port $bus" [list $nets [mean_point [dict get $port_points $bus]]]
}

# Measure each unit's distance to the sources it reads
set reads [dict create]
dict for {source record} $sources {
  lassign $record nets point
  foreach name [cone $nets] {
    set label $unit($name)
    if {$label eq "clock tree"} continue
    dict set reads $label $source $point
    dict lappend readers [list $label $source] $name
  }
}
set report [open $out/units_reads.txt w]
puts $report "Manhattan distance from each unit's cell centroid to the mean pin position of what it reads in one cycle"
puts $report "Far means beyond the flow's maximum wire length of $max_wire_length um, $database"
puts $report "Reader distance is from the centroid of the cells in the source's cone alone."
puts $report [format "%-28s %-22s %7s %9s %9s  %s" unit source cells distance reader verdict]
foreach label $units {
  if {![dict exists $reads $label]} continue
  lassign $centroid($label) x y
  set rows {}
  dict for {source point} [dict get $reads $label] {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set points {}
    foreach name [dict get $readers [list $label $source]] {
      set box [[$block findInst $name] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [mean_point $points] reader_x reader_y
    set reader [expr {abs($reader_x - [lindex $point 0]) + abs($reader_y - [lindex $point 1])}]
    lappend rows [list $source [llength $points] $distance $reader]
  }
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row source readers_count distance reader
    puts $report [format "%-28s %-22s %7d %9.0f %9.0f  %s" $label $source $readers_count $distance $reader \
      [expr {$distance > $max_wire_length ? "far" : "near"}]]
  }
}
close $report
puts [string trim [exec cat $out/units_reads.txt]]
puts "unit_map: wrote $out/units_legend.txt, units_paths.txt and units_reads.txt"
