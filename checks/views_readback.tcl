# Read-back of the hand-off views

set usage {usage: VIEWS_DIR=FOLDER [VIEWS_WORK=FOLDER] [DEC_CLK_PERIOD=8.8|8.5]
       openroad -exit -no_init -no_splash -threads 2 checks/views_readback.tcl

Reads every view in VIEWS_DIR back once. The abstract LEF and each Liberty are
linked as a macro under a small top level written into VIEWS_WORK (by default
build/checks/views_readback), the macro is placed, and its pins, obstructions,
clock pins and port arcs are checked, with report_checks run at each corner.
The GDS is read with KLayout and its top cell and pin labels are compared with
the LEF. SPEF, netlists and SDC are checked for their design, corner scale,
fill cells and clocks. It prints what it read and exits 1 on any mismatch or
missing file.

Seen to fail:
  on the views of routed pass 3 (no netlist with fill cells, and slow and fast
  SPEF at the nominal capacitance unit),
  on a copy of them with out_data[0] moved 5 um inside the east edge of the LEF
  and the fast Liberty removed, and on a missing views folder.}

set check views_readback
set failures 0

proc note {message} {
  puts "$::check: $message"
}

proc miss {message} {
  puts "$::check: MISMATCH $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    note "$::failures mismatches"
    note FAIL
    exit 1
  }
  note PASS
  exit 0
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Read the environment and the flow settings
foreach name {VIEWS_DIR FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts $usage
    note "$name is not set"
    note FAIL
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/load.tcl
set views [file normalize $::env(VIEWS_DIR)]
set work $root/build/checks/views_readback
if {[info exists ::env(VIEWS_WORK)] && $::env(VIEWS_WORK) ne ""} {
  set work [file normalize $::env(VIEWS_WORK)]
}
file mkdir $work
set period 8.8
if {[info exists ::env(DEC_CLK_PERIOD)]} {
  set period $::env(DEC_CLK_PERIOD)
}
note "views $views, work $work, dec_clk period $period ns"

# Find every view
set view_corners {slow typical fast}
set library_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set expected [list $design.gds $design.lef $design.v ${design}_physical.v ${design}_func.sdc ${design}_shift.sdc]
foreach corner $view_corners {
  lappend expected ${design}_$corner.lib ${design}_$corner.spef
}
set present {}
foreach name $expected {
  if {[file isfile $views/$name] && [file size $views/$name] > 0} {
    lappend present $name
    note [format "found %-26s %12d bytes" $name [file size $views/$name]]
  } else {
    miss "missing view $name"
  }
}
if {"$design.lef" ni $present} {
  note "no abstract, nothing else can be compared"
  finish
}

# Write the top level from the abstract's ports
read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  miss "$design.lef holds no macro $design"
  finish
}
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    set base $name
    dict set buses $base {}
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set port_names {}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set range ""
  set indices [dict get $buses $base]
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend port_names $base
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set netlist $work/views_top.v
set file [open $netlist w]
puts $file "module views_top ([join $port_names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
note "wrote $netlist with [llength $port_names] ports"

# Read each Liberty into a corner of its own
set libraries {}
foreach corner $view_corners {
  if {"${design}_$corner.lib" in $present} {
    lappend libraries $corner
  }
}
if {[llength $libraries] == 0} {
  miss "no Liberty view to link"
  finish
}
define_corners {*}$libraries
foreach corner $libraries {
  read_liberty -corner $corner $views/${design}_$corner.lib
}
read_verilog $netlist
link_design views_top

# Place the macro in a die with a margin around it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {100 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
set size_text [format "%.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
note "placed u_block ($design) at [expr {$margin / $dbu}] um, size $size_text"

# Check every pin against its planned edge
# The corner pins may sit on the south or west edge, this near the south-west corner.
set corner_reach 40.0
set pin_count 0
set side_counts [dict create west 0 east 0 north 0 south 0 corner 0]
set lef_pins {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set planned ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] \
        [expr {double([$geometry xMin]) / $dbu}] [expr {double([$geometry yMin]) / $dbu}] \
        [expr {double([$geometry xMax]) / $dbu}] [expr {double([$geometry yMax]) / $dbu}]]
    }
  }
  lappend lef_pins [list $name $shapes]
  set pin_box [$iterm getBBox]
  set edges {}
  if {[$pin_box xMin] == $x0} { lappend edges west }
  if {[$pin_box xMax] == $x1} { lappend edges east }
  if {[$pin_box yMax] == $y1} { lappend edges north }
  if {[$pin_box yMin] == $y0} { lappend edges south }
  incr pin_count
  if {$planned eq ""} {
    miss "pin $name has no planned side"
  } elseif {$planned eq "corner"} {
    set reach [expr {$corner_reach * $dbu}]
    set near [expr {[$pin_box xMin] - $x0 <= $reach || [$pin_box yMin] - $y0 <= $reach}]
    if {!(("south" in $edges || "west" in $edges) && $near)} {
      miss "pin $name is not on the south-west corner (edges {$edges})"
    } else {
      dict incr side_counts corner
      note [format "corner pin %-10s at %.2f %.2f on %s" $name \
        [expr {double([$pin_box xMin] - $x0) / $dbu}] [expr {double([$pin_box yMin] - $y0) / $dbu}] $edges]
    }
  } elseif {$planned ni $edges} {
    miss "pin $name is on edges {$edges}, planned $planned"
  } else {
    dict incr side_counts $planned
  }
}
note "pins on their planned edges: [dict get $side_counts west] west, [dict get $side_counts east] east,\
  [dict get $side_counts north] north, [dict get $side_counts south] south,\
  [dict get $side_counts corner] corner, of $pin_count"

