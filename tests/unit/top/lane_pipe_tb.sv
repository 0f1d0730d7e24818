`timescale 1ns/1ps

module lane_pipe_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst_n;
  reg          in_blk_valid;
  reg  [63:0]  in_blk_data;
  reg          in_blk_type;
  reg          in_blk_marker;
  reg          in_blk_lock_lost;
  reg          in_syn_valid;
  reg  [139:0] in_syn_data;
  reg  [16:0]  in_syn_tag;
  reg          in_lane_locked;
  reg          in_lane_clock_ok;
  wire         out_blk_valid;
  wire [63:0]  out_blk_data;
  wire         out_blk_type;
  wire         out_blk_marker;
  wire         out_blk_lock_lost;
  wire         out_syn_valid;
  wire [139:0] out_syn_data;
  wire [16:0]  out_syn_tag;
  wire         out_lane_locked;
  wire         out_lane_clock_ok;

  top_lane_pipe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .in_blk_valid      (in_blk_valid),
    .in_blk_data       (in_blk_data),
    .in_blk_type       (in_blk_type),
    .in_blk_marker     (in_blk_marker),
    .in_blk_lock_lost  (in_blk_lock_lost),
    .in_syn_valid      (in_syn_valid),
    .in_syn_data       (in_syn_data),
    .in_syn_tag        (in_syn_tag),
    .in_lane_locked    (in_lane_locked),
    .in_lane_clock_ok  (in_lane_clock_ok),
    .out_blk_valid     (out_blk_valid),
    .out_blk_data      (out_blk_data),
    .out_blk_type      (out_blk_type),
    .out_blk_marker    (out_blk_marker),
    .out_blk_lock_lost (out_blk_lock_lost),
    .out_syn_valid     (out_syn_valid),
    .out_syn_data      (out_syn_data),
    .out_syn_tag       (out_syn_tag),
    .out_lane_locked   (out_lane_locked),
    .out_lane_clock_ok (out_lane_clock_ok)
  );

  integer errors = 0;
  integer checked = 0;
  reg [68:0]  blk_sent [0:1];
  reg [157:0] syn_sent [0:0];
  reg [1:0]   status_sent [0:1];
  integer     n;

  // drive and check on the falling edge, two rising edges apart for blocks and one for syndromes
  initial begin
    rst_n = 0;
    {in_blk_valid, in_syn_valid, in_lane_locked, in_lane_clock_ok} = 4'b0000;
    repeat (4) @(negedge clk);
    rst_n = 1;
    for (n = 0; n < 2000; n = n + 1) begin
      @(negedge clk);
      if (n >= 2) begin
        if (out_blk_valid !== blk_sent[1][68] || (out_blk_valid && {out_blk_lock_lost, out_blk_marker, out_blk_type, out_blk_data} !== blk_sent[1][66:0])) begin
          errors = errors + 1;
        end
        if (out_syn_valid !== syn_sent[0][157] || (out_syn_valid && {out_syn_tag, out_syn_data} !== syn_sent[0][156:0])) begin
          errors = errors + 1;
        end
        if ({out_lane_clock_ok, out_lane_locked} !== status_sent[1]) begin
          errors = errors + 1;
        end
        checked = checked + 1;
      end
      in_blk_valid = ($urandom % 3) == 0;
      in_blk_data = {$urandom, $urandom};
      in_blk_type = $urandom;
      in_blk_marker = $urandom;
      in_blk_lock_lost = $urandom;
      in_syn_valid = ($urandom % 10) == 0;
      in_syn_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      in_syn_tag = $urandom;
      in_lane_locked = ($urandom % 50) != 0;
      in_lane_clock_ok = ($urandom % 50) != 0;
      blk_sent[1] = blk_sent[0];
      status_sent[1] = status_sent[0];
      blk_sent[0] = {in_blk_valid, 1'b0, in_blk_lock_lost, in_blk_marker, in_blk_type, in_blk_data};
      syn_sent[0] = {in_syn_valid, in_syn_tag, in_syn_data};
      status_sent[0] = {in_lane_clock_ok, in_lane_locked};
    end
    if (errors == 0 && checked > 1900) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d cycles", errors, checked);
    end
    $finish;
  end

endmodule
