module lane_ring (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output wire       ring_out_valid,
  output wire [7:0] ring_out_data,
  input  wire       rx_clk,
  input  wire       rx_rst_n,
  input  wire       header_lock,
  input  wire       marker_lock,
  input  wire [2:0] lane_number,
  input  wire       header_error,
  input  wire       slip,
  input  wire       seed_mismatch,
  input  wire       marker_miss,
  input  wire       reload,
  input  wire       lock_loss,
  output wire       lane_enable,
  output reg        relock,
  input  wire       clock_ok
);

  localparam LANE_CONTROL    = 8'h00;
  localparam LANE_STATUS     = 8'h01;
  localparam SNAPSHOT        = 8'h04;
  localparam SNAP_STATUS     = 8'h05;
  localparam COUNTER_CLEAR   = 8'h06;
  localparam HEADER_ERRORS   = 8'h08;
  localparam SLIPS           = 8'h09;
  localparam SEED_MISMATCHES = 8'h0A;
  localparam MARKER_MISSES   = 8'h0B;
  localparam RELOADS         = 8'h0C;
  localparam LOCK_LOSSES     = 8'h0D;

  wire        reg_write;
  wire        reg_read;
  wire [7:0]  reg_address;
  wire [31:0] reg_write_data;
  reg  [31:0] reg_read_data;
  reg         reg_error;

  rxpcs_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // lane control
  reg  enable;
  reg  relock_sent;
  reg  relock_waiting;
  wire relock_seen_ring;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b1;
    end else if (reg_write && reg_address == LANE_CONTROL) begin
      enable <= reg_write_data[0];
    end
  end

  // relock handshake in four phases, held at 0 in a ring reset so that nothing circulates
  wire relock_request = reg_write && reg_address == LANE_CONTROL && reg_write_data[1];
  wire relock_idle = !relock_sent && !relock_seen_ring;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      relock_sent <= 1'b0;
      relock_waiting <= 1'b0;
    end else if (relock_idle) begin
      relock_sent <= relock_request || relock_waiting;
      relock_waiting <= 1'b0;
    end else begin
      if (relock_seen_ring) begin
        relock_sent <= 1'b0;
      end
      if (relock_request) begin
        relock_waiting <= 1'b1;
      end
    end
  end

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_enable_sync (
    .clk (rx_clk),
    .d   (enable),
    .q   (lane_enable)
  );

  wire relock_rx;
  reg  relock_seen;

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_relock_sync (
    .clk (rx_clk),
    .d   (relock_sent),
    .q   (relock_rx)
  );

  // in reset the acknowledge follows the request, so the reset starts no hunt of its own
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      relock_seen <= relock_rx;
      relock <= 1'b0;
    end else begin
      relock_seen <= relock_rx;
      relock <= relock_rx && !relock_seen;
    end
  end

  rxpcs_sync #(.STAGES(2), .WIDTH(1)) u_relock_seen_sync (
    .clk (ring_clk),
    .d   (relock_seen),
    .q   (relock_seen_ring)
  );

  // live status
  wire [5:0] status_ring;

  rxpcs_sync #(.STAGES(2), .WIDTH(6)) u_status_sync (
    .clk (ring_clk),
    .d   ({lane_number, clock_ok, marker_lock, header_lock}),
    .q   (status_ring)
  );

  // counters, saturating, a clear in the same cycle as an event wins
  wire         count_clear;
  reg  [191:0] counters;
  wire [5:0]   events = {lock_loss, reload, marker_miss, seed_mismatch, slip, header_error};

  genvar c;
  generate
    for (c = 0; c < 6; c = c + 1) begin : g_counter
      wire [31:0] value = counters[32*c +: 32];

      always @(posedge rx_clk) begin
        if (!rx_rst_n || count_clear) begin
          counters[32*c +: 32] <= 32'd0;
        end else if (events[c] && value != 32'hFFFF_FFFF) begin
          counters[32*c +: 32] <= value + 32'd1;
        end
      end
    end
  endgenerate

  // snapshot
  wire         snapshot_request = reg_write & (reg_address == SNAPSHOT);
  wire         clear_request = reg_write & (reg_address == COUNTER_CLEAR);
  wire [1:0]   snapshot_status;
  wire [191:0] snapshot_data;

  rxpcs_snapshot #(.WIDTH(192)) u_snapshot (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .snapshot_request (snapshot_request),
    .clear_request    (clear_request),
    .snapshot_status  (snapshot_status),
    .snapshot_data    (snapshot_data),
    .count_clk        (rx_clk),
    .count_rst_n      (rx_rst_n),
    .count_value      (counters),
    .count_clear      (count_clear)
  );

  // register map
  always @(*) begin
    reg_error = 1'b0;
    case (reg_address)
      LANE_CONTROL:    reg_read_data = {31'd0, enable};
      LANE_STATUS:     reg_read_data = {26'd0, status_ring};
      SNAPSHOT:        reg_read_data = 32'd0;
      SNAP_STATUS:     reg_read_data = {30'd0, snapshot_status};
      COUNTER_CLEAR:   reg_read_data = 32'd0;
      HEADER_ERRORS:   reg_read_data = snapshot_data[31:0];
      SLIPS:           reg_read_data = snapshot_data[63:32];
      SEED_MISMATCHES: reg_read_data = snapshot_data[95:64];
      MARKER_MISSES:   reg_read_data = snapshot_data[127:96];
      RELOADS:         reg_read_data = snapshot_data[159:128];
      LOCK_LOSSES:     reg_read_data = snapshot_data[191:160];
      default: begin
        reg_read_data = 32'd0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