# Check the supply pins and the obstructions
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set straps 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "TopMetal1"} {
          incr straps
        }
      }
    }
  }
  note "supply pin $supply has $straps TopMetal1 straps"
  if {$straps == 0} {
    miss "supply pin $supply has no TopMetal1 strap"
  }
}
set obstruction_layers [dict create]
foreach obstruction [$master getObstructions] {
  dict incr obstruction_layers [[$obstruction getTechLayer] getName]
}
note "obstructions by layer: $obstruction_layers"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $obstruction_layers $layer]} {
    miss "no obstruction on $layer"
  }
}

# Check the clock pins and port arcs of each Liberty
foreach corner $libraries {
  set text [read_text $views/${design}_$corner.lib]
  set wanted_library ${design}_[dict get $library_corner $corner]
  if {![regexp {library\s*\(\s*"?([\w.]+)"?\s*\)} $text -> library_name]} {
    miss "$corner Liberty has no library group"
    continue
  }
  if {$library_name ne $wanted_library} {
    miss "$corner Liberty is named $library_name, expected $wanted_library"
  }
  set pins [dict create]
  foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    dict set pins [lindex [split $chunk \"] 0] $chunk
  }
  foreach clock {dec_clk hclk} {
    if {![dict exists $pins $clock] || ![regexp {clock\s*:\s*true} [dict get $pins $clock]]} {
      miss "$corner Liberty has no clock pin $clock"
      continue
    }
    set insertion {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {[regexp $pattern [dict get $pins $clock] -> value]} {
        lappend insertion "$kind $value"
      }
    }
    note "$corner $library_name: clock pin $clock, tree path rise [join $insertion {, }] ns"
  }
  foreach {pattern related arcs} {
    sym_data* dec_clk {setup_rising hold_rising}
    out_data* dec_clk {rising_edge}
  } {
    set count 0
    foreach name [dict keys $pins $pattern] {
      set chunk [dict get $pins $name]
      foreach arc $arcs {
        if {![regexp "related_pin : \"$related\";\\s*timing_type : $arc;" $chunk]} {
          miss "$corner Liberty pin $name has no $arc arc from $related"
        }
      }
      incr count
    }
    note "$corner: $count $pattern pins, each checked for [join $arcs { and }] from $related"
    if {$count == 0} {
      miss "$corner Liberty has no $pattern pins"
    }
  }
}

# Time the macro at each corner
create_clock -name dec_clk -period $period [get_ports dec_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_input_delay -clock dec_clk 3.4 [get_ports {sym_valid sym_sof sym_data[*] out_ready}]
set_output_delay -clock dec_clk 3.8 [get_ports {sym_ready out_valid out_eof out_data[*]}]
set_input_delay -clock hclk 9.0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set_output_delay -clock hclk 10.0 [get_ports {hrdata[*]}]
foreach corner $libraries {
  foreach {label through delay} {
    "sym_data setup" u_block/sym_data[0] max
    "sym_data hold" u_block/sym_data[0] min
    "out_data clock to output" u_block/out_data[0] max
  } {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay $delay -through [get_pins $through] -format end
    set report [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?} $report -> required arrival slack]} {
      note [format "%-8s %-24s required %7.3f arrival %7.3f slack %7.3f ns" $corner $label $required $arrival $slack]
    } else {
      miss "$corner report_checks found no $label path through $through"
      puts $report
    }
  }
}

