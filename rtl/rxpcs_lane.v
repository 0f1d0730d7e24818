module rxpcs_lane #(
  parameter EB_DEPTH = 8
) (
  input  wire         rxclk,
  input  wire         rst_rx_n,
  input  wire [63:0]  pma_data,
  input  wire         core_clk,
  input  wire         rst_core_n,
  input  wire         ring_clk,
  input  wire         rst_ring_n,
  output wire         blk_valid,
  output wire [63:0]  blk_data,
  output wire         blk_type,
  output wire         blk_marker,
  output wire         blk_chunk_start,
  output wire         blk_lock_lost,
  output wire         syn_valid,
  output wire         syn_start,
  output wire [39:0]  syn_data,
  output reg          lane_locked,
  output wire         lane_clock_ok,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 3'b000;

  // resets
  wire rx_rst_n;
  wire core_own_rst_n;
  wire core_rx_rst_n;
  wire ring_rst_n;

  rxpcs_reset_sync u_rx_reset (
    .clk         (rxclk),
    .rst_async_n (rst_rx_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rx_rst_n)
  );

  rxpcs_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_own_rst_n)
  );

  rxpcs_reset_sync u_core_rx_reset (
    .clk         (core_clk),
    .rst_async_n (rst_rx_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rx_rst_n)
  );

  rxpcs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_n)
  );

  // an rx reset also empties the read sides
  wire core_rst_n = core_own_rst_n & core_rx_rst_n;

  // rx datapath
  wire        lane_enable;
  wire        relock;
  wire        block_valid;
  wire [66:0] block;
  wire        header_lock;
  wire        block_locked;
  wire        header_error;
  wire        slip;

  lane_gearbox u_gearbox (
    .clk          (rxclk),
    .rst_n        (rx_rst_n),
    .pma_data     (pma_data),
    .relock       (relock),
    .block_valid  (block_valid),
    .block        (block),
    .header_lock  (header_lock),
    .block_locked (block_locked),
    .header_error (header_error),
    .slip_event   (slip)
  );

  wire        fold_valid;
  wire [65:0] fold_bits;
  wire [3:0]  fold_row;
  wire        fold_last;
  wire [16:0] fold_tag;
  wire        block_write;
  wire [67:0] block_entry;
  wire        marker_lock;
  wire [2:0]  lane_number;
  wire        seed_mismatch;
  wire        marker_miss;
  wire        reload;
  wire        lock_loss;

  lane_descram u_descram (
    .clk           (rxclk),
    .rst_n         (rx_rst_n),
    .enable        (lane_enable),
    .relock        (relock),
    .block_valid   (block_valid),
    .block         (block),
    .header_lock   (block_locked),
    .fold_valid    (fold_valid),
    .fold_bits     (fold_bits),
    .fold_row      (fold_row),
    .fold_last     (fold_last),
    .fold_tag      (fold_tag),
    .write_enable  (block_write),
    .write_data    (block_entry),
    .marker_lock   (marker_lock),
    .lane_number   (lane_number),
    .seed_mismatch (seed_mismatch),
    .marker_miss   (marker_miss),
    .reload        (reload),
    .lock_loss     (lock_loss)
  );

  wire         syndrome_write;
  wire [16:0]  syndrome_tag;
  wire [139:0] syndromes;

  lane_syndrome u_syndrome (
    .clk             (rxclk),
    .rst_n           (rx_rst_n),
    .fold_valid      (fold_valid),
    .fold_bits       (fold_bits),
    .fold_row        (fold_row),
    .fold_last       (fold_last),
    .fold_tag        (fold_tag),
    .write_enable    (syndrome_write),
    .write_tag       (syndrome_tag),
    .write_syndromes (syndromes)
  );

  // crossings to core_clk
  lane_ebuf #(.EB_DEPTH(EB_DEPTH)) u_ebuf (
    .rx_clk          (rxclk),
    .rx_rst_n        (rx_rst_n),
    .write_enable    (block_write),
    .write_data      (block_entry),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_type        (blk_type),
    .blk_marker      (blk_marker),
    .blk_chunk_start (blk_chunk_start),
    .blk_lock_lost   (blk_lock_lost)
  );

  wire         entry_ready;
  wire         entry_valid;
  wire [139:0] entry_syndromes;
  wire [16:0]  entry_tag;

  lane_synfifo u_synfifo (
    .rx_clk          (rxclk),
    .rx_rst_n        (rx_rst_n),
    .write_enable    (syndrome_write),
    .write_tag       (syndrome_tag),
    .write_syndromes (syndromes),
    .test_enable     (scan_en),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .read_enable     (entry_ready),
    .syn_valid       (entry_valid),
    .syn_data        (entry_syndromes),
    .syn_tag         (entry_tag)
  );

  // syndrome entries leave in four beats
  lane_synbeat u_synbeat (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_syndromes (entry_syndromes),
    .entry_tag       (entry_tag),
    .entry_ready     (entry_ready),
    .syn_valid       (syn_valid),
    .syn_start       (syn_start),
    .syn_data        (syn_data)
  );

  // lock level
  reg  locked_rx;
  wire locked_core;

  always @(posedge rxclk) begin
    if (!rx_rst_n) begin
      locked_rx <= 1'b0;
    end else begin
      locked_rx <= header_lock & marker_lock;
    end
  end

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_locked_sync (
    .clk (core_clk),
    .d   (locked_rx),
    .q   (locked_core)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_locked <= 1'b0;
    end else begin
      lane_locked <= locked_core;
    end
  end

  // The monitor's core side is cleared by the rx reset alone (its core_clk synchronizer), so
  // lane_clock_ok keeps its level through rst_core_n alone, while rxclk runs on.
  lane_clock_monitor u_clock_monitor (
    .rx_clk     (rxclk),
    .rx_rst_n   (rx_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rx_rst_n),
    .clock_ok   (lane_clock_ok)
  );

  // ring node
  lane_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rx_clk         (rxclk),
    .rx_rst_n       (rx_rst_n),
    .header_lock    (header_lock),
    .marker_lock    (marker_lock),
    .lane_number    (lane_number),
    .header_error   (header_error),
    .slip           (slip),
    .seed_mismatch  (seed_mismatch),
    .marker_miss    (marker_miss),
    .reload         (reload),
    .lock_loss      (lock_loss),
    .lane_enable    (lane_enable),
    .relock         (relock),
    .clock_ok       (lane_clock_ok)
  );

endmodule
