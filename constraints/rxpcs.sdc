source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# link layer
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 400 [get_ports ll_*]
set_output_delay {*}$core_outside -min 0 [get_ports ll_*]

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan: bits 3l to 3l+2 are lane l's chains on rxclkl, core_clk and ring_clk, then four top chains on
# core_clk and one on ring_clk, each port with half its clock's period
for {set bit 0} {$bit < 29} {incr bit} {
  if {$bit < 24} {
    set clock [lindex [list rxclk[expr {$bit / 3}] core_clk ring_clk] [expr {$bit % 3}]]
  } else {
    set clock [expr {$bit < 28 ? "core_clk" : "ring_clk"}]
  }
  set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# asynchronous inputs
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock ring_clk 0 [get_ports rst_ring_n]
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rxclk$lane 0 [get_ports rst_rx${lane}_n]
  set_input_delay -clock core_clk 0 -add_delay [get_ports rst_rx${lane}_n]
}
# rst_core_n reaches the top's core_clk synchronizer and each lane's, bounded by the core period with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n reaches the ring_clk synchronizers, bounded like the other resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
# each rst_rxl_n goes straight to its lane's synchronizers, bounded like the other resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_rx*]
set_false_path -hold -from [get_ports rst_rx*]

# crossings between core_clk and ring_clk
# configuration reaches core_clk synchronizers and is quasi-static, bounded by the core period with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# status and counter snapshots reach ring registers behind synchronized handshakes, bounded by the core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the srams have a typical view alone, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
