`timescale 1ns/1ps
module decoder_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #0.5 clk = ~clk;

  reg  [1:0]    width;
  reg  [7:0]    lane_valid;
  reg  [1119:0] lane_syndromes;
  reg  [23:0]   lane_position;
  reg  [23:0]   lane_slot;
  wire          kes_start;
  wire [139:0]  kes_syndromes;
  wire          kes_ready;
  wire          result_valid;
  wire          result_settled;
  wire [79:0]   result_locator;
  wire [69:0]   result_evaluator;
  wire          result_fail;
  wire [2:0]    result_length;
  reg           decoder_clear;
  reg           chien_clear;
  reg           load;
  reg           beat_valid;
  reg  [4:0]    beat_index;
  wire          mask_valid;
  wire [263:0]  mask;
  wire          codeword_bad;
  wire [3:0]    corrected_symbols;

  top_synsum dut_synsum (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (decoder_clear),
    .scan_en        (1'b0),
    .width          (width),
    .lane_valid     (lane_valid),
    .lane_syndromes (lane_syndromes),
    .lane_position  (lane_position),
    .lane_slot      (lane_slot),
    .kes_start      (kes_start),
    .kes_syndromes  (kes_syndromes),
    .kes_ready      (kes_ready)
  );

  top_kes dut_kes (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (decoder_clear),
    .scan_en          (1'b0),
    .start            (kes_start),
    .syndromes        (kes_syndromes),
    .ready            (kes_ready),
    .result_valid     (result_valid),
    .result_taken     (load),
    .result_settled   (result_settled),
    .result_locator   (result_locator),
    .result_evaluator (result_evaluator),
    .result_fail      (result_fail),
    .result_length    (result_length)
  );

  top_chien dut_chien (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (chien_clear),
    .scan_en           (1'b0),
    .width             (width),
    .load              (load),
    .result_settled    (result_settled),
    .result_locator    (result_locator),
    .result_evaluator  (result_evaluator),
    .result_fail       (result_fail),
    .result_length     (result_length),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .mask_valid        (mask_valid),
    .mask              (mask),
    .codeword_bad      (codeword_bad),
    .corrected_symbols (corrected_symbols)
  );

  reg [175:0] events [0:4095];
  reg [298:0] expect_word [0:255];
  reg [263:0] expect_mask [0:5119];
  string name;
  integer event_count;
  integer codeword_count;
  integer cycle;
  integer next_event;
  integer handed;
  integer solved;
  integer checked_beats;
  integer last_checked;
  integer withdrawn_cycles;
  bit     result_valid_before;
  bit     kes_waited;
  integer last_arrival [0:255];
  integer sum_latency_min;
  integer sum_latency_max;
  integer kes_latency_min;
  integer kes_latency_max;
  integer kes_start_cycle;
  integer errors;
  integer multi_slot_cycles;
  integer eight_lane_cycles;
  integer arrival_cycle [0:255];
  integer start_cycle [0:255];
  integer result_cycle [0:255];
  integer load_cycle [0:255];
  integer worst_sum;
  integer worst_kes;
  integer handoff_slot;
  integer full_hold_loads;
  integer waited_starts;
  bit     start_waiting;
  reg [139:0] waiting_syndromes;

  string vectors;

  initial begin
    if (!$value$plusargs("run=%s", name))
      name = "x8_aligned";
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit-decoder/vectors";
    for (int i = 0; i < 4096; i++)
      events[i] = '1;
    for (int i = 0; i < 256; i++)
      expect_word[i] = '1;
    $readmemh({vectors, "/", name, ".events.hex"}, events);
    $readmemh({vectors, "/", name, ".expect.hex"}, expect_word);
    $readmemh({vectors, "/", name, ".masks.hex"}, expect_mask);
    event_count = 0;
    while (event_count < 4096 && events[event_count] !== '1)
      event_count++;
    codeword_count = 0;
    while (codeword_count < 256 && expect_word[codeword_count] !== '1)
      codeword_count++;
    backlog = (name == "x8_backlog");
    case (name.substr(0, 1))
      "x8": width = 2'b10;
      "x4": width = 2'b01;
      default: width = 2'b00;
    endcase
  end

  // lane deliveries, and a clear where lane 15 is given
  integer clear_to;
  integer clear_cycle;
  integer slot_arrival [0:7];
  bit     clearing;

  // hold loads back before a clear, so that a result waits primed in top_chien when it comes
  initial begin
    clear_cycle = -1000;
    #1;
    for (int i = 0; i < event_count; i++)
      if (events[i][151:148] == 4'hf)
        clear_cycle = events[i][175:152];
  end

  always @(negedge clk) begin
    automatic logic [7:0] slots_seen = 8'd0;
    lane_valid = 8'd0;
    decoder_clear = 1'b0;
    if (rst_n) begin
      while (next_event < event_count && int'(events[next_event][175:152]) == cycle) begin
        automatic int lane = events[next_event][151:148];
        automatic int slot = events[next_event][146:144];
        if (lane == 15) begin
          decoder_clear = 1'b1;
          clearing = 1'b1;
          clear_to = events[next_event][31:0];
          next_event++;
          continue;
        end
        lane_valid[lane] = 1'b1;
        lane_slot[3*lane +: 3] = slot;
        lane_position[3*lane +: 3] = events[next_event][142:140];
        lane_syndromes[140*lane +: 140] = events[next_event][139:0];
        slot_arrival[slot] = cycle;
        slots_seen[slot] = 1'b1;
        next_event++;
      end
      if ($countones(slots_seen) > 1)
        multi_slot_cycles++;
      if (lane_valid == 8'hff)
        eight_lane_cycles++;
    end
  end

  // a backlog run stops taking results for 80 cycles in every 1000, so that codewords complete
  // while the key equation and the hand-off still hold earlier ones
  bit backlog;
  wire stalled = backlog && (cycle % 1000 >= 300) && (cycle % 1000 < 380);

  // readout: a codeword is loaded when its result is offered, beats follow one or more cycles later
  integer readout_codeword;
  integer readout_beat;
  integer readout_wait;
  bit     reading;

  always @(negedge clk) begin
    load = 1'b0;
    beat_valid = 1'b0;
    chien_clear = 1'b0;
    if (rst_n) begin
      if (clearing && !reading && !pending_valid[0] && !pending_valid[1] && !pending_valid[2] && !decoder_clear) begin
        chien_clear = 1'b1;
        clearing = 1'b0;
        handed = clear_to;
        solved = clear_to;
      end else if (reading) begin
        if (readout_wait > 0) begin
          readout_wait--;
        end else begin
          beat_valid = 1'b1;
          beat_index = readout_beat[4:0];
          readout_beat++;
          if (readout_beat == 20)
            reading = 1'b0;
        end
      end else if (result_valid && !clearing && (cycle < clear_cycle - 40 || cycle > clear_cycle) && !stalled && $urandom_range(0, 4) != 0) begin
        load = 1'b1;
        reading = 1'b1;
        readout_beat = 0;
        readout_wait = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
      end
    end
  end

  // expected outputs three cycles after each beat
  integer pending_codeword [0:3];
  integer pending_beat [0:3];
  bit     pending_valid [0:3];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (dut_chien.withdrawn)
        withdrawn_cycles++;
      // a lane never delivers into a hold that still waits for the weighting
      for (int l = 0; l < 8; l++) begin
        if (lane_valid[l] && dut_synsum.pending[l] && !decoder_clear) begin
          $display("lane %0d delivered into a full hold at cycle %0d", l, cycle);
          full_hold_loads++;
          errors++;
        end
      end
      // an offered start stays, with its syndromes, until it is taken
      if (start_waiting && (kes_start !== 1'b1 || kes_syndromes !== waiting_syndromes)) begin
        $display("kes_start withdrawn or its syndromes changed at cycle %0d", cycle);
        errors++;
      end
      if (kes_start && !kes_ready && !start_waiting)
        waited_starts++;
      start_waiting = kes_start && !kes_ready && !decoder_clear;
      waiting_syndromes = kes_syndromes;
      if (decoder_clear)
        handoff_slot = 0;
      if (kes_start && kes_ready && !decoder_clear) begin
        // a hand-off that waited for the key equation says nothing about the sum's latency
        if (!kes_waited) begin
          sum_latency_min = (cycle - slot_arrival[handoff_slot] < sum_latency_min) ? cycle - slot_arrival[handoff_slot] : sum_latency_min;
          sum_latency_max = (cycle - slot_arrival[handoff_slot] > sum_latency_max) ? cycle - slot_arrival[handoff_slot] : sum_latency_max;
        end
        handoff_slot = (handoff_slot + 1) % 8;
        kes_start_cycle = cycle;
        if (kes_syndromes !== expect_word[handed][139:0]) begin
          $display("syndromes of codeword %0d: got %h expected %h", handed, kes_syndromes, expect_word[handed][139:0]);
          errors++;
        end
        start_cycle[handed] = cycle;
        handed++;
      end
      if (result_valid && !result_valid_before) begin
        kes_latency_min = (cycle - kes_start_cycle < kes_latency_min) ? cycle - kes_start_cycle : kes_latency_min;
        kes_latency_max = (cycle - kes_start_cycle > kes_latency_max) ? cycle - kes_start_cycle : kes_latency_max;
      end
      result_valid_before = result_valid;
      kes_waited = kes_start && !kes_ready;
      if (result_valid && load) begin
        if (result_locator !== expect_word[solved][219:140] || result_evaluator !== expect_word[solved][289:220] || result_fail !== expect_word[solved][290]) begin
          $display("key equation of codeword %0d differs", solved);
          errors++;
        end
        // L is defined only when the key equation has not failed
        if (!expect_word[solved][290] && result_length !== expect_word[solved][298:296]) begin
          $display("locator length of codeword %0d: got %0d expected %0d", solved, result_length, expect_word[solved][298:296]);
          errors++;
        end
        solved++;
      end
      for (int i = 3; i > 0; i--) begin
        pending_codeword[i] = pending_codeword[i-1];
        pending_beat[i] = pending_beat[i-1];
        pending_valid[i] = pending_valid[i-1];
      end
      pending_valid[0] = beat_valid;
      pending_codeword[0] = solved - 1;
      pending_beat[0] = beat_index;
      if (mask_valid !== pending_valid[3]) begin
        $display("mask_valid %b, expected %b at cycle %0d", mask_valid, pending_valid[3], cycle);
        errors++;
      end else if (mask_valid) begin
        automatic int c = pending_codeword[3];
        automatic int g = pending_beat[3];
        if (mask !== expect_mask[20*c + g]) begin
          $display("mask of codeword %0d beat %0d: got %h expected %h", c, g, mask, expect_mask[20*c + g]);
          errors++;
        end
        if (g == 19 && (codeword_bad !== expect_word[c][291] || corrected_symbols !== expect_word[c][295:292])) begin
          $display("verdict of codeword %0d: got bad %b count %0d expected bad %b count %0d", c,
                   codeword_bad, corrected_symbols, expect_word[c][291], expect_word[c][295:292]);
          errors++;
        end
        checked_beats++;
        if (g == 19)
          last_checked = c;
      end
    end
  end

  initial begin
    cycle = 0;
    next_event = 0;
    handed = 0;
    solved = 0;
    checked_beats = 0;
    last_checked = -1;
    withdrawn_cycles = 0;
    sum_latency_min = 1000;
    sum_latency_max = 0;
    kes_latency_min = 1000;
    kes_latency_max = 0;
    result_valid_before = 1'b0;
    kes_waited = 1'b0;
    clearing = 1'b0;
    decoder_clear = 1'b0;
    chien_clear = 1'b0;
    errors = 0;
    multi_slot_cycles = 0;
    eight_lane_cycles = 0;
    handoff_slot = 0;
    full_hold_loads = 0;
    waited_starts = 0;
    start_waiting = 1'b0;
    reading = 1'b0;
    for (int i = 0; i < 4; i++)
      pending_valid[i] = 1'b0;
    lane_syndromes = '0;
    lane_position = '0;
    lane_slot = '0;
    beat_index = 5'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (last_checked == codeword_count - 1);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (100000) @(posedge clk);
        $display("watchdog at cycle %0d", cycle);
        errors++;
      end
    join_any
    $display("%s: %0d codewords, %0d beats checked, %0d cycles with lanes into different slots, %0d with eight lanes, %0d loads into a full hold, %0d results withdrawn, %0d errors",
             name, solved, checked_beats, multi_slot_cycles, eight_lane_cycles, full_hold_loads, withdrawn_cycles, errors);
    $display("%s: last chunk to kes_start %0d to %0d cycles, %0d starts waited for the key equation, start to result_valid %0d to %0d cycles, beat to mask 3 cycles",
             name, sum_latency_min, sum_latency_max, waited_starts, kes_latency_min, kes_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
