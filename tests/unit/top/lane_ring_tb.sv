`timescale 1ns/1ps

module lane_ring_tb;

  reg rx_run = 1'b1;
  reg ring_clk = 1'b0;
  reg rx_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;
  always #1.241 if (rx_run) rx_clk = ~rx_clk;

  reg        ring_rst_n = 1'b0;
  reg        rx_rst_n = 1'b0;
  reg        ring_in_valid = 1'b0;
  reg  [7:0] ring_in_data = 8'd0;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;
  reg        slip = 1'b0;
  wire       lane_enable;
  wire       relock;

  lane_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .header_lock    (1'b1),
    .marker_lock    (1'b1),
    .lane_number    (3'd5),
    .header_error   (1'b0),
    .slip           (slip),
    .seed_mismatch  (1'b0),
    .marker_miss    (1'b0),
    .reload         (1'b0),
    .lock_loss      (1'b0),
    .lane_enable    (lane_enable),
    .relock         (relock),
    .clock_ok       (1'b1)
  );

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // slip events on rxclk, counted by the bench from the last rx reset
  reg     counting = 1'b0;
  integer tally = 0;

  always @(negedge rx_clk) begin
    slip <= counting && $urandom_range(1) == 1;
  end

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      tally <= 0;
    end else if (slip) begin
      tally <= tally + 1;
    end
  end

  // relock pulses, those deep in a ring reset and those after an rx reset
  integer ring_reset_age = 0;
  integer rx_reset_age = 0;
  integer pulses = 0;
  integer pulses_in_ring_reset = 0;
  integer pulses_after_rx_reset = 0;

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
  end

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_reset_age <= 1;
    end else if (rx_reset_age != 0) begin
      rx_reset_age <= rx_reset_age + 1;
    end
  end

  always @(negedge rx_clk) begin
    if (relock) begin
      pulses = pulses + 1;
      if (ring_reset_age >= 3) pulses_in_ring_reset = pulses_in_ring_reset + 1;
      if (rx_reset_age != 0) pulses_after_rx_reset = pulses_after_rx_reset + 1;
    end
  end

  task automatic start_case;
    pulses = 0;
    pulses_in_ring_reset = 0;
    pulses_after_rx_reset = 0;
    rx_reset_age = 0;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic check_pulses(input string what, input integer least, input integer most);
    if (pulses < least || pulses > most) begin
      fail($sformatf("%s: %0d relock pulses, expected %0d to %0d", what, pulses, least, most));
    end
    if (pulses_in_ring_reset != 0) begin
      fail($sformatf("%s: %0d relock pulses while the ring reset was held", what, pulses_in_ring_reset));
    end
    if (pulses_after_rx_reset != 0) begin
      fail($sformatf("%s: %0d relock pulses after the rx reset", what, pulses_after_rx_reset));
    end
  endtask

  // frames, the lane node answers node 0
  reg [7:0] out_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
    end
  end

  task automatic send_bytes(input [1:0] op, input [7:0] address, input [31:0] data);
    reg [7:0] bytes [0:5];
    bytes[0] = {op, 2'b00, 4'd0};
    bytes[1] = address;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int i = 0; i < 6; i = i + 1) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic frame(input [1:0] op, input [7:0] address, input [31:0] data, output [1:0] status, output [31:0] result);
    @(negedge ring_clk);
    out_bytes.delete();
    send_bytes(op, address, data);
    repeat (4) @(posedge ring_clk);
    if (out_bytes.size() != 6) begin
      fail($sformatf("%0d bytes out", out_bytes.size()));
      status = 2'b00;
      result = 32'd0;
    end else begin
      status = out_bytes[0][5:4];
      result = {out_bytes[2], out_bytes[3], out_bytes[4], out_bytes[5]};
    end
  endtask

  task automatic write_register(input [7:0] address, input [31:0] data);
    reg [1:0]  status;
    reg [31:0] result;
    frame(2'b01, address, data, status, result);
    if (status != 2'b01) fail($sformatf("write %h: status %b", address, status));
  endtask

  task automatic check_register(input string what, input [7:0] address, input [31:0] expected);
    reg [1:0]  status;
    reg [31:0] result;
    frame(2'b00, address, 32'hDEADBEEF, status, result);
    if (status != 2'b01 || result != expected) begin
      fail($sformatf("%s: read %h: status %b data %0d, expected %0d", what, address, status, result, expected));
    end
  endtask

  // events stop first, so SLIPS must read the bench's count from base exactly
  task automatic check_slips(input string what, input integer base);
    counting = 1'b0;
    repeat (4) @(negedge ring_clk);
    write_register(8'h04, 32'd0);
    repeat (12) @(negedge ring_clk);
    check_register(what, 8'h05, 32'd2);
    check_register(what, 8'h09, tally - base);
  endtask

  // a relock write with a ring reset of 160 to 200 ns first sampled on edge offset of the write,
  // which the node makes on the edge after the last byte
  task automatic relock_and_ring_reset(input integer offset, input integer hold);
    @(negedge ring_clk);
    fork
      send_bytes(2'b01, 8'h00, 32'd3);
      begin
        repeat (6 + offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (hold) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge ring_clk);
  endtask

  task automatic test_handshake;
    string  what;
    integer cleared_at;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    check_register("reset", 8'h00, 32'd1);
    if (lane_enable !== 1'b1) fail("lane_enable low after reset");

    what = "one relock";
    start_case();
    write_register(8'h00, 32'd3);
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 1, 1);
    check_register(what, 8'h00, 32'd1);

    what = "enable written without relock";
    start_case();
    write_register(8'h00, 32'd0);
    repeat (6) @(negedge ring_clk);
    if (lane_enable !== 1'b0) fail({what, ": lane_enable high"});
    write_register(8'h00, 32'd1);
    repeat (6) @(negedge ring_clk);
    if (lane_enable !== 1'b1) fail({what, ": lane_enable low"});
    check_pulses(what, 0, 0);

    // frames follow each other with one idle cycle, so the second lands during the handshake
    what = "two relocks in a row";
    start_case();
    @(negedge ring_clk);
    send_bytes(2'b01, 8'h00, 32'd3);
    @(negedge ring_clk);
    send_bytes(2'b01, 8'h00, 32'd3);
    repeat (30) @(negedge ring_clk);
    check_pulses(what, 2, 2);

    what = "relock with rxclk stopped";
    start_case();
    rx_run = 1'b0;
    write_register(8'h00, 32'd3);
    repeat (40) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    rx_run = 1'b1;
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 1, 1);

    for (int offset = -3; offset <= 10; offset = offset + 1) begin
      what = $sformatf("ring reset on edge %0d of a relock", offset);
      start_case();
      relock_and_ring_reset(offset, 16 + $urandom_range(4));
      if (offset <= 0) begin
        check_pulses(what, 0, 0);
      end else if (offset >= 2) begin
        check_pulses(what, 1, 1);
      end else begin
        check_pulses(what, 0, 1);
      end
      check_register(what, 8'h00, 32'd1);
    end

    // rx reset of 16 cycles at each point of the relock handshake
    for (int delay = 0; delay <= 80; delay = delay + 5) begin
      what = $sformatf("rx reset %0d ns after the last byte of a relock", delay);
      start_case();
      @(negedge ring_clk);
      fork
        send_bytes(2'b01, 8'h00, 32'd3);
        begin
          repeat (5) @(negedge ring_clk);
          #(delay);
          @(negedge rx_clk);
          rx_rst_n = 1'b0;
          repeat (16) @(negedge rx_clk);
          rx_rst_n = 1'b1;
        end
      join
      repeat (20) @(negedge ring_clk);
      check_pulses(what, 0, 1);
    end

    what = "rx reset alone";
    start_case();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (16) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 0, 0);

    // lane counters still clear once and count on
    what = "counter clear";
    counting = 1'b1;
    repeat (30) @(negedge ring_clk);
    counting = 1'b0;
    repeat (2) @(negedge ring_clk);
    write_register(8'h06, 32'd0);
    check_slips(what, tally);
    cleared_at = tally;
    counting = 1'b1;
    repeat (30) @(negedge ring_clk);
    check_slips(what, cleared_at);
  endtask

  // every reset from a random start state, the ring reset released last after counted slips
  task automatic test_powerup;
    repeat (20) @(negedge ring_clk);
    rx_rst_n = 1'b1;
    counting = 1'b1;
    repeat (150 + $urandom_range(50)) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    if (pulses != 0) fail($sformatf("%0d relock pulses after power-up, %0d in the ring reset", pulses, pulses_in_ring_reset));
    check_register("power-up", 8'h00, 32'd1);
    check_register("power-up", 8'h05, 32'd0);
    check_slips("power-up", 0);
    if (lane_enable !== 1'b1) fail("lane_enable low after power-up");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "handshake";
    if (test == "powerup") begin
      test_powerup();
    end else if (test == "handshake") begin
      test_handshake();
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
