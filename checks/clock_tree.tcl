# Clock tree check of sctcm_dec

set usage {usage: CLOCK_DB=DB.odb CORNER=slow|typical|fast MODE=func|shift [SPEF=FILE.spef] [SDC=FILE.sdc]
       [CLOCK_WORK=FOLDER] openroad -exit -no_init -no_splash -threads 4 checks/clock_tree.tcl

Reads the database with the kit's Liberty of one corner and constraints/MODE.sdc
(or SDC) with clocks propagated, and measures the dec_clk tree from its port to
every sink: flip-flop clock pins and SRAM clock pins. A clock gate is a node of the
tree, so its clock pin is listed for information and not judged. Insertion is the
late rising arrival at a sink, with the SDC's derates. It fails above 3.0 ns of
insertion or 0.6 ns of skew, on a symbol or extrinsic bank behind a clock gate,
on a window bank behind another worker's gate, and on any pin of the dec_clk or
hclk tree whose slew is over a set_max_transition -clock_path limit of the SDC.

Parasitics come from SPEF if given, else from OpenRCX on a routed database,
else from placement estimates. Work files go to CLOCK_WORK, by default
build/checks/clock_tree/, with one SPEF for each database path.

Seen to fail:
  on the routed database of pass 2 (slow: skew 1.001 ns over flip-flops and SRAMs),
  on a quick stock tree over the placed design (slow: insertion 5.019 ns, skew 3.425 ns),
  on a quick tree over an earlier netlist with a copy of the shift constraints that limits
  clock-path slew to 0.2 ns (224 pins over), and with a symbol bank moved behind a worker's gate,
  on a missing database and on an unknown corner.}

set check clock_tree
set insertion_limit 3.0
set skew_limit 0.6

proc fail {message} {
  global check
  puts "$check: $message"
  puts "$check: FAIL"
  exit 1
}

proc run {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0] stopped: $message"
  }
}

# Read the inputs
foreach name {CLOCK_DB CORNER MODE} {
  if {![info exists ::env($name)]} {
    puts $usage
    fail "$name is not set"
  }
}
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_DB)
set corner $::env(CORNER)
set mode $::env(MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
set work $root/build/checks/clock_tree
if {[info exists ::env(CLOCK_WORK)] && $::env(CLOCK_WORK) ne ""} {
  set work [file normalize $::env(CLOCK_WORK)]
}
file mkdir $work

if {![file exists $database]} {
  fail "database $database is missing"
}
set sdc $root/constraints/$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
if {![file exists $sdc]} {
  fail "constraints $sdc are missing"
}

# Pick the Liberty of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  typical {
    set cell_corner typ_1p20V_25C
    set macro_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}

set symbol_master RM_IHPSG13_1P_256x48_c2_bm_bist
set extrinsic_master RM_IHPSG13_2P_512x16_c2_bm_bist
set window_master RM_IHPSG13_1P_64x64_c2_bm_bist
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master [list $symbol_master $extrinsic_master $window_master] {
  lappend libraries $sram_views/${master}_$macro_corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "Liberty $library is missing"
  }
  run read_liberty $library
}
puts "$check: corner $corner, mode $mode, database $database"

run read_db $database
set block [ord::get_db_block]

# Record every clock-path slew limit that the SDC sets
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach object [lindex $args end] {
      set name [get_name $object]
      if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
        dict set slew_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
run read_sdc $sdc
run source $platform/setRC.tcl

# Annotate parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "parasitics $::env(SPEF) are missing"
  }
  run read_spef $::env(SPEF)
  puts "$check: parasitics from $::env(SPEF)"
} elseif {$routed} {
  # Name the SPEF after the whole path, because every pass writes a final.odb.
  set spef_name [string map {/ _} [string trimleft [file rootname [file normalize $database]] /]]
  set spef $work/$spef_name.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    run define_process_corner -ext_model_index 0 X
    run extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    run write_spef $spef
  }
  run read_spef $spef
  puts "$check: parasitics extracted from the routed database ($spef)"
} else {
  run estimate_parasitics -placement
  puts "$check: note: no routing, parasitics are placement estimates"
}

# Walk a clock net forward through buffers, inverters and clock gates.
# Each sink is recorded as {pin kind gate}, where gate is the nearest clock
# gate above it, and every pin that the tree passes goes into tree_pins.
proc walk_tree {port} {
  global block
  set sinks {}
  set tree_pins {}
  set cells {}
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock net on port $port"
  }
  set queue [list [list [$bterm getNet] ""]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mterm [$iterm getMTerm]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$iterm isOutputSignal]} {
        lappend tree_pins $pin
        continue
      }
      if {[$master isBlock]} {
        lappend sinks [list $pin sram $gate]
        lappend tree_pins $pin
      } elseif {[string match *lgcp* [$master getName]]} {
        lappend sinks [list $pin gate $gate]
        lappend tree_pins $pin
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[$master isSequential]} {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend sinks [list $pin flop $gate]
          lappend tree_pins $pin
        } else {
          puts "clock_tree: note: clock reaches data pin $pin"
        }
      } else {
        lappend tree_pins $pin
        dict incr cells [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $gate]
          }
        }
      }
    }
  }
  return [list $sinks $tree_pins [dict keys $cells]]
}

