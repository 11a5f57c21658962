# Instance budget of the timing ECO
set base_path $::env(BUDGET_BASE)
set eco_path $::env(BUDGET_ECO)
set limit 3.0
if {[info exists ::env(BUDGET_LIMIT_PCT)]} {
  set limit $::env(BUDGET_LIMIT_PCT)
}
set skipped_masters {sg13g2_fill_* sg13g2_decap_*}

# Record master, place and orientation of each cell, fill, decap and taps aside.
proc cell_states {path} {
  global skipped_masters
  if {![file readable $path]} {
    puts "eco_budget: FAIL, cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set skip 0
    foreach pattern $skipped_masters {
      if {[string match $pattern [$master getName]]} {
        set skip 1
      }
    }
    if {$skip} continue
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $states
}

# read both databases
puts "eco_budget: base $base_path"
set base [cell_states $base_path]
puts "eco_budget: ECO $eco_path"
set eco [cell_states $eco_path]
if {[dict size $base] == 0 || [dict size $eco] == 0} {
  puts "eco_budget: FAIL, a database holds no cells"
  exit 1
}

# Sort each cell into one kind of change. A cell both resized and moved counts once, as resized.
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master x y orient
  lassign $state new_master new_x new_y new_orient
  if {$master ne $new_master} {
    incr resized
  } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    incr moved
  }
}
dict for {name state} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# report and judge
set touched [expr {$added + $removed + $resized + $moved}]
set percent [expr {100.0 * $touched / [dict size $base]}]
puts [format "%-10s %8s" kind cells]
foreach {kind count} [list added $added removed $removed resized $resized moved $moved touched $touched base [dict size $base]] {
  puts [format "%-10s %8d" $kind $count]
}
if {$percent > $limit} {
  puts [format "eco_budget: FAIL, %.2f%% of the base's cells touched (limit %.1f%%)" $percent $limit]
  exit 1
}
puts [format "eco_budget: PASS, %.2f%% of the base's cells touched (limit %.1f%%)" $percent $limit]
