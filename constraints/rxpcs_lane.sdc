source /opt/signoff/sdc.tcl

# drivers and loads
# timing views for the top are written without drivers, since write_timing_model would count a driver into every arc
if {![info exists ::rxpcs_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# core interface to the top
set core_outputs [get_ports {blk_* syn_* lane_locked lane_clock_ok}]
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# scan, chain 0 on rxclk, 1 on core_clk, 2 on ring_clk, each port with half its clock's period
foreach {bit clock} {0 rxclk 1 core_clk 2 ring_clk} {
  set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# asynchronous inputs
set_input_delay -clock rxclk 0 [get_ports rst_rx_n]
set_input_delay -clock core_clk 0 -add_delay [get_ports rst_rx_n]
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock ring_clk 0 [get_ports rst_ring_n]
# rst_rx_n meets a synchronizer on rxclk and one on core_clk, so it is bounded by the core period with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]
# rst_core_n meets only its core_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n meets only its ring_clk synchronizer, bounded like the others
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# gray pointers from rxclk to core_clk
# each fifo's write pointer changes one bit at a time, so its bits are bounded to one core period with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxclk] -to [get_cells {u_ebuf.u_fifo.u_pointer_sync.chain*}]
set_false_path -hold -from [get_clocks rxclk] -to [get_cells {u_ebuf.u_fifo.u_pointer_sync.chain*}]
# the same for the syndrome fifo
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxclk] -to [get_cells {u_synfifo.u_fifo.u_pointer_sync.chain*}]
set_false_path -hold -from [get_clocks rxclk] -to [get_cells {u_synfifo.u_fifo.u_pointer_sync.chain*}]

# other crossings
# fifo entries, lock and clock monitor levels cross into synchronizers or are read after a synchronized pointer, bounded by the core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks core_clk]
# status and snapshot values reach ring registers behind synchronized handshakes, bounded by the rxclk period
set_max_delay 2482 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks ring_clk]
# lane enable, relock and snapshot requests reach rxclk synchronizers, bounded by the rxclk period
set_max_delay 2482 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rxclk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rxclk]
# the clock monitor's flag reaches a ring synchronizer, bounded by the core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