proc pin_value {pin property} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL"} {
    fail "timer has no pin $pin"
  }
  set value [get_property $sta_pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at $pin"
  }
  return $value
}

# Measure dec_clk insertion and skew over flip-flop and SRAM clock pins
# Clock-gate clock pins are arrivals inside the tree, so they are listed but not judged.
lassign [walk_tree dec_clk] sinks tree_pins buffers
set kinds [dict create flop 0 gate 0 sram 0]
set arrivals [dict create]
set total 0.0
set earliest ""
set latest ""
foreach sink $sinks {
  lassign $sink pin kind gate
  dict incr kinds $kind
  set arrival [pin_value $pin arrival_max_rise]
  dict lappend arrivals $kind $arrival
  if {$kind eq "gate"} continue
  set total [expr {$total + $arrival}]
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $pin $arrival]
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $pin $arrival]
  }
}
set sink_count [expr {[dict get $kinds flop] + [dict get $kinds sram]}]
if {$sink_count == 0} {
  fail "dec_clk reaches no flip-flop or SRAM clock pin"
}
set mean [expr {$total / $sink_count}]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "%s: dec_clk sinks %d (flip-flops %d, SRAM clock pins %d)" $check \
  $sink_count [dict get $kinds flop] [dict get $kinds sram]]
puts [format "%s: dec_clk insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" $check \
  [lindex $earliest 1] $mean [lindex $latest 1] $skew]
foreach {kind label} {flop flip-flops sram "SRAM clock pins" gate "clock gates"} {
  if {![dict exists $arrivals $kind]} continue
  set values [lsort -real [dict get $arrivals $kind]]
  set note [expr {$kind eq "gate" ? "  (tree nodes, not judged)" : ""}]
  puts [format "%s:   %-15s %5d  insertion %.3f to %.3f ns%s" $check $label [llength $values] \
    [lindex $values 0] [lindex $values end] $note]
}

# List each clock gate's arrival
foreach sink $sinks {
  lassign $sink pin kind gate
  if {$kind ne "gate"} continue
  set above [expr {$gate eq "" ? "" : ", below gate $gate"}]
  puts [format "%s: clock gate %s arrival %.3f ns%s" $check $pin [pin_value $pin arrival_max_rise] $above]
}
puts "$check: earliest sink [lindex $earliest 0]"
puts "$check: worst sink [lindex $latest 0]"
set masters [dict create]
foreach name $buffers {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
set buffer_count 0
set other {}
dict for {master count} $masters {
  if {[string match *buf* $master] || [string match *inv* $master]} {
    incr buffer_count $count
  } else {
    lappend other "$master $count"
  }
}
puts "$check: dec_clk clock buffers and inverters $buffer_count"
if {[llength $other] > 0} {
  puts "$check: other cells in the dec_clk tree: [join $other {, }]"
}

set failures 0
if {[lindex $latest 1] > $insertion_limit} {
  puts [format "%s: insertion %.3f ns is over %.1f ns" $check [lindex $latest 1] $insertion_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "%s: skew %.3f ns is over %.1f ns" $check $skew $skew_limit]
  incr failures
}

# List the clock gate above every SRAM clock pin
# Symbol and extrinsic banks must be on ungated dec_clk. A window bank may sit
# only behind its own worker's gate.
foreach sink $sinks {
  lassign $sink pin kind gate
  if {$kind ne "sram"} continue
  set inst_name [lindex [split $pin /] 0]
  set master [[[$block findInst $inst_name] getMaster] getName]
  set above [expr {$gate eq "" ? "ungated" : "gate $gate"}]
  puts "$check: SRAM $pin ($master): $above"
  if {$gate eq ""} continue
  if {$master ne $window_master} {
    puts "$check: $pin must not be behind a clock gate"
    incr failures
  } elseif {![regexp {^g_worker\\?\[(\d+)\\?\]} $inst_name -> bank_worker]
            || ![regexp {^g_worker\\?\[(\d+)\\?\]} $gate -> gate_worker]
            || $bank_worker != $gate_worker} {
    puts "$check: $pin is behind $gate, not its own worker's gate"
    incr failures
  }
}

# Check slew at every pin of both trees against the SDC's clock-path limits
foreach clock {dec_clk hclk} {
  if {$clock eq "hclk"} {
    lassign [walk_tree hclk] hclk_sinks tree_pins hclk_buffers
  }
  if {![dict exists $slew_limits $clock]} {
    puts "$check: the SDC sets no clock-path slew limit on $clock, none checked"
    continue
  }
  set limit [dict get $slew_limits $clock]
  set worst ""
  set over 0
  foreach pin [lsort -unique $tree_pins] {
    set slew [pin_value $pin slew_max]
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $pin $slew]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "%s: slew %.3f ns at %s is over %.3f ns" $check $slew $pin $limit]
      }
    }
  }
  puts [format "%s: %s slew worst %.3f ns at %s over %d pins, limit %.3f ns, %d over" $check $clock \
    [lindex $worst 1] [lindex $worst 0] [llength [lsort -unique $tree_pins]] $limit $over]
  incr failures $over
}

if {$failures > 0} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
