module top_ring (
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         core_clk,
  input  wire         core_rst_n,
  output reg          core_enable,
  output wire [1:0]   core_width,
  output wire [7:0]   core_lane_mask,
  output wire [11:0]  core_marker_period,
  input  wire         core_aligned,
  input  wire [7:0]   core_lane_locked,
  input  wire [7:0]   core_lane_clock_ok,
  input  wire [223:0] core_counters,
  output wire         core_counter_clear
);

  localparam [31:0] IDENTITY = 32'h52585038;

  wire        reg_write;
  wire [7:0]  reg_address;
  wire [31:0] reg_write_data;
  reg  [31:0] reg_read_data;
  reg         reg_error;

  reg         control_enable;
  reg  [1:0]  control_width;
  reg  [7:0]  control_lane_mask;
  reg  [11:0] marker_period;
  wire [1:0]  snapshot_status;
  wire [223:0] snapshot_data;
  wire [16:0] status_ring;

  rxpcs_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_read       (),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // register file
  always @* begin
    reg_error = 1'b0;
    case (reg_address)
      8'h00: reg_read_data = IDENTITY;
      8'h01: reg_read_data = {16'd0, control_lane_mask, 5'd0, control_width, control_enable};
      8'h02: reg_read_data = {20'd0, marker_period};
      8'h03: reg_read_data = {8'd0, status_ring[16:9], status_ring[8:1], 7'd0, status_ring[0]};
      8'h05: reg_read_data = {30'd0, snapshot_status};
      8'h04, 8'h06: reg_read_data = 32'd0;
      8'h08: reg_read_data = snapshot_data[31:0];
      8'h09: reg_read_data = snapshot_data[63:32];
      8'h0A: reg_read_data = snapshot_data[95:64];
      8'h0B: reg_read_data = snapshot_data[127:96];
      8'h0C: reg_read_data = snapshot_data[159:128];
      8'h0D: reg_read_data = snapshot_data[191:160];
      8'h0E: reg_read_data = snapshot_data[223:192];
      default: begin
        reg_read_data = 32'd0;
        reg_error = 1'b1;
      end
    endcase
  end

  // width and lane enables change only while the receiver is disabled
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_enable <= 1'b1;
      control_width <= 2'b10;
      control_lane_mask <= 8'hFF;
      marker_period <= 12'd1024;
    end else if (reg_write && reg_address == 8'h01) begin
      control_enable <= reg_write_data[0];
      if (!(control_enable && reg_write_data[0])) begin
        control_width <= reg_write_data[2:1];
        control_lane_mask <= reg_write_data[15:8];
      end
    end else if (reg_write && reg_address == 8'h02) begin
      marker_period <= reg_write_data[11:0];
    end
  end

  rxpcs_snapshot #(.WIDTH(224)) u_snapshot (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .snapshot_request (reg_write && reg_address == 8'h04),
    .clear_request    (reg_write && reg_address == 8'h06),
    .snapshot_status  (snapshot_status),
    .snapshot_data    (snapshot_data),
    .count_clk        (core_clk),
    .count_rst_n      (core_rst_n),
    .count_value      (core_counters),
    .count_clear      (core_counter_clear)
  );

  // status levels into the ring domain
  rxpcs_sync #(.STAGES(2), .WIDTH(17)) u_status_sync (
    .clk (ring_clk),
    .d   ({core_lane_clock_ok, core_lane_locked, core_aligned}),
    .q   (status_ring)
  );

  // configuration into the core domain
  wire [22:0] config_core;
  reg  [22:0] config_held;

  rxpcs_sync #(.STAGES(2), .WIDTH(23)) u_config_sync (
    .clk (core_clk),
    .d   ({marker_period, control_lane_mask, control_width, control_enable}),
    .q   (config_core)
  );

  // the fields cross one by one, so the enable is held low until they agree for a cycle
  always @(posedge core_clk) begin
    config_held <= config_core;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= config_held[0] && (config_core == config_held);
    end
  end

  assign core_width = config_held[2:1];
  assign core_lane_mask = config_held[10:3];
  assign core_marker_period = config_held[22:11];

endmodule
