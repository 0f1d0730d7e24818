source flow/common.tcl
load_checkpoint pdn
read_constraints
wire_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# port buffers, so that every switching port sees a buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# cells first, then the pins beside them, then cells again
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$pin_exclude
global_placement {*}$place_options -density $place_density

save_checkpoint global
