# Synthesis of sctcm_dec
yosys -import
source [file dirname [info script]]/settings.tcl

set out $::env(FLOW_OUT)
set start [clock seconds]
set rtl_files $::env(RTL_FILES)
set cell_lib $platform/lib/sg13g2_stdcell_$cell_corner($synth_corner).lib

# read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach master $sram_masters {
  read_liberty -overwrite -setattr liberty_cell -lib [sram_view $master lib $macro_corner($synth_corner)]
}

# elaborate the RTL, with the revision's defines
set defines [list -D SYNTHESIS]
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -D $name
  }
}
read_slang {*}$defines --top $design --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# map register arrays word by word
# Left to synth, memory_share and opt_mem_widen merge an array of eight words into two
# words of four, and the flops then bear names such as group_q[1][0] that the RTL gives
# to another element. Mapping the arrays first keeps the RTL's names.
yosys proc
yosys memory_collect
yosys memory_map

# run generic synthesis flat
synth -flatten -top $design -run :fine
synth -top $design -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Name every flop after the register it holds so that names survive later runs.
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SR*
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt

# map logic for delay without buffering
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib -constr $constraints \
  -D $synth_period_ps {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# check and write
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat -liberty $cell_lib

# count cells by kind
package require json
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib
set file [open $out/synth_stat.json]
set stat [json::json2dict [read $file]]
close $file
set counts [dict create]
dict for {cell count} [dict get $stat modules \\$design num_cells_by_type] {
  foreach {pattern kind} $cell_kinds {
    if {[string match $pattern $cell]} {
      dict incr counts $kind $count
      break
    }
  }
}
set file [open $out/synth_cells.rpt w]
foreach {pattern kind} $cell_kinds {
  if {[dict exists $counts $kind]} {
    puts $file [format "%-10s %6d" $kind [dict get $counts $kind]]
  }
}
puts $file [format "%-10s %6d" all [tcl::mathop::+ {*}[dict values $counts]]]
close $file
puts "synth: cells by kind\n[string trim [exec cat $out/synth_cells.rpt]]"

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
set file [open $out/synth.time w]
puts $file [expr {[clock seconds] - $start}]
close $file
puts "synth: wrote $out/synth.v after [expr {[clock seconds] - $start}] s"
