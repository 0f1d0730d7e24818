source flow/common.tcl
source flow/stage_report.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# global routes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose

# repair against the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
# extraction of the routed lane read slews up to 6% over the global-route estimate, so repair keeps 20% of margin
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/route_congestion_final.rpt

# antennas
check_antennas -report_file $out/route_antenna.rpt
estimate_parasitics -global_routing
report_stage global_route

# detailed routes
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/route_antenna_final.rpt

save_checkpoint routed
