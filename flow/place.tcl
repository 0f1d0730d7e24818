source flow/common.tcl
load_checkpoint stitch
read_constraints
wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

# electrical repair, then setup at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint placed
