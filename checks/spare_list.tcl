# Spare cell listing of a final database
set usage {usage: SPARE_DB=DB.odb SPARE_LIST=FILE.txt openroad -exit -no_init -no_splash checks/spare_list.tcl}

if {![info exists ::env(SPARE_DB)] || ![file exists $::env(SPARE_DB)] || ![info exists ::env(SPARE_LIST)]} {
  puts $usage
  puts "spare_list: cannot run, no database or no list file given"
  exit 2
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is used once an input leaves its cluster's tie nets or its output drives a load.
proc used {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_*_tie* [$net getName]]} {
      return 1
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        ![string match spare_*_tie* [$net getName]]} {
      return 1
    }
  }
  return 0
}

# List every spare with its master, place and use
set list [open $::env(SPARE_LIST) w]
puts $list [format "%-44s %-16s %9s %9s %s" cell master x_um y_um used]
set count 0
set used_count 0
set ties 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set in_use [used $inst]
  set master [[$inst getMaster] getName]
  puts $list [format "%-44s %-16s %9.2f %9.2f %s" [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$in_use ? "yes" : "no"}]]
  incr count
  if {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {$in_use} {
    incr used_count
  }
}
puts $list "spare_list: $count spare cells ($ties ties), $used_count used"
close $list
if {$count == 0} {
  puts "spare_list: FAIL, no spare cells in $::env(SPARE_DB)"
  exit 1
}
puts "spare_list: $count spare cells ($ties ties), $used_count used, listed in $::env(SPARE_LIST)"
