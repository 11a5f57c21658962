# Hand-off views of sctcm_dec
source [file dirname [info script]]/load.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $views

# Load one corner only. With several corners in one session, the timing model of the fast
# corner takes the slow corner's delays.
set cell_corner(typical) typ_1p20V_25C
set macro_corner(typical) typ_1p20V_25C
if {![info exists cell_corner($corner)]} {
  error "views: unknown corner $corner"
}
set corners [list $corner]
read_libraries
read_db $out/final.odb

# Read the mode's constraints with the tree built. The ports' driving cells are left out,
# because the timing model would count them into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $flow_dir/wire_rc.tcl

# The kit's extraction rules hold one process corner, so every corner's parasitics come from
# it, with the capacitance scaled for the corner.
extract_corners $views/${design}_extracted_$mode

# Write the constraints of each mode as the timer read them.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: wrote $views/${design}_$mode.sdc"
}

# Write parasitics and the timing model of the functional mode at each corner.
if {$mode eq "func"} {
  file copy -force $views/${design}_extracted_$mode.$corner.spef $views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$cell_corner($corner) $views/${design}_$corner.lib
  puts "views: wrote $views/${design}_$corner.spef and $views/${design}_$corner.lib"
}

# Write the abstract once.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef $views/$design.lef
  puts "views: wrote $views/$design.lef"
  write_verilog -include_pwr_gnd $views/${design}_physical.v
  puts "views: wrote $views/${design}_physical.v"
}
