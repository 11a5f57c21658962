# Fill of a routed database
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(FILL_DB)
set out $::env(FILL_OUT)

# Fill the rows with plain filler cells. Decap cells break M1.b of the kit's rules.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
unset_dont_touch [get_cells *]
global_connect
check_placement -verbose

# write the database, layout and netlist
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v
puts "fill: wrote $out.odb, $out.def and $out.v"
