`timescale 1ns/1ps

module snapshot_tb;

  localparam IDLE    = 2'd0;
  localparam DONE    = 2'd2;
  localparam TIMEOUT = 2'd3;

  // clocks, the count clock with a phase step between cases
  reg  ring_clk = 1'b0;
  reg  count_clk = 1'b0;
  reg  count_run = 1'b1;
  real count_half = 0.5;
  real count_step = 0.0;

  always #5 ring_clk = ~ring_clk;

  always begin
    real delay;
    delay = count_half + count_step;
    count_step = 0.0;
    #(delay);
    if (count_run) count_clk = ~count_clk;
  end

  reg         ring_rst_n = 1'b0;
  reg         count_rst_n = 1'b0;
  reg         snapshot_request = 1'b0;
  reg         clear_request = 1'b0;
  wire [1:0]  snapshot_status;
  wire [31:0] snapshot_data;
  reg  [31:0] counter = 32'd0;
  wire        count_clear;

  rxpcs_snapshot #(.WIDTH(32)) dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .snapshot_request (snapshot_request),
    .clear_request    (clear_request),
    .snapshot_status  (snapshot_status),
    .snapshot_data    (snapshot_data),
    .count_clk        (count_clk),
    .count_rst_n      (count_rst_n),
    .count_value      (counter),
    .count_clear      (count_clear)
  );

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // counter of the count domain, a clear wins over an event. The tally is cleared by the
  // reset alone, so it shows a clear that nothing asked for.
  reg     counting = 1'b0;
  reg     every_cycle = 1'b1;
  integer tally = 0;
  integer tally_at_clear = 0;

  always @(posedge count_clk) begin
    reg event_now;
    event_now = counting && (every_cycle || $urandom_range(1) == 1);
    if (!count_rst_n) begin
      tally <= 0;
    end else if (event_now) begin
      tally <= tally + 1;
    end
    if (!count_rst_n) begin
      tally_at_clear <= 0;
    end else if (count_clear) begin
      tally_at_clear <= event_now ? tally + 1 : tally;
    end
    if (!count_rst_n || count_clear) begin
      counter <= 32'd0;
    end else if (event_now) begin
      counter <= counter + 32'd1;
    end
  end

  // clear pulses, those deep in a ring reset and those after a count-domain reset
  integer ring_reset_age = 0;
  integer count_reset_age = 0;
  integer pulses = 0;
  integer pulses_in_ring_reset = 0;
  integer pulses_after_count_reset = 0;

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
  end

  always @(posedge count_clk) begin
    if (!count_rst_n) begin
      count_reset_age <= 1;
    end else if (count_reset_age != 0) begin
      count_reset_age <= count_reset_age + 1;
    end
  end

  always @(negedge count_clk) begin
    if (count_clear) begin
      pulses = pulses + 1;
      if (ring_reset_age >= 3) pulses_in_ring_reset = pulses_in_ring_reset + 1;
      if (count_reset_age != 0) pulses_after_count_reset = pulses_after_count_reset + 1;
    end
  end

  task automatic start_case;
    pulses = 0;
    pulses_in_ring_reset = 0;
    pulses_after_count_reset = 0;
    count_reset_age = 0;
    count_step = $urandom_range(1000) * count_half / 500.0;
    every_cycle = $urandom_range(1);
    counting = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // events stop first, so the snapshot must equal the counter exactly
  task automatic check_snapshot(input string what);
    integer cycles;
    counting = 1'b0;
    repeat (12) @(negedge ring_clk);
    snapshot_request = 1'b1;
    @(negedge ring_clk);
    snapshot_request = 1'b0;
    cycles = 0;
    while (snapshot_status != DONE && snapshot_status != TIMEOUT && cycles < 300) begin
      @(negedge ring_clk);
      cycles = cycles + 1;
    end
    if (snapshot_status != DONE) begin
      fail($sformatf("%s: snapshot status %0d", what, snapshot_status));
    end else if (snapshot_data !== counter) begin
      fail($sformatf("%s: snapshot %0d, counter %0d", what, snapshot_data, counter));
    end
  endtask

  task automatic check_pulses(input string what, input integer least, input integer most);
    if (pulses < least || pulses > most) begin
      fail($sformatf("%s: %0d clear pulses, expected %0d to %0d", what, pulses, least, most));
    end
    if (pulses_in_ring_reset != 0) begin
      fail($sformatf("%s: %0d clear pulses while the ring reset was held", what, pulses_in_ring_reset));
    end
    if (pulses_after_count_reset != 0) begin
      fail($sformatf("%s: %0d clear pulses after the count-domain reset", what, pulses_after_count_reset));
    end
  endtask

  task automatic write_clear;
    clear_request = 1'b1;
    @(negedge ring_clk);
    clear_request = 1'b0;
  endtask

  // the write is sampled on ring edge 0 and the reset first on ring edge offset
  task automatic clear_and_ring_reset(input integer offset, input integer hold);
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge ring_clk);
        write_clear();
      end
      begin
        if (offset > 0) repeat (offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (hold) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge ring_clk);
  endtask

  // ring reset of 160 to 200 ns in each ring cycle around the landing of a clear. A reset sampled
  // with the write or before it drops the write, and one after the clear has acted leaves it.
  task automatic sweep_ring_reset;
    integer offset;
    for (offset = -3; offset <= 12; offset = offset + 1) begin
      string what;
      what = $sformatf("count clock %0.3f ns, ring reset on edge %0d of a clear", 2 * count_half, offset);
      start_case();
      clear_and_ring_reset(offset, 16 + $urandom_range(4));
      if (offset <= 0) begin
        check_pulses(what, 0, 0);
      end else if (offset >= 2) begin
        check_pulses(what, 1, 1);
      end else begin
        check_pulses(what, 0, 1);
      end
      check_snapshot(what);
    end
  endtask

  // count-domain reset of 16 cycles at each point of a clear's handshake, from before the write
  // is sampled to after the acknowledge has fallen
  task automatic sweep_count_reset;
    for (int delay = 0; delay <= 80; delay = delay + (count_half < 1.0 ? 3 : 5)) begin
      string what;
      what = $sformatf("count clock %0.3f ns, count reset %0d ns after a clear", 2 * count_half, delay - 5);
      start_case();
      fork
        write_clear();
        begin
          #(delay);
          @(negedge count_clk);
          count_rst_n = 1'b0;
          repeat (16) @(negedge count_clk);
          count_rst_n = 1'b1;
        end
      join
      repeat (20) @(negedge ring_clk);
      check_pulses(what, 0, 1);
      check_snapshot(what);
    end
  endtask

  task automatic other_cases;
    string what;
    integer count_held;
    integer tally_held;

    what = $sformatf("count clock %0.3f ns, one clear", 2 * count_half);
    start_case();
    write_clear();
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 1, 1);
    check_snapshot(what);

    // the second write waits for the end of the first handshake
    for (int gap = 0; gap < 8; gap = gap + 1) begin
      what = $sformatf("count clock %0.3f ns, two clears %0d ring cycles apart", 2 * count_half, gap + 1);
      start_case();
      write_clear();
      repeat (gap) @(negedge ring_clk);
      write_clear();
      repeat (30) @(negedge ring_clk);
      check_pulses(what, 2, 2);
      check_snapshot(what);
    end

    what = $sformatf("count clock %0.3f ns, clear with the count clock stopped", 2 * count_half);
    start_case();
    counting = 1'b0;
    count_run = 1'b0;
    repeat (2) @(negedge ring_clk);
    write_clear();
    repeat (40) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    counting = 1'b1;
    count_run = 1'b1;
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 1, 1);
    check_snapshot(what);

    // the ring reset cancels a clear that waits for a stopped clock
    what = $sformatf("count clock %0.3f ns, clear and ring reset with the count clock stopped", 2 * count_half);
    start_case();
    counting = 1'b0;
    count_run = 1'b0;
    repeat (2) @(negedge ring_clk);
    write_clear();
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    counting = 1'b1;
    count_run = 1'b1;
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    check_snapshot(what);

    // the second write waits for the first handshake, which needs the count clock to end
    what = $sformatf("count clock %0.3f ns, two clears with the count clock stopped", 2 * count_half);
    start_case();
    count_run = 1'b0;
    repeat (2) @(negedge ring_clk);
    write_clear();
    repeat ($urandom_range(8)) @(negedge ring_clk);
    write_clear();
    repeat (40) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    count_run = 1'b1;
    repeat (30) @(negedge ring_clk);
    check_pulses(what, 2, 2);
    check_snapshot(what);
    if (snapshot_data !== tally - tally_at_clear) begin
      fail($sformatf("%s: snapshot %0d, %0d events since the last clear", what, snapshot_data, tally - tally_at_clear));
    end

    // the ring reset cancels the sent write and the held one
    what = $sformatf("count clock %0.3f ns, two clears and ring reset with the count clock stopped", 2 * count_half);
    start_case();
    repeat (10) @(negedge ring_clk);
    counting = 1'b0;
    count_run = 1'b0;
    repeat (2) @(negedge ring_clk);
    count_held = counter;
    tally_held = tally;
    if (count_held == 0) fail($sformatf("%s: no count before the clock stopped", what));
    write_clear();
    repeat ($urandom_range(8)) @(negedge ring_clk);
    write_clear();
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (16 + $urandom_range(4)) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    counting = 1'b1;
    count_run = 1'b1;
    repeat (30) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    check_snapshot(what);
    if (counter !== count_held + tally - tally_held) begin
      fail($sformatf("%s: counter %0d, %0d held and %0d events since", what, counter, count_held, tally - tally_held));
    end

    what = $sformatf("count clock %0.3f ns, count-domain reset alone", 2 * count_half);
    start_case();
    @(negedge count_clk);
    count_rst_n = 1'b0;
    repeat (16) @(negedge count_clk);
    count_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    check_pulses(what, 0, 0);
    check_snapshot(what);
  endtask

  // every reset from a random start state, the ring reset released last after counted events
  task automatic test_powerup;
    integer tally_at_release;
    repeat (20) @(negedge ring_clk);
    count_rst_n = 1'b1;
    counting = 1'b1;
    repeat (150 + $urandom_range(50)) @(negedge ring_clk);
    tally_at_release = tally;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    if (snapshot_status != IDLE) fail($sformatf("snapshot status %0d after the ring reset", snapshot_status));
    if (pulses != 0) fail($sformatf("%0d clear pulses after power-up, %0d of them in the ring reset", pulses, pulses_in_ring_reset));
    if (tally_at_release == 0) fail("no events counted in the ring reset");
    check_snapshot("power-up");
    if (counter !== tally) fail($sformatf("power-up: counter %0d, %0d events since the count-domain reset", counter, tally));
  endtask

  // core_clk and rxclk
  real count_half_list [2] = '{0.5, 1.241};

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "handshake";
    if (test == "powerup") begin
      test_powerup();
    end else if (test == "handshake") begin
      repeat (20) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      count_rst_n = 1'b1;
      repeat (10) @(negedge ring_clk);
      foreach (count_half_list[i]) begin
        count_half = count_half_list[i];
        repeat (4) @(negedge ring_clk);
        sweep_ring_reset();
        sweep_count_reset();
        other_cases();
      end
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
    #500000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