# Read the SPEF headers
foreach corner $view_corners {
  set name ${design}_$corner.spef
  if {$name ni $present} continue
  set file [open $views/$name r]
  set header [read $file 2000]
  close $file
  set scale [dict get $capacitance_scale $corner]
  regexp {\*DESIGN "([^"]*)"} $header -> spef_design
  regexp {\*C_UNIT ([0-9.]+) PF} $header -> spef_scale
  if {![info exists spef_design] || ![info exists spef_scale]} {
    miss "$name has no *DESIGN or *C_UNIT line"
    continue
  }
  note "$name: design $spef_design, capacitance unit $spef_scale pF (flow scale $scale)"
  if {$spef_design ne $design} {
    miss "$name is for design $spef_design"
  }
  if {$spef_scale != $scale} {
    miss "$name has capacitance unit $spef_scale pF, the $corner corner is scaled $scale"
  }
  unset spef_design spef_scale
}

# Count modules and fill cells in the netlists
foreach {name fill_wanted} [list $design.v 0 ${design}_physical.v 1] {
  if {$name ni $present} continue
  set text [read_text $views/$name]
  set has_module [regexp "(^|\n)module $design\\M" $text]
  set fills [regexp -all {\msg13g2_fill_\d+\s} $text]
  note "$name: module $design [expr {$has_module ? {found} : {missing}}], $fills fill instances"
  if {!$has_module} {
    miss "$name has no module $design"
  }
  if {$fill_wanted && $fills == 0} {
    miss "$name has no fill cells"
  }
  if {!$fill_wanted && $fills > 0} {
    miss "$name has $fills fill cells"
  }
}

# Check the clocks of each mode's constraints
foreach {mode wanted_period} [list func $period shift 40] {
  set name ${design}_$mode.sdc
  if {$name ni $present} continue
  set text [read_text $views/$name]
  if {![regexp {create_clock -name dec_clk -period ([0-9.]+)} $text -> clock_period]} {
    miss "$name creates no dec_clk"
    continue
  }
  note "$name: dec_clk period $clock_period ns"
  if {abs($clock_period - $wanted_period) > 1e-6} {
    miss "$name has dec_clk at $clock_period ns, expected $wanted_period"
  }
}

# Read the GDS with KLayout
if {"$design.gds" ni $present} {
  finish
}
set label_layers [dict create]
foreach line [split [read_text $platform/sg13g2.map] "\n"] {
  if {[regexp {^NAME\s+(\w+)/PIN\s+(\d+)\s+(\d+)} $line -> layer number datatype]} {
    dict set label_layers $layer "$number/$datatype"
  }
}
set reader $work/gds_labels.py
set file [open $reader w]
puts $file {import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("top", " ".join(cell.name for cell in tops))
top = tops[0]
box = top.dbbox()
print("bbox", box.left, box.bottom, box.right, box.top)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        point = shape.dtext.trans.disp
        print("label", "%d/%d" % (info.layer, info.datatype), shape.dtext.string, point.x, point.y)}
close $file
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
if {[catch {exec $python $reader $views/$design.gds 2>@1} gds_text]} {
  miss "KLayout could not read $design.gds: $gds_text"
  finish
}
set labels [dict create]
set label_count 0
foreach line [split $gds_text "\n"] {
  switch [lindex $line 0] {
    top { set gds_tops [lrange $line 1 end] }
    bbox { set gds_box [lrange $line 1 end] }
    label {
      lassign $line - layer text x y
      dict lappend labels $text [list $layer $x $y]
      incr label_count
    }
  }
}
if {![info exists gds_tops] || ![info exists gds_box]} {
  miss "no top cell read from $design.gds"
  finish
}
note "$design.gds: top cells $gds_tops, box $gds_box um, $label_count top-level labels"
if {[lindex $gds_tops 0] ne $design || [llength $gds_tops] != 1} {
  miss "$design.gds has top cells {$gds_tops}, expected $design alone"
}

# Compare the outline within 0.01 um
set lef_box [list 0.0 0.0 [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
foreach gds_value $gds_box lef_value $lef_box edge {left bottom right top} {
  if {abs($gds_value - $lef_value) > 0.01} {
    miss "GDS $edge edge at $gds_value um, LEF at $lef_value um"
  }
}

# Find a label on the pin's layer inside each LEF pin shape
set labelled 0
foreach pin $lef_pins {
  lassign $pin name shapes
  set found 0
  if {[dict exists $labels $name]} {
    foreach label [dict get $labels $name] {
      lassign $label layer x y
      foreach shape $shapes {
        lassign $shape shape_layer sx0 sy0 sx1 sy1
        if {[dict exists $label_layers $shape_layer] && [dict get $label_layers $shape_layer] eq $layer
            && $x >= $sx0 - 1e-6 && $x <= $sx1 + 1e-6 && $y >= $sy0 - 1e-6 && $y <= $sy1 + 1e-6} {
          set found 1
        }
      }
    }
  }
  if {$found} {
    incr labelled
  } else {
    miss "pin $name has no GDS label on its layer within its LEF shape"
  }
}
note "$labelled of [llength $lef_pins] LEF signal pins have a GDS label on their layer within their shape"

finish
