`timescale 1ns/1ps
module scan_top_tb;

  reg clk = 1'b0;
  wire [28:0] scan_in;
  wire [28:0] scan_out;

  // every clock port shifts at 10 ns
  always #5 clk = ~clk;

  rxpcs dut (
    .rxclk0        (clk),
    .rxclk1        (clk),
    .rxclk2        (clk),
    .rxclk3        (clk),
    .rxclk4        (clk),
    .rxclk5        (clk),
    .rxclk6        (clk),
    .rxclk7        (clk),
    .rst_rx0_n     (1'b1),
    .rst_rx1_n     (1'b1),
    .rst_rx2_n     (1'b1),
    .rst_rx3_n     (1'b1),
    .rst_rx4_n     (1'b1),
    .rst_rx5_n     (1'b1),
    .rst_rx6_n     (1'b1),
    .rst_rx7_n     (1'b1),
    .pma_data0     (64'd0),
    .pma_data1     (64'd0),
    .pma_data2     (64'd0),
    .pma_data3     (64'd0),
    .pma_data4     (64'd0),
    .pma_data5     (64'd0),
    .pma_data6     (64'd0),
    .pma_data7     (64'd0),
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

  scan_shift #(.CHAINS(29)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
