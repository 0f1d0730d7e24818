# clocks, all at the shift rate
create_clock -name rxclk -period 10000 [get_ports rxclk]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# shift mode releases the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rxpcs_lane.sdc]

# pma, with the functional budget counted from the registers' mean clock arrival
set pma_outside [at_mean_arrival rxclk]
set_input_delay {*}$pma_outside -max 1150 [get_ports pma_data*]
set_input_delay {*}$pma_outside -min 0 [get_ports pma_data*]
