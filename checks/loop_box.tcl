# Recursion loop boxes
set check loop_box
set box_limit 200.0
set report_lines {}
set failures {}
set problems {}

# Print and keep a report line
proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

# Write the verdict and the report
proc finish {} {
  global check failures problems report_lines
  if {[llength $problems] > 0} {
    say "$check: cannot run ([join $problems {, }])"
  } elseif {[llength $failures] > 0} {
    say "$check: failed ([join $failures {, }])"
  } else {
    say "$check: passed"
  }
  if {[info exists ::env(LOOP_REPORT)] && $::env(LOOP_REPORT) ne ""} {
    set file [open $::env(LOOP_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
  }
  if {[llength $problems] > 0} {
    exit 2
  }
  if {[llength $failures] > 0} {
    exit 1
  }
}

# Tell sequential cells and macros from logic
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Collect a logic cone
# The walk goes forward through loads or backward through drivers and stops at
# every sequential cell and macro.
proc logic_cone {nets direction} {
  set cells [dict create]
  set seen [dict create]
  set from [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set onward [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $from} continue
      set inst [$iterm getInst]
      if {[dict exists $cells $inst] || [is_sequential $inst]} continue
      dict set cells $inst 1
      foreach next [$inst getITerms] {
        if {[$next getIoType] eq $onward && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $cells
}

# Interpolate a percentile of a sorted list
proc percentile {values fraction} {
  set position [expr {$fraction * ([llength $values] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $values] - 1)}]
  set weight [expr {$position - $low}]
  return [expr {[lindex $values $low] * (1.0 - $weight) + [lindex $values $high] * $weight}]
}

# Measure a net by its routed wire, else its global-route guides, else its pins
# The wire is walked path by path, because dbWire getLength returns a pointer in
# Tcl. A guide box is one gcell wide, so its length less its width is the span
# between the centres of its end gcells. Via and pin guides add nothing.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    $paths -delete
    $path -delete
    $shape -delete
    return [list $length "routed wire"]
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    set length 0
    foreach guide $guides {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy])}]
      set short [expr {min([$box dx], [$box dy])}]
      incr length [expr {$long - $short}]
    }
    return [list $length "route guides"]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $length "pin half-perimeter"]
}

# Measure one loop
proc measure_loop {worker recursion} {
  global block check box_limit failures um
  set label "worker $worker $recursion"

  # Find the loop registers
  set prefix "g_worker\[$worker\].u_worker.u_${recursion}_acs.loop_metric"
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] == 0 && [is_sequential $inst]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    say "$check: $label: no loop registers"
    lappend failures "$label has no loop registers"
    return
  }

  # Intersect the cones from Q and to D
  # Only the D pin is followed, because the scan input can come from another
  # loop register through hold buffers that are not part of the recursion.
  set outputs {}
  set inputs {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs [$iterm getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  set forward [logic_cone $outputs forward]
  set backward [logic_cone $inputs backward]
  set loop [dict create]
  foreach register $registers {
    dict set loop $register 1
  }
  set logic 0
  foreach inst [dict keys $forward] {
    if {[dict exists $backward $inst]} {
      dict set loop $inst 1
      incr logic
    }
  }
  if {$logic == 0} {
    say "$check: $label: [llength $registers] registers but no combinational cells between them"
    lappend failures "$label has no combinational cells"
    return
  }

  # Box the cell centres and the cells
  set xs {}
  set ys {}
  set full_box ""
  foreach inst [dict keys $loop] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$full_box eq ""} {
      set full_box $corners
    } else {
      lassign $full_box x0 y0 x1 y1
      set full_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set x10 [expr {[percentile $xs 0.1] / $um}]
  set x90 [expr {[percentile $xs 0.9] / $um}]
  set y10 [expr {[percentile $ys 0.1] / $um}]
  set y90 [expr {[percentile $ys 0.9] / $um}]
  set width [expr {$x90 - $x10}]
  set height [expr {$y90 - $y10}]
  lassign $full_box x0 y0 x1 y1

  # List the macros that overlap the full box
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend macros [string map {\\ ""} [$inst getName]]
    }
  }

  # Find the longest loop net
  set longest ""
  foreach inst [dict keys $loop] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      set inside 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && [dict exists $loop [$load getInst]]} {
          set inside 1
          break
        }
      }
      if {!$inside} continue
      lassign [net_length $net] length measure
      if {$longest eq "" || $length > [lindex $longest 1]} {
        set longest [list $net $length $measure [[$inst getMaster] getName]]
      }
    }
  }
  lassign $longest net length measure driver

  say [format "%s: %s: %d registers, %d cells, 10-90%% box %.1f x %.1f um at (%.1f %.1f), full box %.1f x %.1f um at (%.1f %.1f), macros %s, longest net %s %.1f um (%s), driven by %s" \
    $check $label [llength $registers] [dict size $loop] $width $height $x10 $y10 \
    [expr {($x1 - $x0) / $um}] [expr {($y1 - $y0) / $um}] [expr {$x0 / $um}] [expr {$y0 / $um}] \
    [expr {[llength $macros] ? [join $macros " "] : "none"}] \
    [string map {\\ ""} [$net getName]] [expr {$length / $um}] $measure $driver]

  # Judge the box and the macros
  if {$width > $box_limit || $height > $box_limit} {
    lappend failures [format "%s box %.1f x %.1f um over %.0f x %.0f um" $label $width $height $box_limit $box_limit]
  }
  if {[llength $macros] > 0} {
    set noun [expr {[llength $macros] == 1 ? "macro" : "macros"}]
    lappend failures "$label overlaps [llength $macros] $noun"
  }
}

# Read the database
if {![info exists ::env(LOOP_DB)] || $::env(LOOP_DB) eq ""} {
  lappend problems "LOOP_DB is not set"
  finish
}
set database $::env(LOOP_DB)
if {![file readable $database]} {
  lappend problems "cannot read $database"
  finish
}
if {[catch {read_db $database} message]} {
  lappend problems "read_db stopped: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  lappend problems "$database holds no block"
  finish
}
set um [expr {double([$block getDbUnitsPerMicron])}]
say "$check: database $database"

# Measure the four loops
foreach worker {0 1} {
  foreach recursion {fwd bwd} {
    if {[catch {measure_loop $worker $recursion} message]} {
      say "$check: worker $worker $recursion: $message"
      lappend problems "worker $worker $recursion stopped with a Tcl error"
    }
  }
}
finish
