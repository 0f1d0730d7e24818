# clocks
create_clock -name rxclk -period 2482 [get_ports rxclk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 75 [get_clocks rxclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_en]
# functional mode holds the test controls of reset synchronizers off
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rxpcs_lane.sdc]

# pma, timed against rxclk at the pin, with 50 ps for the top's port buffers
set_input_delay -clock rxclk -max 1150 [get_ports pma_data*]
set_input_delay -clock rxclk -min 0 [get_ports pma_data*]
