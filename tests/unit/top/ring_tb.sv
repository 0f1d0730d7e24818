`timescale 1ns/1ps

module ring_tb;

  reg ring_clk = 1'b0;
  reg core_clk = 1'b0;
  reg core_run = 1'b1;
  always #5 ring_clk = ~ring_clk;
  always #0.5 if (core_run) core_clk = ~core_clk;

  reg          ring_rst_n;
  reg          core_rst_n;
  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         core_enable;
  wire [1:0]   core_width;
  wire [7:0]   core_lane_mask;
  wire [11:0]  core_marker_period;
  reg          core_aligned;
  reg  [7:0]   core_lane_locked;
  reg  [7:0]   core_lane_clock_ok;
  reg  [223:0] core_counters;
  wire         core_counter_clear;

  top_ring dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_enable        (core_enable),
    .core_width         (core_width),
    .core_lane_mask     (core_lane_mask),
    .core_marker_period (core_marker_period),
    .core_aligned       (core_aligned),
    .core_lane_locked   (core_lane_locked),
    .core_lane_clock_ok (core_lane_clock_ok),
    .core_counters      (own_codewords ? {core_counters[223:32], codewords} : core_counters),
    .core_counter_clear (core_counter_clear)
  );

  integer errors = 0;

  // codeword counter of the core domain, cleared by the node. The tally is cleared by the core
  // reset alone, so it shows a clear that nothing asked for.
  reg        own_codewords = 1'b0;
  reg        counting = 1'b0;
  reg [31:0] codewords = 32'd0;
  integer    tally = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || core_counter_clear) begin
      codewords <= 32'd0;
    end else if (counting) begin
      codewords <= codewords + 32'd1;
    end
    if (!core_rst_n) begin
      tally <= 0;
    end else if (counting) begin
      tally <= tally + 1;
    end
  end

  // clear pulses, and those deep in a ring reset
  integer ring_reset_age = 0;
  integer pulses = 0;
  integer pulses_in_ring_reset = 0;

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
  end

  always @(negedge core_clk) begin
    if (core_counter_clear) begin
      pulses = pulses + 1;
      if (ring_reset_age >= 3) pulses_in_ring_reset = pulses_in_ring_reset + 1;
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // collect frames leaving the node
  reg [7:0] out_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  task automatic frame(input [1:0] op, input [3:0] node, input [7:0] address, input [31:0] data, output [1:0] status, output [31:0] result);
    reg [7:0] bytes [0:5];
    integer i;
    bytes[0] = {op, 2'b00, node};
    bytes[1] = address;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    @(negedge ring_clk);
    out_bytes.delete();
    for (i = 0; i < 6; i = i + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    if (out_bytes.size() != 6) begin
      fail($sformatf("%0d bytes out", out_bytes.size()));
      status = 2'b00;
      result = 32'd0;
    end else begin
      status = out_bytes[0][5:4];
      result = {out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]};
      if (out_bytes[0][3:0] != node - 4'd1 || out_bytes[1] != address) begin
        fail("header not passed on");
      end
    end
  endtask

  task automatic write_register(input [7:0] address, input [31:0] data);
    reg [1:0] status;
    reg [31:0] result;
    frame(2'b01, 4'd0, address, data, status, result);
    if (status != 2'b01) fail($sformatf("write %h: status %b", address, status));
  endtask

  task automatic check_register(input [7:0] address, input [31:0] expected);
    reg [1:0] status;
    reg [31:0] result;
    frame(2'b00, 4'd0, address, 32'hDEADBEEF, status, result);
    if (status != 2'b01 || result != expected) begin
      fail($sformatf("read %h: status %b data %h, expected %h", address, status, result, expected));
    end
  endtask

  // count core-side enable drops, which force a realignment
  integer enable_drops;
  reg     enable_last;

  always @(posedge core_clk) begin
    enable_last <= core_enable;
    if (enable_last && !core_enable) begin
      enable_drops = enable_drops + 1;
    end
  end

  reg [1:0]  status;
  reg [31:0] result;
  integer    i;

  // a COUNTER_CLEAR frame with a ring reset of 160 to 200 ns first sampled on edge offset of the
  // write, which the node makes on the edge after the last byte
  task automatic clear_frame_and_ring_reset(input integer offset, input integer hold);
    reg [7:0] bytes [0:5];
    bytes[0] = 8'h40;
    bytes[1] = 8'h06;
    for (int i = 2; i < 6; i = i + 1) bytes[i] = 8'h00;
    @(negedge ring_clk);
    fork
      begin
        for (int i = 0; i < 6; i = i + 1) begin
          ring_in_valid = 1'b1;
          ring_in_data = bytes[i];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
      end
      begin
        repeat (6 + offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (hold) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge ring_clk);
  endtask

  // the counter must read as many cycles as it counted since its last clear
  task automatic check_codewords(input string what);
    reg [1:0]  status;
    reg [31:0] result;
    counting = 0;
    repeat (4) @(posedge ring_clk);
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    frame(2'b00, 4'd0, 8'h05, 32'd0, status, result);
    if (result != 32'd2) fail($sformatf("%s: SNAP_STATUS reads %0d", what, result));
    frame(2'b00, 4'd0, 8'h08, 32'd0, status, result);
    if (status != 2'b01 || result != codewords) begin
      fail($sformatf("%s: CODEWORDS reads %0d, counter %0d", what, result, codewords));
    end
  endtask

  task automatic sweep_ring_reset;
    own_codewords = 1;
    for (int offset = -3; offset <= 10; offset = offset + 1) begin
      string what;
      what = $sformatf("ring reset on edge %0d of a COUNTER_CLEAR write", offset);
      counting = 1;
      pulses = 0;
      pulses_in_ring_reset = 0;
      repeat (3) @(posedge ring_clk);
      clear_frame_and_ring_reset(offset, 16 + $urandom_range(4));
      if (pulses > 1 || (offset <= 0 && pulses != 0) || (offset >= 2 && pulses != 1)) begin
        fail($sformatf("%s: %0d clear pulses", what, pulses));
      end
      if (pulses_in_ring_reset != 0) begin
        fail($sformatf("%s: %0d clear pulses while the ring reset was held", what, pulses_in_ring_reset));
      end
      check_codewords(what);
    end
  endtask

  task automatic test_main;
    ring_rst_n = 0;
    core_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    core_aligned = 1;
    core_lane_locked = 8'hA5;
    core_lane_clock_ok = 8'h3C;
    enable_drops = 0;
    for (i = 0; i < 7; i = i + 1) begin
      core_counters[32*i +: 32] = 32'h1000 * (i + 1) + i;
    end
    repeat (20) @(posedge ring_clk);
    ring_rst_n = 1;
    core_rst_n = 1;
    repeat (4) @(posedge ring_clk);

    // reset values
    check_register(8'h00, 32'h52585038);
    check_register(8'h01, 32'h0000FF05);
    check_register(8'h02, 32'd1024);
    check_register(8'h03, 32'h003CA501);
    check_register(8'h05, 32'd0);
    if (!core_enable || core_width != 2'b10 || core_lane_mask != 8'hFF || core_marker_period != 12'd1024) begin
      fail("core configuration after reset");
    end

    // width and lane enables are kept while the receiver stays enabled
    write_register(8'h01, 32'h00000F03);
    check_register(8'h01, 32'h0000FF05);
    if (enable_drops != 0) fail("enable dropped by an ignored write");

    // disable and new width in one write, then enable
    write_register(8'h01, 32'h00000F02);
    check_register(8'h01, 32'h00000F02);
    repeat (2) @(posedge ring_clk);
    if (core_enable || core_width != 2'b01 || core_lane_mask != 8'h0F) fail("core configuration after disable");
    write_register(8'h01, 32'h00000F03);
    repeat (2) @(posedge ring_clk);
    if (!core_enable || core_width != 2'b01) fail("core configuration after enable");

    // marker period: any change drops the core enable once
    enable_drops = 0;
    write_register(8'h02, 32'hFFFF0003);
    check_register(8'h02, 32'd3);
    repeat (2) @(posedge ring_clk);
    if (core_marker_period != 12'd3 || !core_enable || enable_drops != 1) fail($sformatf("marker period change: %0d drops", enable_drops));

    // status levels
    core_aligned = 0;
    core_lane_locked = 8'h0F;
    core_lane_clock_ok = 8'hF0;
    repeat (3) @(posedge ring_clk);
    check_register(8'h03, 32'h00F00F00);

    // snapshot of the core counters
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);
    for (i = 0; i < 7; i = i + 1) begin
      check_register(8'h08 + i, 32'h1000 * (i + 1) + i);
    end
    core_counters[31:0] = 32'h12345678;
    check_register(8'h08, 32'h1000);

    // counter clear reaches the core domain as one pulse
    fork
      write_register(8'h06, 32'd0);
      begin
        integer pulses;
        pulses = 0;
        repeat (300) begin
          @(posedge core_clk);
          if (core_counter_clear) pulses = pulses + 1;
        end
        if (pulses != 1) fail($sformatf("%0d clear pulses", pulses));
      end
    join

    // a snapshot to the core domain in reset is not sent and reads 3 at once. Out of reset the
    // domain answers without a copy, the holding registers read 0, and the next one is sent.
    core_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    write_register(8'h04, 32'd0);
    check_register(8'h05, 32'd3);
    repeat (270) @(posedge ring_clk);
    check_register(8'h05, 32'd3);
    core_rst_n = 1;
    repeat (10) @(posedge ring_clk);
    check_register(8'h05, 32'd3);
    for (i = 0; i < 7; i = i + 1) begin
      check_register(8'h08 + i, 32'd0);
    end
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);
    check_register(8'h08, 32'h12345678);

    // a stopped core clock: the snapshot times out, later ones read 3 at once and change nothing,
    // and the late acknowledge fills the holding registers and lets the next one be sent
    core_run = 0;
    write_register(8'h04, 32'd0);
    repeat (200) @(posedge ring_clk);
    check_register(8'h05, 32'd1);
    repeat (70) @(posedge ring_clk);
    check_register(8'h05, 32'd3);
    core_counters[31:0] = 32'h0BAD0001;
    for (i = 0; i < 5; i = i + 1) begin
      write_register(8'h04, 32'd0);
      check_register(8'h05, 32'd3);
      check_register(8'h08, 32'h12345678);
      repeat (60) @(posedge ring_clk);
    end
    core_run = 1;
    repeat (10) @(posedge ring_clk);
    check_register(8'h05, 32'd3);
    check_register(8'h08, 32'h0BAD0001);
    core_counters[31:0] = 32'h0BAD0002;
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);
    check_register(8'h08, 32'h0BAD0002);

    // ring resets with the core clock stopped. A ring reset with the clock running returns both
    // numbers to 0, and one snapshot makes the acknowledge 1.
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (14) @(posedge ring_clk);
    check_register(8'h05, 32'd0);
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);
    core_run = 0;
    core_counters[31:0] = 32'h0BAD0003;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    write_register(8'h04, 32'd0);
    check_register(8'h05, 32'd3);
    check_register(8'h08, 32'h0BAD0002);
    core_run = 1;
    repeat (10) @(posedge ring_clk);
    check_register(8'h08, 32'h0BAD0003);
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);

    // with the acknowledge at 0, the first snapshot after a ring reset is sent and times out
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (14) @(posedge ring_clk);
    core_run = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    write_register(8'h04, 32'd0);
    check_register(8'h05, 32'd1);
    repeat (270) @(posedge ring_clk);
    check_register(8'h05, 32'd3);
    core_run = 1;
    repeat (10) @(posedge ring_clk);
    write_register(8'h04, 32'd0);
    repeat (12) @(posedge ring_clk);
    check_register(8'h05, 32'd2);
    write_register(8'h01, 32'h00000F02);
    write_register(8'h01, 32'h00000F03);

    // unknown address and frames for other nodes
    frame(2'b00, 4'd0, 8'h07, 32'h01020304, status, result);
    if (status != 2'b11 || result != 32'h01020304) fail($sformatf("unknown address: status %b data %h", status, result));
    frame(2'b01, 4'd3, 8'h01, 32'h00000000, status, result);
    if (status != 2'b00 || result != 32'h00000000) fail("frame for lane 2 changed");
    check_register(8'h01, 32'h00000F03);

    // writes to read-only registers change nothing
    write_register(8'h00, 32'h0);
    check_register(8'h00, 32'h52585038);

    // ring reset returns the configuration to its reset values
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    check_register(8'h01, 32'h0000FF05);
    if (!core_enable || core_width != 2'b10 || core_lane_mask != 8'hFF || core_marker_period != 12'd1024) begin
      fail("core configuration after ring reset");
    end

    // ring resets around the landing of a counter clear
    sweep_ring_reset();
  endtask

  // every reset from a random start state, the ring reset released last after counted cycles
  task automatic test_powerup;
    ring_rst_n = 0;
    core_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    core_aligned = 0;
    core_lane_locked = 8'h00;
    core_lane_clock_ok = 8'hFF;
    core_counters = 224'd0;
    own_codewords = 1;
    counting = 1;
    repeat (20) @(posedge ring_clk);
    core_rst_n = 1;
    repeat (150 + $urandom_range(50)) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    if (pulses != 0) fail($sformatf("%0d clear pulses after power-up, %0d in the ring reset", pulses, pulses_in_ring_reset));
    check_register(8'h05, 32'd0);
    check_codewords("power-up");
    if (codewords != tally) fail($sformatf("power-up: codewords %0d, %0d cycles since the core reset", codewords, tally));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "main";
    if (test == "powerup") begin
      test_powerup();
    end else if (test == "main") begin
      test_main();
    end else begin
      fail({"unknown test ", test});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
