# Global route, repair and antennas of sctcm_dec
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_OUT)/7_cts.odb
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# Route globally with less capacity on the crowded lower layers.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 40 -verbose \
  -congestion_report_file $out/route_congestion.rpt]

# Read overflow and wire length from the router's summary.
proc route_summary {log} {
  set overflow unknown
  regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  set wire_length unknown
  regexp {Total wirelength: ([\d.]+) um} $log -> wire_length
  return [list $overflow $wire_length]
}
lassign [route_summary $route_log] overflow wire_length
puts "route: overflow $overflow, wire length $wire_length um"

# report timing on global routes
estimate_parasitics -global_routing
report_corner_slack $out/route_global_slack.rpt

# Keep the repairs off the clock tree.
set clock_cells [get_cells {clock_* clkbuf_*}]
set_dont_touch $clock_cells

# Repair slew, capacitance and fanout, then setup, then hold, on the global-route parasitics,
# and legalize. Slew and capacitance aim 20% under their limits, as on routed wires, because
# the detailed route lengthens some nets (pass 31: beta_start[26] at 2.636 ns against 2.507 ns
# after the routed round).
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -match_cell_footprint
detailed_placement
check_placement -verbose
unset_dont_touch $clock_cells
global_connect

# Route the whole block globally again. Routing only the changed nets, with congestion allowed,
# detoured them through the full symbol channels (pass 10: overflow 219 before the repair and
# 1,794 after, setup -2.94 ns before and -6.05 ns after).
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 40 -verbose \
  -congestion_report_file $out/route_congestion_repaired.rpt]
lassign [route_summary $route_log] overflow wire_length
puts "route: after repair, overflow $overflow, wire length $wire_length um"

# Antennas are repaired after detailed routing, where the router's own wires are checked.

# report
estimate_parasitics -global_routing
report_corner_slack $out/route_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout net} -digits 3 -scenes slow > $out/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  -scenes fast > $out/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route_drv.rpt
report_cell_kinds $out/route_cells.rpt
set report [open $out/route_summary.rpt w]
puts $report "overflow $overflow"
puts $report "wire_length_um $wire_length"
close $report

# Time the same wires at the ECO's period, to show the margin that the ECO starts from.
set ::env(DEC_CLK_PERIOD) $eco_period
read_constraints
report_corner_slack $out/route_eco_slack.rpt

save_stage 8_1_route
