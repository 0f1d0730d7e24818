`timescale 1ns/1ps

module lane_tb;

  localparam MAX_WORDS = 8192;
  localparam MAX_ENTRIES = 4096;
  localparam LOOP_WORDS = 67;
  localparam RING_RESET_CYCLES = 3;
  localparam RELOCK_RING_RESET_CYCLES = 100;

  // ring status codes
  localparam FOUND = 2'b01;
  localparam REFUSED = 2'b11;

  reg          rxclk = 1'b0;
  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_rx_n = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_ring_n = 1'b0;
  reg  [63:0]  pma_data = 64'd0;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  wire         blk_valid;
  wire [63:0]  blk_data;
  wire         blk_type;
  wire         blk_marker;
  wire         blk_chunk_start;
  wire         blk_lock_lost;
  wire         syn_valid;
  wire         syn_start;
  wire [39:0]  syn_data;
  wire         lane_locked;
  wire         lane_clock_ok;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [2:0]   scan_out;

  // the unit runs set the buffer depth, the sign-off runs take the design's own
`ifdef LANE_EB_DEPTH
  rxpcs_lane #(.EB_DEPTH(`LANE_EB_DEPTH)) dut (
`else
  rxpcs_lane dut (
`endif
    .rxclk           (rxclk),
    .rst_rx_n        (rst_rx_n),
    .pma_data        (pma_data),
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .ring_clk        (ring_clk),
    .rst_ring_n      (rst_ring_n),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_type        (blk_type),
    .blk_marker      (blk_marker),
    .blk_chunk_start (blk_chunk_start),
    .blk_lock_lost   (blk_lock_lost),
    .syn_valid       (syn_valid),
    .syn_start       (syn_start),
    .syn_data        (syn_data),
    .lane_locked     (lane_locked),
    .lane_clock_ok   (lane_clock_ok),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (3'b000),
    .scan_out        (scan_out)
  );

  // vectors
  reg [63:0]  words [0:MAX_WORDS-1];
  reg [67:0]  entries [0:MAX_ENTRIES-1];
  reg [159:0] syndromes [0:MAX_ENTRIES-1];
  reg [31:0]  counts [0:5];
  reg [31:0]  sizes [0:4];
  string      vectors;
  string      test;
  integer     word_count;
  integer     entry_count;
  integer     syndrome_count;
  integer     errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // clocks
  reg rx_run = 1'b1;
  real rx_half = 1.241;

  always begin
    #(rx_half);
    if (rx_run) rxclk = ~rxclk;
  end

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // line words, with the quiet tail replayed after the end
  integer word_index = 0;
  reg     feeding = 1'b0;

  always @(negedge rxclk) begin
    if (feeding) begin
      if (word_index < word_count) begin
        pma_data <= words[word_index];
      end else begin
        pma_data <= words[word_count - LOOP_WORDS + (word_index - word_count) % LOOP_WORDS];
      end
      word_index <= word_index + 1;
    end
  end

  task automatic wait_word(input integer index);
    while (word_index < index) @(posedge rxclk);
  endtask

  // elastic buffer entries against the model, resynchronised after a disturbance
  integer entry_pointer = 0;
  integer syndrome_pointer = 0;
  reg     syndrome_synced = 1'b1;
  reg [1:0] epoch_shift = 2'd0;
  integer syndromes_seen = 0;
  reg     entry_synced = 1'b1;
  integer entries_seen = 0;
  integer lost_seen = 0;
  integer resyncs = 0;
  reg     expect_loss = 1'b0;

  wire [67:0] entry_now = {blk_lock_lost, blk_marker, blk_chunk_start, blk_type, blk_data};

  always @(posedge core_clk) begin
    if (blk_valid) begin
      entries_seen = entries_seen + 1;
      if (blk_lock_lost) lost_seen = lost_seen + 1;
      if (blk_lock_lost && expect_loss) begin
        expect_loss = 1'b0;
        entry_synced = 1'b0;
        syndrome_synced = 1'b0;
      end else if (entry_synced) begin
        if (entry_pointer >= entry_count) begin
          fail($sformatf("entry %h after the last expected one", entry_now));
        end else if (entry_now !== entries[entry_pointer]) begin
          fail($sformatf("entry %0d is %h, expected %h", entry_pointer, entry_now, entries[entry_pointer]));
          entry_pointer = entry_pointer + 1;
        end else begin
          entry_pointer = entry_pointer + 1;
        end
      end else if (!blk_lock_lost) begin
        integer k;
        k = entry_pointer;
        while (k < entry_count && entries[k] !== entry_now) k = k + 1;
        if (k == entry_count) begin
          fail($sformatf("entry %h matches nothing after a disturbance", entry_now));
        end else begin
          entry_pointer = k + 1;
          entry_synced = 1'b1;
          resyncs = resyncs + 1;
        end
      end
    end
  end

  // syndrome entries, the epoch may restart after an rx reset
  task automatic check_syndrome_entry(input [139:0] syndromes_now, input [16:0] tag_now);
    syndromes_seen = syndromes_seen + 1;
    if (!syndrome_synced) begin
      integer k;
      k = syndrome_pointer;
      while (k < syndrome_count && (syndromes[k][139:0] !== syndromes_now || syndromes[k][154:140] !== tag_now[14:0])) k = k + 1;
      if (k == syndrome_count) begin
        fail($sformatf("syndromes %h tag %h match nothing after a disturbance", syndromes_now, tag_now));
      end else begin
        syndrome_pointer = k;
        syndrome_synced = 1'b1;
        epoch_shift = tag_now[16:15] - syndromes[k][156:155];
      end
    end
    if (syndrome_synced) begin
      if (syndrome_pointer >= syndrome_count) begin
        fail($sformatf("syndrome entry %h after the last expected one", syndromes_now));
      end else if (syndromes_now !== syndromes[syndrome_pointer][139:0]
                   || tag_now !== {syndromes[syndrome_pointer][156:155] + epoch_shift, syndromes[syndrome_pointer][154:140]}) begin
        fail($sformatf("syndrome entry %0d is %h tag %h, expected %h", syndrome_pointer, syndromes_now, tag_now,
                       syndromes[syndrome_pointer][156:0]));
      end
      syndrome_pointer = syndrome_pointer + 1;
    end
  endtask

  // beats: four on consecutive cycles, syn_start on beat 0 alone, at least one idle cycle between
  // entries, and syn_data held between beats. A reset of the read side may cut an entry short.
  reg [159:0] beat_entry;
  integer     beats_open = 0;
  integer     cycle = 0;
  integer     last_beat3 = -10;
  integer     cuts = 0;
  integer     reset_cycles_ago = 100;
  reg [39:0]  syn_data_last;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!rst_core_n || !rst_rx_n) begin
      reset_cycles_ago = 0;
    end else if (reset_cycles_ago < 100) begin
      reset_cycles_ago = reset_cycles_ago + 1;
    end
    if (syn_valid && syn_start) begin
      if (beats_open != 0) begin
        fail($sformatf("syn_start with %0d beats of the entry before it open", beats_open));
      end
      if (cycle - last_beat3 < 2) begin
        fail("an entry starts in the cycle after beat 3 of the one before");
      end
      beat_entry = 160'd0;
      beat_entry[39:0] = syn_data;
      beats_open = 1;
    end else if (syn_valid) begin
      if (beats_open == 0) begin
        fail($sformatf("beat %h without syn_start outside an entry", syn_data));
      end else begin
        beat_entry[40*beats_open +: 40] = syn_data;
        beats_open = beats_open + 1;
        if (beats_open == 4) begin
          beats_open = 0;
          last_beat3 = cycle;
          if (beat_entry[159:157] !== 3'b000) fail($sformatf("padding bits of a syndrome entry are %b", beat_entry[159:157]));
          check_syndrome_entry(beat_entry[139:0], beat_entry[156:140]);
        end
      end
    end else begin
      if (beats_open != 0) begin
        if (reset_cycles_ago <= 4) begin
          cuts = cuts + 1;
        end else begin
          fail($sformatf("entry ends after %0d beats", beats_open));
        end
        beats_open = 0;
      end
      if (reset_cycles_ago > 4 && syn_data_last !== syn_data) begin
        fail($sformatf("syn_data changes from %h to %h between beats", syn_data_last, syn_data));
      end
    end
    syn_data_last = syn_data;
  end

  // no transfer leaves the core side in reset. A reset input takes effect by the third edge,
  // so the outputs of that edge on are checked.
  reg [3:0] core_reset_age = 4'd0;
  reg [3:0] rx_reset_age = 4'd0;

  always @(posedge core_clk) begin
    if (!rst_core_n || !rst_rx_n) begin
      if (core_reset_age != 4'hF) core_reset_age <= core_reset_age + 4'd1;
    end else begin
      core_reset_age <= 4'd0;
    end
    if (!rst_rx_n) begin
      if (rx_reset_age != 4'hF) rx_reset_age <= rx_reset_age + 4'd1;
    end else begin
      rx_reset_age <= 4'd0;
    end
    if (core_reset_age >= 4'd3 && blk_valid) fail("blk_valid in reset");
    if (core_reset_age >= 4'd3 && syn_valid) fail("syn_valid in reset");
    if (rx_reset_age >= 4'd3 && lane_locked) fail("lane_locked high in an rx reset");
  end

  // the ring node gives nothing while in reset
  reg [3:0] ring_reset_age = 4'd0;

  always @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      if (ring_reset_age != 4'hF) ring_reset_age <= ring_reset_age + 4'd1;
    end else begin
      ring_reset_age <= 4'd0;
    end
    if (ring_reset_age >= 4'd3 && ring_out_valid) fail("ring_out_valid in a ring reset");
  end

  // each exit from lock outside a reset gives one lock_lost entry
  integer lock_falls = 0;
  reg     locked_last = 1'b0;
  reg     hold_lock = 1'b0;

  always @(posedge core_clk) begin
    if (rst_core_n && rst_rx_n && locked_last && !lane_locked) lock_falls = lock_falls + 1;
    if (hold_lock && !lane_locked) begin
      fail("lane_locked fell");
      hold_lock = 1'b0;
    end
    locked_last = lane_locked;
  end

  // ring frames, the lane node is the only node so it answers node 0
  reg [7:0] reply [0:5];

  task automatic ring_frame(input [1:0] op, input [3:0] node, input [7:0] address, input [31:0] data);
    reg [7:0] frame [0:5];
    frame[0] = {op, 2'b00, node};
    frame[1] = address;
    frame[2] = data[31:24];
    frame[3] = data[23:16];
    frame[4] = data[15:8];
    frame[5] = data[7:0];
    @(negedge ring_clk);
    fork
      begin
        integer j;
        for (j = 0; j < 6; j = j + 1) begin
          ring_in_valid = 1'b1;
          ring_in_data = frame[j];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
      end
      begin
        integer j;
        j = 0;
        while (!ring_out_valid && j < 20) begin
          @(negedge ring_clk);
          j = j + 1;
        end
        if (!ring_out_valid) fail("no frame out of the ring");
        for (j = 0; j < 6; j = j + 1) begin
          if (!ring_out_valid) fail("frame out of the ring is short");
          reply[j] = ring_out_data;
          @(negedge ring_clk);
        end
      end
    join
    if (ring_out_valid) fail("frame out of the ring is long");
    if (reply[0][7:6] !== op || reply[0][3:0] !== node - 4'd1 || reply[1] !== address) begin
      fail($sformatf("frame header out %h %h", reply[0], reply[1]));
    end
  endtask

  // a frame that starts while the node is still in reset must vanish whole
  task automatic ring_frame_dropped(input [7:0] address);
    integer j;
    integer seen;
    seen = 0;
    for (j = 0; j < 26; j = j + 1) begin
      ring_in_valid = j < 6;
      ring_in_data = (j == 1) ? address : 8'h00;
      @(negedge ring_clk);
      if (ring_out_valid) seen = seen + 1;
    end
    ring_in_valid = 1'b0;
    if (seen != 0) fail($sformatf("%0d bytes out of a frame sent while the node was in reset", seen));
  endtask

  task automatic ring_read(input [7:0] address, output [31:0] data);
    ring_frame(2'b00, 4'd0, address, 32'hA5A5_5A5A);
    data = {reply[2], reply[3], reply[4], reply[5]};
    if (reply[0][5:4] !== FOUND) fail($sformatf("read of %h has status %b", address, reply[0][5:4]));
  endtask

  task automatic ring_write(input [7:0] address, input [31:0] data);
    ring_frame(2'b01, 4'd0, address, data);
    if (reply[0][5:4] !== FOUND) fail($sformatf("write of %h has status %b", address, reply[0][5:4]));
  endtask

  task automatic snapshot(output [1:0] status, output integer cycles);
    reg [31:0] value;
    ring_write(8'h04, 32'd0);
    cycles = 0;
    ring_read(8'h05, value);
    while (value[1:0] == 2'd1 && cycles < 400) begin
      repeat (4) @(posedge ring_clk);
      cycles = cycles + 13;
      ring_read(8'h05, value);
    end
    status = value[1:0];
  endtask

  // a SNAPSHOT that is not sent reads 3 at once, and the holding register read after it is unchanged
  task automatic snapshot_refused(input [7:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    ring_write(8'h04, 32'd0);
    ring_read(8'h05, value);
    if (value !== 32'd3) fail($sformatf("%s: SNAP_STATUS reads %h right after the write", what, value));
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_counters(input integer slips_exact);
    reg [31:0] value;
    reg [1:0]  status;
    integer    cycles;
    integer    c;
    snapshot(status, cycles);
    if (status !== 2'd2) fail($sformatf("snapshot ends with status %0d", status));
    for (c = 0; c < 6; c = c + 1) begin
      ring_read(8'h08 + c[7:0], value);
      if (c == 1 && !slips_exact) begin
        if (value < counts[1] || value > counts[1] + 67) fail($sformatf("slips %0d, model %0d", value, counts[1]));
      end else if (value !== counts[c]) begin
        fail($sformatf("counter %h reads %0d, model %0d", 8'h08 + c, value, counts[c]));
      end
    end
  endtask

  task automatic reset_all;
    rst_rx_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (20) @(posedge ring_clk);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge rxclk);
    rst_rx_n = 1'b1;
    feeding = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    if ($isunknown({blk_valid, blk_type, blk_marker, blk_chunk_start, blk_lock_lost, syn_valid,
                    lane_locked, lane_clock_ok, ring_out_valid, scan_out})) begin
      fail("control output unknown after reset");
    end
  endtask

  task automatic finish_stream;
    wait_word(word_count + 300);
    if (entry_pointer != entry_count) fail($sformatf("%0d of %0d entries seen", entry_pointer, entry_count));
    if (syndrome_pointer != syndrome_count) fail($sformatf("%0d of %0d syndrome entries seen", syndrome_pointer, syndrome_count));
  endtask

  // register access, ring passing and status
  task automatic check_registers;
    reg [31:0] value;
    ring_read(8'h00, value);
    if (value !== 32'd1) fail($sformatf("LANE_CONTROL reads %h", value));
    ring_write(8'h00, 32'd1);
    ring_read(8'h00, value);
    if (value !== 32'd1) fail($sformatf("LANE_CONTROL reads %h", value));
    ring_frame(2'b00, 4'd0, 8'h02, 32'h1234_5678);
    if (reply[0][5:4] !== REFUSED || {reply[2], reply[3], reply[4], reply[5]} !== 32'h1234_5678) begin
      fail("unknown address not refused with its data");
    end
    ring_frame(2'b10, 4'd0, 8'h00, 32'h0000_0000);
    if (reply[0][5:4] !== REFUSED) fail("reserved op not refused");
    ring_frame(2'b01, 4'd3, 8'h00, 32'h0000_0000);
    if (reply[0][5:4] !== 2'b00) fail("frame for another node was served");
    ring_write(8'h01, 32'hFFFF_FFFF);
    ring_read(8'h00, value);
    if (value !== 32'd1) fail("write to another node or to LANE_STATUS changed LANE_CONTROL");
    ring_read(8'h04, value);
    if (value !== 32'd0) fail("SNAPSHOT does not read 0");
  endtask

  task automatic check_status(input [5:0] expected);
    reg [31:0] value;
    ring_read(8'h01, value);
    if (value !== {26'd0, expected}) fail($sformatf("LANE_STATUS reads %h, expected %h", value, expected));
  endtask

  // tests
  task automatic test_stream;
    reset_all();
    check_registers();
    wait_word(sizes[4]);
    check_status({sizes[3][2:0], 3'b111});
    if (!lane_locked || !lane_clock_ok) fail("lane_locked or lane_clock_ok low in lock");
    finish_stream();
    check_status({sizes[3][2:0], 3'b101});
    check_counters(test == "stream_exact");
    ring_write(8'h06, 32'd0);
    begin
      reg [31:0] value;
      reg [1:0]  status;
      integer    cycles;
      integer    c;
      snapshot(status, cycles);
      for (c = 0; c < 6; c = c + 1) begin
        ring_read(8'h08 + c[7:0], value);
        if (value !== 32'd0) fail($sformatf("counter %h reads %0d after clear", 8'h08 + c, value));
      end
    end
  endtask

  task automatic test_clock;
    reg [31:0] value;
    reg [1:0]  status;
    integer    cycles;
    integer    c;
    reset_all();
    finish_stream();
    if (!lane_clock_ok) fail("lane_clock_ok low with rxclk running");

    // stop rxclk: the flag falls and a snapshot times out
    rx_run = 1'b0;
    c = 0;
    while (lane_clock_ok && c < 200) begin
      @(posedge core_clk);
      c = c + 1;
    end
    if (lane_clock_ok) fail("lane_clock_ok stays high with rxclk stopped");
    if (c < 32) fail($sformatf("lane_clock_ok fell after %0d core cycles", c));
    $display("lane_clock_ok fell %0d core cycles after rxclk stopped", c);
    ring_write(8'h04, 32'd0);
    repeat (100) @(posedge ring_clk);
    ring_write(8'h04, 32'd0);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd1) fail($sformatf("snapshot status %0d after a write while busy", value[1:0]));
    repeat (114) @(posedge ring_clk);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd1) fail($sformatf("snapshot status %0d before the time-out", value[1:0]));
    repeat (20) @(posedge ring_clk);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd3) fail($sformatf("snapshot status %0d after the time-out", value[1:0]));
    check_status({sizes[3][2:0], 3'b001});

    // later snapshots are not sent while the timed-out one is unanswered
    for (c = 0; c < 5; c = c + 1) begin
      snapshot_refused(8'h09, 32'd0, $sformatf("snapshot %0d after a time-out", c + 1));
      repeat (60) @(posedge ring_clk);
    end

    // the late acknowledge leaves the status at 3 and fills the holding registers
    rx_run = 1'b1;
    repeat (30) @(posedge ring_clk);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd3) fail("a late acknowledge changed the snapshot status");
    if (!lane_clock_ok) fail("lane_clock_ok low after rxclk restarted");
    ring_read(8'h09, value);
    if (value < counts[1] || value > counts[1] + 67) fail($sformatf("slips %0d taken by the late acknowledge, model %0d", value, counts[1]));
    check_counters(0);

    // a reset of the rx side answers a timed-out request without a copy, and the next one is sent
    rx_run = 1'b0;
    ring_write(8'h04, 32'd0);
    repeat (270) @(posedge ring_clk);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd3) fail($sformatf("second snapshot status %0d after the time-out", value[1:0]));
    snapshot_refused(8'h09, counts[1], "snapshot before the rx reset");
    rx_run = 1'b1;
    rst_rx_n = 1'b0;
    repeat (20) @(posedge rxclk);
    rst_rx_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_read(8'h05, value);
    if (value[1:0] !== 2'd3) fail($sformatf("snapshot status %0d after the rx reset", value[1:0]));
    for (c = 0; c < 6; c = c + 1) begin
      ring_read(8'h08 + c[7:0], value);
      if (value !== 32'd0) fail($sformatf("holding register %h reads %0d after the rx reset", 8'h08 + c, value));
    end
    snapshot(status, cycles);
    if (status !== 2'd2) fail($sformatf("snapshot after the rx reset ends with status %0d", status));
  endtask

  task automatic wait_lock(input integer limit);
    while (!lane_locked && word_index < limit) @(posedge rxclk);
    if (!lane_locked) fail("lane did not return to lock");
  endtask

  // returns half a core cycle after the edge that sends beat 0 of a syndrome entry. A reset from
  // here takes effect by the third edge, which would send beat 3.
  task automatic wait_entry_start;
    integer c;
    c = 0;
    @(negedge core_clk);
    while (!(syn_valid && syn_start) && c < 400) begin
      @(negedge core_clk);
      c = c + 1;
    end
    if (!(syn_valid && syn_start)) fail("no syndrome entry starts");
  endtask

  task automatic test_reset;
    reg [31:0] value;
    reset_all();

    // rx reset alone, 16 cycles of rxclk, from beat 0 of an entry so that the reset cuts it
    wait_word(450);
    wait_entry_start();
    rst_rx_n = 1'b0;
    repeat (16) @(negedge rxclk);
    entry_synced = 1'b0;
    syndrome_synced = 1'b0;
    rst_rx_n = 1'b1;
    @(posedge core_clk);
    if (blk_valid || syn_valid) fail("entry in the first core cycle after an rx reset");
    wait_lock(900);

    // core reset alone, 16 cycles of core_clk, from beat 0 of an entry
    wait_word(word_index + 30);
    wait_entry_start();
    rst_core_n = 1'b0;
    repeat (16) @(negedge core_clk);
    entry_synced = 1'b0;
    syndrome_synced = 1'b0;
    rst_core_n = 1'b1;
    repeat (6) @(posedge core_clk);
    if (!lane_locked) fail("lane_locked low after a core reset");
    hold_lock = 1'b1;

    // ring reset alone with a frame inside it, the datapath carries on and an access right
    // after it works
    wait_word(word_index + 100);
    ring_write(8'h00, 32'd1);
    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_frame_dropped(8'h00);
    rst_ring_n = 1'b1;
    ring_frame_dropped(8'h00);
    ring_read(8'h00, value);
    if (value !== 32'd1) fail("LANE_CONTROL after a ring reset");
    hold_lock = 1'b0;
    finish_stream();
    if (resyncs != 2) fail($sformatf("%0d resynchronisations, expected 2", resyncs));
    if (cuts != 2) fail($sformatf("%0d syndrome entries cut by a reset, expected 2", cuts));
  endtask

  task automatic test_control;
    reset_all();

    // lane disabled and enabled again
    wait_word(450);
    expect_loss = 1'b1;
    ring_write(8'h00, 32'd0);
    wait_word(500);
    if (lane_locked) fail("disabled lane still locked");
    ring_write(8'h00, 32'd1);
    wait_lock(700);

    // relock request
    wait_word(word_index + 30);
    expect_loss = 1'b1;
    ring_write(8'h00, 32'd3);
    wait_word(word_index + 5);
    if (lane_locked) fail("relock request left the lane locked");
    wait_lock(word_index + 200);
    finish_stream();
    if (lost_seen != 3) fail($sformatf("%0d lock_lost entries, expected 3", lost_seen));
    if (resyncs != 2) fail($sformatf("%0d resynchronisations, expected 2", resyncs));
  endtask

  // relock frames with the ring reset asserted at the pin with the last byte or a cycle later, so
  // that the node's synchronized reset follows the write by one or two cycles. The reset is held
  // well beyond the relock time, and the lane must lock again inside it and stay locked.
  task automatic test_relock;
    reg [31:0] value;
    reset_all();
    wait_word(450);
    for (int delay = 0; delay < 2; delay = delay + 1) begin
      integer falls;
      integer relocked;
      wait_lock(word_index + 300);
      expect_loss = 1'b1;
      falls = lock_falls;
      relocked = 0;
      @(negedge ring_clk);
      fork
        begin
          for (int i = 0; i < 6; i = i + 1) begin
            ring_in_valid = 1'b1;
            ring_in_data = (i == 5) ? 8'h03 : (i == 0) ? 8'h40 : 8'h00;
            @(negedge ring_clk);
          end
          ring_in_valid = 1'b0;
        end
        begin
          repeat (5 + delay) @(negedge ring_clk);
          rst_ring_n = 1'b0;
          repeat (RELOCK_RING_RESET_CYCLES) begin
            @(negedge ring_clk);
            if (lane_locked && lock_falls > falls) relocked = relocked + 1;
            else relocked = 0;
          end
          rst_ring_n = 1'b1;
        end
      join
      if (lock_falls != falls + 1) fail($sformatf("%0d losses of lock after a relock in a ring reset", lock_falls - falls));
      if (relocked < 20) fail($sformatf("lane locked for only %0d ring cycles at the end of the ring reset", relocked));
      expect_loss = 1'b0;
      repeat (6) @(negedge ring_clk);
      ring_read(8'h00, value);
      if (value !== 32'd1) fail($sformatf("LANE_CONTROL reads %h after the ring reset", value));
    end
    // one for each relock and one at the end of the stream
    finish_stream();
    if (lost_seen != 3) fail($sformatf("%0d lock_lost entries, expected 3", lost_seen));
  endtask

  // +vectors names a folder, +set one of those in tests/cases/lane
  initial begin
    string  set;
    integer file;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      if (!$value$plusargs("set=%s", set)) set = "traffic";
      vectors = {"tests/cases/lane/", set};
    end
    if (!$value$plusargs("test=%s", test)) test = "stream";
    sizes[0] = 0;
    file = $fopen({vectors, "/sizes.hex"}, "r");
    if (file == 0) begin
      fail({"no vectors in ", vectors});
    end else begin
      $fclose(file);
      $readmemh({vectors, "/sizes.hex"}, sizes);
      $readmemh({vectors, "/words.hex"}, words);
      $readmemh({vectors, "/entries.hex"}, entries);
      $readmemh({vectors, "/syndromes.hex"}, syndromes);
      $readmemh({vectors, "/counts.hex"}, counts);
    end
    word_count = sizes[0];
    entry_count = sizes[1];
    syndrome_count = sizes[2];

    if (word_count > LOOP_WORDS) begin
      case (test)
        "stream", "stream_exact": test_stream();
        "clock": test_clock();
        "reset": test_reset();
        "control": test_control();
        "relock": test_relock();
        default: fail({"unknown test ", test});
      endcase
      if (lock_falls != lost_seen) fail($sformatf("lane_locked fell %0d times, %0d lock_lost entries", lock_falls, lost_seen));
    end else begin
      fail($sformatf("%0d words in %s", word_count, vectors));
    end

    $display("%s on %s: %0d entries, %0d syndrome entries, %0d lock_lost, %0d resyncs, %0d entries cut by a reset",
             test, vectors, entries_seen, syndromes_seen, lost_seen, resyncs, cuts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
