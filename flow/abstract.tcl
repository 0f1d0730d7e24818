source flow/common.tcl
load_checkpoint placed
set corner $::env(CORNER)

# views for the top, from the constraints without port drivers and loads
set rxpcs_timing_view 1
read_constraints
wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $out/views/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
}
