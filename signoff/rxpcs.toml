include = ["signoff/rxpcs.limits.toml", "signoff/rxpcs.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rxpcs/synth.v"
odb = "build/rxpcs/final.odb"
gds = "build/rxpcs/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[macro]]
name = "rxpcs_lane"
lef = "build/rxpcs_lane/views/rxpcs_lane.lef"
gds = "build/rxpcs_lane/final.gds"
lib = { slow = "build/rxpcs_lane/views/rxpcs_lane_slow.lib", fast = "build/rxpcs_lane/views/rxpcs_lane_fast.lib", typical = "build/rxpcs_lane/views/rxpcs_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rxpcs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpcs.shift.sdc"]

# drivers and loads of every port, and the budgets that the locked limits give for func only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pma_data*"
modes = ["shift"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = "ll_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan is stitched after synthesis and compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# crossings of the top; each lane synchronizes its own resets and crossings, as its own run shows
[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_core_n", "rst_ring_n"]
to = ["u_lane*.rst_rx_n", "u_lane*.rst_core_n", "u_lane*.rst_ring_n"]
reason = "the resets pass straight to the lane partitions, which meet them with their own reset synchronizers (the lane's crossings check lists them)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
reason = "rst_core_n is asynchronous and meets the top's core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage"]
reason = "rst_ring_n is asynchronous and meets the top's ring_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_extract.ll_aligned", "u_lane*.lane_clock_ok", "u_lane*.lane_locked", "u_pipe*.out_lane_clock_ok", "u_pipe*.out_lane_locked", "u_ring.control_enable", "u_ring.control_lane_mask", "u_ring.control_width", "u_ring.marker_period", "u_ring.u_snapshot.acknowledge_sequence", "u_ring.u_snapshot.clear_seen", "u_ring.u_snapshot.clear_sent", "u_ring.u_snapshot.request_sequence"]
reason = "status levels into ring_clk, quasi-static configuration into core_clk and the snapshot handshake numbers, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ring.snapshot_data"]
to = ["u_ring.reg_write_data", "u_ring.u_node.shift"]
reason = "counter snapshots are captured on core_clk and held until the next request, and the ring reads them only after the synchronized acknowledge number shows the capture done; the testbench run ring checks the values read"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs carry data only in shift mode; in functional mode scan_en holds every scan mux on its functional input, as the equivalence check with scan_en at 0 proves, so their setup is false there"
