`timescale 1ns/1ps
module scan_lane_tb;

  reg clk = 1'b0;
  wire [2:0] scan_in;
  wire [2:0] scan_out;

  // every clock port shifts at 10 ns
  always #5 clk = ~clk;

  rxpcs_lane dut (
    .rxclk         (clk),
    .rst_rx_n      (1'b1),
    .pma_data      (64'd0),
    .core_clk      (clk),
    .rst_core_n    (1'b1),
    .ring_clk      (clk),
    .rst_ring_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(.CHAINS(3)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
