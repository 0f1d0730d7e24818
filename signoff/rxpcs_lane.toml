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

# crossings, as the specification's section on clock-domain crossings lists them
[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_core_rx_reset.stage", "u_rx_reset.stage"]
reason = "rst_rx_n is asynchronous and meets a reset synchronizer on rxclk and one on core_clk for the FIFO read sides"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
reason = "rst_core_n is asynchronous and meets its core_clk reset synchronizer only"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage"]
reason = "rst_ring_n is asynchronous and meets its ring_clk reset synchronizer only"

[[crossing]]
scheme = "synchroniser"
from = ["locked_rx", "u_clock_monitor.clock_ok", "u_clock_monitor.toggle", "u_descram.lane_number", "u_descram.marker_lock", "u_ebuf.u_fifo.u_pointer_sync.d", "u_ebuf.u_fifo.write_lap", "u_gearbox.header_lock", "u_ring.enable", "u_ring.relock_seen", "u_ring.relock_sent", "u_ring.u_snapshot.acknowledge_sequence", "u_ring.u_snapshot.clear_seen", "u_ring.u_snapshot.clear_sent", "u_ring.u_snapshot.request_sequence", "u_synfifo.u_fifo.u_pointer_sync.d", "u_synfifo.u_fifo.write_lap"]
reason = "levels, toggles, handshake sequence numbers and Gray write pointers, each into a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.u_fifo.entries"]
to = ["u_ebuf.blk_chunk_start", "u_ebuf.blk_data", "u_ebuf.blk_lock_lost", "u_ebuf.blk_marker", "u_ebuf.blk_type"]
reason = "elastic buffer entries are written before the Gray write pointer that covers them and read only below the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_synfifo.u_fifo.entries"]
to = ["u_synfifo.syn_data", "u_synfifo.syn_tag"]
reason = "syndrome FIFO entries are written before the Gray write pointer that covers them and read only below the synchronized pointer"

[[crossing]]
scheme = "other"
from = ["u_ring.snapshot_data"]
to = ["u_ring.reg_write_data", "u_ring.u_node.shift"]
reason = "snapshot values are captured on rxclk and held until the next request, and the ring reads them only after the synchronized acknowledge number shows the capture done; the testbench run ring checks the values read"

# scan is stitched after synthesis and compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# the lane at its own ports, on the reference model's sets in tests/cases/lane, which the design's
# bench data already holds
[[extra_bench]]
top = "lane_tb"
files = ["tests/unit/lane/lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+set=traffic +test=stream_exact", "+set=fallback +test=stream_exact", "+set=x1 +test=stream_exact",
            "+set=slip +test=stream_exact", "+set=traffic +test=clock", "+set=long +test=reset", "+set=long +test=control",
            "+set=long +test=relock"]
