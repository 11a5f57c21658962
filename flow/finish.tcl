# Fill and final database of sctcm_dec
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/8_2_drt.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Fill the rows with plain filler cells. Decap cells break M1.b of the kit's rules.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells

# Connect every supply pin. The clock tree's own cells were marked dont-touch, which
# global_connect skips.
unset_dont_touch [get_cells *]
global_connect
check_placement -verbose

# write the final database, layout and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
puts "finish: wrote $out/final.odb, final.def and final.v"

# Follow a net through buffers and delay cells to the scan inputs and scan outputs that it reaches.
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Follow a clock pin back through the tree to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Trace every chain from its scan_in port and write one line each.
set report [open $out/scan_chains.rpt w]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set clock ""
  set net [$scan_in getNet]
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "finish: chain $chain branches or ends after $length flops: $next"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    incr length
    if {$clock eq ""} {
      set clock [clock_port [$object findITerm CLK]]
    }
    set net [[$object findITerm Q] getNet]
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "finish: chain $chain ends on $scan_out"
  }
  set line "chain $chain clock $clock length $length in scan_in\[$chain\] out $scan_out"
  puts "finish: $line"
  puts $report $line
  incr chain
}
close $report

# Picture the routed layout without the supply nets, whose Metal5 straps would cover it.
save_image -resolution 3 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/final.png
