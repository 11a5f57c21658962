# Timing repair and detailed placement of sctcm_dec
source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_OUT)/5_1_gpl.odb
set out $::env(FLOW_OUT)

# Buffer every data port, so that no port meets logic directly. The buffers start at their
# pins and are legalized below.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Buffer the scan outputs as well. They are constant under the functional constraints
# (scan_mode low), and buffer_ports passes them over.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] scan_out_buffer_$chain]
  set output [odb::dbNet_create $block scan_out_buffered_$chain]
  [$buffer findITerm A] connect [$bterm getNet]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

# add the spare cell clusters
source $flow_dir/spares.tcl

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -match_cell_footprint

# Legalize before repairing timing, so that the repairs see real wire lengths.
detailed_placement
estimate_parasitics -placement
report_corner_slack $out/place_before_repair.rpt

# repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -match_cell_footprint

# Delay dec_rst_n into the reset synchronizer's own flops. In shift mode scan_mode bypasses the
# synchronizer, dec_rst_n is a dec_clk input, and these two flops, nearest the port, have the
# shortest removal paths. The flow times func mode, where dec_rst_n is asynchronous, and never
# sees those checks: pass 37 met them by 0.025 ns at the fast corner and pass 38 missed by
# 0.017 ns.
set reset_delay_cell sg13g2_dlygate4sd1_1
insert_buffer -buffer_cell $reset_delay_cell -buffer_name reset_sync_delay -net_name reset_sync_delayed \
  -load_pins [get_pins {u_rst_sync.reset_q1_reg/RESET_B u_rst_sync.reset_q2_reg/RESET_B}]

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
check_spare_places
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# report timing at the slow corner
estimate_parasitics -placement
report_corner_slack $out/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $out/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt
tee -file $out/place_area.rpt {report_design_area}
report_cell_kinds $out/place_cells.rpt

# picture the placement
save_image -resolution 1.5 $out/place.png

save_stage 5_2_place
