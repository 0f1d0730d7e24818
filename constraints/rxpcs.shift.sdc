# clocks, all at the shift rate
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rxclk$lane -period 10000 [get_ports rxclk$lane]
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# shift mode releases the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rxpcs.sdc]

# pma, with the functional budgets counted from the registers' mean clock arrival
foreach lane {0 1 2 3 4 5 6 7} {
  set pma_outside [at_mean_arrival rxclk$lane]
  set_input_delay {*}$pma_outside -max 1100 [get_ports pma_data$lane*]
  set_input_delay {*}$pma_outside -min 0 [get_ports pma_data$lane*]
}
