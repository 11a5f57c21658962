# Shared loading for the OpenROAD stages
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_start [clock seconds]

proc read_libraries {} {
  global corners platform cell_corner macro_corner sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner [sram_view $master lib $macro_corner($corner)]
    }
  }
}

# Read the functional constraints with scan_en left free, so that the shift paths get hold repair.
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  source $::flow_dir/wire_rc.tcl
}

# Extract the routed wires and give each loaded corner its own copy of the parasitics. The
# kit's rules are nominal only, so the slow corner reads its capacitance 12% higher and the
# fast corner 12% lower, as sign-off does. An extraction that is not read back annotates no
# corner, and the timer then shows pin loads only.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}
proc extract_corners {base} {
  global platform corners capacitance_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $base.spef
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > $base.$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $base.$corner.spef}]} {
      error "extract: no capacitance unit to scale in $base.spef"
    }
    read_spef -corner $corner $base.$corner.spef
  }
}

proc load_stage {database} {
  read_libraries
  read_db $database
  read_constraints
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  set seconds [expr {[clock seconds] - $::stage_start}]
  set file [open $out/$name.time w]
  puts $file $seconds
  close $file
  puts "$name: wrote $out/$name.odb after $seconds s"
}

# Write worst slack and total negative slack of each corner.
proc report_corner_slack {file} {
  global corners
  set report [open $file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      set line [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check $worst $total]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Write the cell count by kind.
proc report_cell_kinds {file} {
  global cell_kinds
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach {pattern kind} $cell_kinds {
      if {[string match $pattern $name]} {
        dict incr counts $kind
        break
      }
    }
  }
  set report [open $file w]
  foreach {pattern kind} $cell_kinds {
    if {[dict exists $counts $kind]} {
      puts $report [format "%-10s %6d" $kind [dict get $counts $kind]]
    }
  }
  puts $report [format "%-10s %6d" all [tcl::mathop::+ {*}[dict values $counts]]]
  close $report
  puts "cells by kind:\n[string trim [exec cat $file]]"
}
