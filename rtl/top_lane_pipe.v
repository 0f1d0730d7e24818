module top_lane_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_blk_valid,
  input  wire [63:0]  in_blk_data,
  input  wire         in_blk_type,
  input  wire         in_blk_marker,
  input  wire         in_blk_lock_lost,
  input  wire         in_syn_valid,
  input  wire [139:0] in_syn_data,
  input  wire [16:0]  in_syn_tag,
  input  wire         in_lane_locked,
  input  wire         in_lane_clock_ok,

  output wire         out_blk_valid,
  output wire [63:0]  out_blk_data,
  output wire         out_blk_type,
  output wire         out_blk_marker,
  output wire         out_blk_lock_lost,
  output wire         out_syn_valid,
  output wire [139:0] out_syn_data,
  output wire [16:0]  out_syn_tag,
  output wire         out_lane_locked,
  output wire         out_lane_clock_ok
);

  reg         blk_valid_1;
  reg         blk_valid_2;
  reg  [66:0] blk_entry_1;
  reg  [66:0] blk_entry_2;
  reg         syn_valid_1;
  reg [156:0] syn_entry_1;
  reg  [1:0]  status_1;
  reg  [1:0]  status_2;

  wire        blk_clock_1;
  wire        blk_clock_2;
  wire        syn_clock_1;

  // valid and status stages
  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid_1 <= 1'b0;
      blk_valid_2 <= 1'b0;
      syn_valid_1 <= 1'b0;
      status_1 <= 2'b00;
      status_2 <= 2'b00;
    end else begin
      blk_valid_1 <= in_blk_valid;
      blk_valid_2 <= blk_valid_1;
      syn_valid_1 <= in_syn_valid;
      status_1 <= {in_lane_clock_ok, in_lane_locked};
      status_2 <= status_1;
    end
  end

  // block entry stages, clocked only when an entry moves
  rxpcs_clock_gate u_gate_blk_1 (
    .clk         (clk),
    .enable      (in_blk_valid),
    .test_enable (scan_en),
    .gated_clk   (blk_clock_1)
  );

  rxpcs_clock_gate u_gate_blk_2 (
    .clk         (clk),
    .enable      (blk_valid_1),
    .test_enable (scan_en),
    .gated_clk   (blk_clock_2)
  );

  always @(posedge blk_clock_1) begin
    blk_entry_1 <= {in_blk_lock_lost, in_blk_marker, in_blk_type, in_blk_data};
  end

  always @(posedge blk_clock_2) begin
    blk_entry_2 <= blk_entry_1;
  end

  // syndrome entry stage
  // one stage is enough, because the syndrome hold registers in top_synsum are the second
  rxpcs_clock_gate u_gate_syn_1 (
    .clk         (clk),
    .enable      (in_syn_valid),
    .test_enable (scan_en),
    .gated_clk   (syn_clock_1)
  );

  always @(posedge syn_clock_1) begin
    syn_entry_1 <= {in_syn_tag, in_syn_data};
  end

  assign out_blk_valid = blk_valid_2;
  assign out_blk_data = blk_entry_2[63:0];
  assign out_blk_type = blk_entry_2[64];
  assign out_blk_marker = blk_entry_2[65];
  assign out_blk_lock_lost = blk_entry_2[66];
  assign out_syn_valid = syn_valid_1;
  assign out_syn_data = syn_entry_1[139:0];
  assign out_syn_tag = syn_entry_1[156:140];
  assign out_lane_locked = status_2[0];
  assign out_lane_clock_ok = status_2[1];

endmodule
