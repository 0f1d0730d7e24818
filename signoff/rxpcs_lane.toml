include = "signoff/rxpcs_lane.limits.toml"
design = "designs/rxpcs_lane.json"

[files]
synth = "build/rxpcs_lane/synth.v"
odb = "build/rxpcs_lane/final.odb"
gds = "build/rxpcs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxpcs_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs_lane.shift.sdc"]

# the lane's port budgets follow the top's floorplan: pma inputs timed at the pin with 50 ps for the
# top's port buffers, outputs to the top with 400 ps of the core_clk period left for the top's wires
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pma_data*"
modes = ["func"]
input_ns = [0.0, 1.15]
against = "pin"

[[timing.port]]
name = "pma_data*"
modes = ["shift"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = "blk_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "syn_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
