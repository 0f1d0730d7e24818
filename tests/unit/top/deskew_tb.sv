`timescale 1ns/1ps

module deskew_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst_n;
  reg          enable;
  reg  [1:0]   width;
  reg  [7:0]   lane_mask;
  reg  [11:0]  marker_period;

  reg  [7:0]   blk_valid;
  reg  [511:0] blk_data;
  reg  [7:0]   blk_type;
  reg  [7:0]   blk_marker;
  reg  [7:0]   blk_lock_lost;
  reg  [7:0]   syn_valid;
  reg  [135:0] syn_tag;
  reg  [7:0]   lane_locked;
  reg  [7:0]   lane_clock_ok;

  wire [7:0]   synsum_valid;
  wire [23:0]  synsum_position;
  wire [23:0]  synsum_slot;
  wire         decoder_clear;
  reg  [5:0]   hold_row;
  reg          reading;
  wire         free;
  wire         lanes_ready;
  wire         aligned;
  wire         loss;
  reg          type_read_enable;
  reg          type_read_group;
  reg  [5:0]   type_read_row;
  wire [3:0]   type_read_data;
  wire [7:0]   sram_write_enable;
  wire [47:0]  sram_write_address;
  wire [511:0] sram_write_data;
  reg          counter_clear;
  integer      align_losses;
  wire [31:0]  skew_refusals;
  wire [31:0]  overruns;

  top_deskew dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .width              (width),
    .lane_mask          (lane_mask),
    .marker_period      (marker_period),
    .blk_valid          (blk_valid),
    .blk_data           (blk_data),
    .blk_type           (blk_type),
    .blk_marker         (blk_marker),
    .blk_lock_lost      (blk_lock_lost),
    .syn_valid          (syn_valid),
    .syn_tag            (syn_tag),
    .lane_locked        (lane_locked),
    .lane_clock_ok      (lane_clock_ok),
    .synsum_valid       (synsum_valid),
    .synsum_position    (synsum_position),
    .synsum_slot        (synsum_slot),
    .decoder_clear      (decoder_clear),
    .hold_row           (hold_row),
    .reading            (reading),
    .free               (free),
    .lanes_ready        (lanes_ready),
    .aligned            (aligned),
    .loss               (loss),
    .type_read_enable   (type_read_enable),
    .type_read_group    (type_read_group),
    .type_read_row      (type_read_row),
    .type_read_data     (type_read_data),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .counter_clear      (counter_clear),
    .skew_refusals      (skew_refusals),
    .overruns           (overruns)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      align_losses <= 0;
    end else if (loss) begin
      align_losses <= align_losses + 1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0d: %s", cycle, text);
  endtask

  function automatic integer lanes_of(input [1:0] w);
    lanes_of = w[1] ? 8 : (w[0] ? 4 : 1);
  endfunction

  // lane streams: marker, then D data blocks, repeating; one syndrome per 10 blocks
  integer W;
  integer spacing;
  integer offset [0:7];
  integer position [0:7];
  integer junk [0:7];
  integer rate_percent;
  integer stride;
  integer credit [0:7];
  integer syn_delay;
  bit     streaming;
  integer syn_due [0:7][0:7];
  integer syn_value [0:7][0:7];
  integer syn_count [0:7];
  bit     corrupt_tag [0:7];
  bit     send_lock_lost [0:7];
  bit     shift_stream [0:7];
  bit     ignore_lane [0:7];
  bit     want_lock [0:7];
  bit     fake_marker [0:7];
  bit     in_lock [0:7];
  integer lock_due [0:7];
  integer lock_from [0:7];
  integer stale_marker [0:7];
  integer lock_lost_cycle [0:7];
  integer marker_cycle [0:7];
  integer marker_index [0:7];

  task automatic setup_streams(input integer lanes, input integer period);
    integer l;
    W = lanes;
    spacing = 80 * period / lanes;
    for (l = 0; l < 8; l = l + 1) begin
      offset[l] = spacing + 1 - junk[l];
      credit[l] = $urandom % 100;
      position[l] = 0;
      syn_count[l] = 0;
      corrupt_tag[l] = 0;
      send_lock_lost[l] = 0;
      shift_stream[l] = 0;
      ignore_lane[l] = 0;
      want_lock[l] = 1;
      in_lock[l] = 1;
      fake_marker[l] = 0;
      lock_due[l] = -1;
      lock_from[l] = 0;
      stale_marker[l] = -1;
      lock_lost_cycle[l] = -1;
      marker_cycle[l] = -1;
    end
  endtask

  function automatic [63:0] block_payload(input integer lane, input integer count);
    block_payload = {8'h5A, lane[7:0], count[31:0], 16'hC0DE};
  endfunction

  function automatic bit block_kind(input integer count);
    block_kind = ((count % 3) == 0);
  endfunction

  always @(posedge clk) begin
    integer l;
    integer p;
    integer phase;
    integer period_index;
    integer index;
    integer count;
    integer k;
    blk_valid <= 8'd0;
    syn_valid <= 8'd0;
    blk_marker <= 8'd0;
    blk_lock_lost <= 8'd0;
    for (l = 0; l < 8; l = l + 1) begin
      credit[l] = credit[l] + rate_percent;
      if (!want_lock[l]) begin
        in_lock[l] = 0;
        lane_locked[l] = 1'b0;
      end
      if (streaming && lock_due[l] == cycle) begin
        lane_locked[l] = 1'b1;
      end
      if (streaming) begin
        // syndromes due this cycle
        for (k = 0; k < syn_count[l]; k = k + 1) begin
          if (syn_due[l][k] == cycle && !syn_valid[l]) begin
            syn_valid[l] <= 1'b1;
            syn_tag[17*l +: 17] <= corrupt_tag[l] ? (syn_value[l][k] ^ 17'h1) : syn_value[l][k];
            corrupt_tag[l] = 0;
          end
        end
        for (k = 0; k < syn_count[l]; k = k + 1) begin
          if (syn_due[l][k] <= cycle) begin
            syn_due[l][k] = syn_due[l][syn_count[l] - 1];
            syn_value[l][k] = syn_value[l][syn_count[l] - 1];
            syn_count[l] = syn_count[l] - 1;
          end
        end
        if (lock_lost_cycle[l] == cycle) begin
          send_lock_lost[l] = 1;
        end
        if (send_lock_lost[l]) begin
          blk_valid[l] <= 1'b1;
          blk_lock_lost[l] <= 1'b1;
          blk_data[64*l +: 64] <= 64'd0;
          send_lock_lost[l] = 0;
        end else if (stride > 0 ? ((cycle % stride) == 0) : (credit[l] >= 100 && (($urandom % 2) == 0 || credit[l] >= 100 + rate_percent))) begin
          credit[l] = credit[l] - 100;
          if (shift_stream[l]) begin
            offset[l] = offset[l] + 1;
            shift_stream[l] = 0;
          end
          p = position[l] + offset[l];
          phase = p % (spacing + 1);
          period_index = p / (spacing + 1);
          // a lane relocks on a marker, and lane_locked follows a few cycles later
          if (!in_lock[l] && want_lock[l] && phase == 0 && period_index >= lock_from[l]) begin
            in_lock[l] = 1;
            lock_due[l] = cycle + 3;
          end
          blk_valid[l] <= in_lock[l] && lane_clock_ok[l];
          if (phase == 0) begin
            blk_marker[l] <= 1'b1;
            blk_type[l] <= 1'b1;
            blk_data[64*l +: 64] <= {59'h1234567, period_index != stale_marker[l], !fake_marker[l], l[2:0]};
            fake_marker[l] = 0;
            marker_cycle[l] = cycle;
            marker_index[l] = period_index;
          end else begin
            index = phase - 1;
            count = period_index * spacing + index;
            blk_type[l] <= block_kind(count);
            blk_data[64*l +: 64] <= block_payload(l, count);
            if ((index % 10) == 9 && in_lock[l] && lane_clock_ok[l]) begin
              syn_due[l][syn_count[l]] = cycle + syn_delay;
              syn_value[l][syn_count[l]] = {period_index[1:0], 15'(index / 10)};
              syn_count[l] = syn_count[l] + 1;
            end
          end
          position[l] = position[l] + 1;
        end
      end
    end
  end

  // shadow of the srams, from the write port
  reg [63:0] shadow [0:7][0:63];
  reg        shadow_type [0:7][0:63];
  integer    first_count [0:7];
  integer    first_row [0:7];
  bit        lane_seen [0:7];
  integer    writes;

  always @(posedge clk) begin
    integer s;
    integer lane;
    integer count;
    integer k;
    integer expected_sram;
    integer expected_row;
    for (s = 0; s < 8; s = s + 1) begin
      if (sram_write_enable[s] && rst_n) begin
        writes = writes + 1;
        lane = sram_write_data[64*s + 48 +: 8];
        count = sram_write_data[64*s + 16 +: 32];
        shadow[s][sram_write_address[6*s +: 6]] = sram_write_data[64*s +: 64];
        shadow_type[s][sram_write_address[6*s +: 6]] = block_kind(count);
        if (sram_write_data[64*s + 56 +: 8] != 8'h5A) begin
          fail($sformatf("sram %0d written with a non-data entry %h", s, sram_write_data[64*s +: 64]));
        end else begin
          if (!lane_seen[lane]) begin
            lane_seen[lane] = 1;
            first_count[lane] = count;
            first_row[lane] = sram_write_address[6*s +: 6];
            if ((count % spacing) != 0) begin
              fail($sformatf("lane %0d first block %0d is not the first after a marker", lane, count));
            end
            if (count / spacing == stale_marker[lane]) begin
              fail($sformatf("lane %0d started on a marker whose seed disagreed (block %0d)", lane, count));
            end
          end
          k = count - first_count[lane];
          expected_sram = lane + W * (k % (8 / W));
          expected_row = (first_row[lane] + (k * W / 8)) % 64;
          if (!ignore_lane[lane] && (s != expected_sram || sram_write_address[6*s +: 6] != expected_row)) begin
            fail($sformatf("lane %0d block %0d went to sram %0d row %0d, expected %0d row %0d", lane, k, s, sram_write_address[6*s +: 6], expected_sram, expected_row));
          end
        end
      end
    end
    // writes of the cycle of the clear still belong to the old alignment
    if (decoder_clear || !rst_n) begin
      for (s = 0; s < 8; s = s + 1) begin
        lane_seen[s] = 0;
        ignore_lane[s] = 0;
      end
    end
  end

  // readout model: 20 beats per codeword, frees the rows at beat 19
  bit     consume;
  reg     busy;
  integer beat;
  integer read_codeword;
  integer current_codeword;
  bit     restart_seen;
  bit     skip_check;
  integer codewords_read;
  integer read_first [0:7];
  reg [3:0] expected_types_1;
  reg [3:0] expected_types_2;
  reg       check_1;
  reg       check_2;

  assign free = busy && (beat == 19);

  always @(posedge clk) begin
    integer b;
    integer i;
    integer lane;
    integer k;
    integer count;
    integer s;
    integer r;
    type_read_enable <= 1'b0;
    check_1 <= 1'b0;
    check_2 <= check_1;
    expected_types_2 <= expected_types_1;
    if (check_2 && type_read_data !== expected_types_2) begin
      fail($sformatf("type read %b, expected %b", type_read_data, expected_types_2));
    end
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      hold_row <= 6'd0;
      read_codeword = 0;
      restart_seen = 0;
    end else begin
      if (decoder_clear) begin
        restart_seen = 1;
      end
      if (!busy && consume && aligned && lanes_ready && !loss) begin
        busy <= 1'b1;
        reading <= 1'b1;
        beat = 0;
        current_codeword = restart_seen ? 0 : read_codeword;
        restart_seen = 0;
        skip_check = 0;
        for (i = 0; i < 8; i = i + 1) begin
          skip_check = skip_check | ignore_lane[i];
        end
        for (i = 0; i < 8; i = i + 1) begin
          read_first[i] = first_count[i];
        end
        for (i = 1; i < W; i = i + 1) begin
          if (!skip_check && current_codeword == 0 && read_first[i] != read_first[0]) begin
            fail($sformatf("codeword read with lanes started on different markers: lane %0d from block %0d, lane 0 from %0d", i, read_first[i], read_first[0]));
            break;
          end
        end
      end else if (busy) begin
        type_read_enable <= 1'b1;
        type_read_group <= beat[0];
        type_read_row <= hold_row + beat / 2;
        check_1 <= 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
          b = 4 * beat + i;
          lane = b % W;
          k = b / W;
          count = read_first[lane] + current_codeword * (80 / W) + k;
          s = b % 8;
          r = (hold_row + b / 8) % 64;
          expected_types_1[i] <= shadow_type[s][r];
          if (!skip_check && shadow[s][r] !== block_payload(lane, count)) begin
            fail($sformatf("codeword %0d block %0d: sram %0d row %0d holds %h, expected lane %0d count %0d", current_codeword, b, s, r, shadow[s][r], lane, count));
          end
        end
        if (beat == 19) begin
          busy <= 1'b0;
          reading <= 1'b0;
          hold_row <= hold_row + 6'd10;
          read_codeword = current_codeword + 1;
          codewords_read = codewords_read + 1;
        end else begin
          beat = beat + 1;
        end
      end
    end
  end

  // syndrome hand-over: position and slot from the chunk count since alignment
  integer forwarded [0:7];

  always @(posedge clk) begin
    integer l;
    integer j;
    integer expected_position;
    integer expected_slot;
    if (decoder_clear || !rst_n) begin
      for (l = 0; l < 8; l = l + 1) begin
        forwarded[l] = 0;
      end
    end else begin
      for (l = 0; l < 8; l = l + 1) begin
        if (synsum_valid[l]) begin
          j = forwarded[l];
          // the first chunk taken is chunk 0 of the marker the lane started on
          if (j == 0 && lane_seen[l] && !ignore_lane[l] && syn_tag[17*l +: 17] != {2'(first_count[l] / spacing), 15'd0}) begin
            fail($sformatf("lane %0d first syndrome tag %h, expected chunk 0 of the marker before block %0d", l, syn_tag[17*l +: 17], first_count[l]));
          end
          expected_position = (W == 8) ? l : ((W == 4) ? l + 4 * (j % 2) : j % 8);
          expected_slot = (j / (8 / W)) % 8;
          if (synsum_position[3*l +: 3] != expected_position || synsum_slot[3*l +: 3] != expected_slot) begin
            fail($sformatf("lane %0d chunk %0d: position %0d slot %0d, expected %0d %0d", l, j, synsum_position[3*l +: 3], synsum_slot[3*l +: 3], expected_position, expected_slot));
          end
          if (l >= W) begin
            fail($sformatf("syndrome forwarded from inactive lane %0d", l));
          end
          forwarded[l] = j + 1;
        end
      end
    end
  end

  // rate: percent of cycles with an entry, or a negative number for one entry every -rate cycles on all lanes
  task automatic start_test(input [1:0] new_width, input integer period, input integer rate);
    integer l;
    stride = (rate < 0) ? -rate : 0;
    streaming = 0;
    rst_n = 0;
    consume = 1;
    width = new_width;
    marker_period = period;
    rate_percent = rate;
    syn_delay = 6;
    enable = 1;
    lane_mask = 8'hFF;
    lane_locked = 8'hFF;
    lane_clock_ok = 8'hFF;
    counter_clear = 0;
    writes = 0;
    codewords_read = 0;
    setup_streams(lanes_of(new_width), period);
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    streaming = 1;
  endtask

  task automatic expect_syndromes(input string name);
    integer l;
    for (l = 0; l < W; l = l + 1) begin
      if (forwarded[l] < codewords_read * 8 / W) begin
        fail($sformatf("%s: lane %0d forwarded %0d syndromes for %0d codewords", name, l, forwarded[l], codewords_read));
      end
    end
  endtask

  task automatic expect_counts(input string name, input integer losses, input integer refusals, input integer overrun_count);
    if (align_losses != losses || skew_refusals != refusals || overruns != overrun_count) begin
      fail($sformatf("%s: losses %0d refusals %0d overruns %0d, expected %0d %0d %0d", name, align_losses, skew_refusals, overruns, losses, refusals, overrun_count));
    end
  endtask

  task automatic set_skew(input integer lead, input integer lag, input integer amount);
    integer l;
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = amount / 2;
    end
    junk[lead] = 0;
    junk[lag] = amount;
  endtask

  // lane late locks on its second marker, the others on their first. The stream has one entry
  // for the two marker blocks of the line, so a lead of lead_blocks on the line is one entry less.
  task automatic late_lane(input [1:0] new_width, input integer period, input integer late, input integer lead_blocks,
                           input bit expect_aligned);
    integer l;
    string name;
    name = $sformatf("late lane x%0d M=%0d lead %0d", lanes_of(new_width), period, lead_blocks);
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = lead_blocks > 0 ? lead_blocks - 1 : 0;
    end
    junk[late] = 0;
    start_test(new_width, period, -3);
    in_lock[late] = 0;
    lane_locked[late] = 1'b0;
    lock_from[late] = 2;
    repeat (3 * (spacing + 1) * 6) @(posedge clk);
    if (expect_aligned) begin
      if (!aligned) fail($sformatf("%s: not aligned", name));
      if (codewords_read == 0) fail($sformatf("%s: no codeword read", name));
      expect_counts(name, 0, 0, 0);
    end else begin
      if (aligned || codewords_read != 0) fail($sformatf("%s: aligned over the skew limit", name));
      if (skew_refusals < 3) fail($sformatf("%s: %0d refusals", name, skew_refusals));
    end
    $display("%s: %0d codewords, %0d refusals", name, codewords_read, skew_refusals);
  endtask

  // markers amount entries apart on two lanes, every lane sending in the same cycles
  task automatic skew_boundary(input [1:0] new_width, input integer period, input integer amount, input bit expect_aligned);
    string name;
    name = $sformatf("x%0d M=%0d skew %0d", lanes_of(new_width), period, amount);
    set_skew(period % lanes_of(new_width), (period + 1) % lanes_of(new_width), amount);
    start_test(new_width, period, -3);
    repeat (3 * (80 * period / lanes_of(new_width) + 1) * 5) @(posedge clk);
    if (expect_aligned) begin
      if (!aligned || codewords_read == 0) fail($sformatf("%s: not aligned", name));
      expect_counts(name, 0, 0, 0);
    end else begin
      if (aligned || codewords_read != 0) fail($sformatf("%s: aligned", name));
      if (skew_refusals < 3) fail($sformatf("%s: %0d refusals", name, skew_refusals));
    end
  endtask

  // lane 4's next marker has a seed that disagrees; lane 2's lock-lost entry ends the alignment
  // offset cycles after that marker's entry is made
  task automatic stale_restart(input integer offset, input string name);
    integer l;
    integer next_cycle;
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = 0;
    end
    start_test(2'b10, 4, -3);
    repeat (400) @(posedge clk);
    if (!aligned) fail($sformatf("%s: not aligned", name));
    next_cycle = marker_cycle[4] + 3 * (spacing + 1);
    stale_marker[4] = marker_index[4] + 1;
    lock_lost_cycle[2] = next_cycle + offset;
    wait (cycle == next_cycle + 4);
    if (dut.lane_started[4]) fail($sformatf("%s: lane 4 restarted on its marker", name));
    repeat (700) @(posedge clk);
    if (!aligned) fail($sformatf("%s: not realigned", name));
    if (align_losses != 1 || overruns != 0) fail($sformatf("%s: %0d losses, %0d overruns", name, align_losses, overruns));
  endtask

  integer l;
  integer previous_read;
  integer previous_refusals;

  initial begin
    rst_n = 0;
    streaming = 0;
    consume = 0;
    blk_data = 0;
    syn_tag = 0;
    blk_type = 0;
    type_read_group = 0;
    type_read_row = 0;
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = 0;
    end

    // x8, random skews under the limit, full rate
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = $urandom % 30;
    end
    start_test(2'b10, 8, 38);
    repeat (5000) @(posedge clk);
    if (!aligned) fail("x8 random skew: not aligned");
    if (codewords_read < 50) fail($sformatf("x8 random skew: only %0d codewords read", codewords_read));
    expect_counts("x8 random skew", 0, 0, 0);
    expect_syndromes("x8 random skew");
    $display("x8 random skew: %0d codewords, %0d writes", codewords_read, writes);

    // x8, skew exactly at the limit
    set_skew(0, 7, 32);
    start_test(2'b10, 8, -3);
    repeat (1500) @(posedge clk);
    if (!aligned) fail("x8 skew 32: not aligned");
    expect_counts("x8 skew 32", 0, 0, 0);
    $display("x8 skew 32: %0d codewords", codewords_read);

    // x8, one block over the limit: refused at every marker
    set_skew(2, 5, 33);
    start_test(2'b10, 8, -3);
    repeat (3 * 3 * 81 + 100) @(posedge clk);
    if (aligned) fail("x8 skew 33: aligned");
    if (skew_refusals < 3) fail($sformatf("x8 skew 33: %0d refusals", skew_refusals));
    if (codewords_read != 0) fail("x8 skew 33: codewords read");
    $display("x8 skew 33: %0d refusals", skew_refusals);

    // x4 at half rate with random skews
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = $urandom % 40;
    end
    start_test(2'b01, 4, 38);
    repeat (6000) @(posedge clk);
    if (!aligned) fail("x4: not aligned");
    if (codewords_read < 30) fail($sformatf("x4: only %0d codewords read", codewords_read));
    expect_counts("x4", 0, 0, 0);
    expect_syndromes("x4");
    $display("x4: %0d codewords", codewords_read);

    // x1
    junk[0] = 17;
    start_test(2'b00, 2, 80);
    repeat (6000) @(posedge clk);
    if (!aligned) fail("x1: not aligned");
    if (codewords_read < 40) fail($sformatf("x1: only %0d codewords read", codewords_read));
    expect_counts("x1", 0, 0, 0);
    expect_syndromes("x1");
    $display("x1: %0d codewords", codewords_read);

    // overrun: nothing is read
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = l;
    end
    start_test(2'b10, 16, -3);
    consume = 0;
    repeat (300) @(posedge clk);
    if (aligned) fail("overrun: still aligned");
    expect_counts("overrun", 1, 0, 1);
    consume = 1;
    repeat (3 * 161 * 2) @(posedge clk);
    if (!aligned) fail("overrun: not realigned");
    expect_counts("overrun recovery", 1, 0, 1);
    $display("overrun: realigned, %0d codewords", codewords_read);

    // one block lost on lane 3: its next marker is out of place, and the lanes realign on it
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = 0;
    end
    start_test(2'b10, 4, 38);
    repeat (400) @(posedge clk);
    if (!aligned) fail("marker: not aligned");
    shift_stream[3] = 1;
    ignore_lane[3] = 1;
    repeat (300) @(posedge clk);
    if (!aligned) fail("marker: not realigned");
    expect_counts("marker", 1, 0, 0);
    previous_read = codewords_read;
    repeat (300) @(posedge clk);
    if (codewords_read <= previous_read) fail("marker: no codewords after realignment");
    $display("marker: realigned, %0d codewords", codewords_read);

    // marker period shorter than the lanes' (marker early) and longer (data in the marker place).
    // With the wrong period a tag mismatch can end the alignment just after some lanes' markers,
    // and those lanes restart from them while the rest wait a whole line period, which is over the
    // skew limit at M = 3 and 5. Such refusals are allowed there, but never at the right period.
    start_test(2'b10, 4, 38);
    repeat (400) @(posedge clk);
    marker_period = 3;
    repeat (300) @(posedge clk);
    if (align_losses == 0) fail("period 3: no loss");
    marker_period = 4;
    repeat (400) @(posedge clk);
    if (!aligned) fail("period 3: not realigned");
    previous_read = align_losses;
    previous_refusals = skew_refusals;
    repeat (300) @(posedge clk);
    if (!aligned || align_losses != previous_read || skew_refusals != previous_refusals) fail("period 4 after 3: alignment not kept");
    marker_period = 5;
    repeat (300) @(posedge clk);
    if (align_losses == previous_read) fail("period 5: no loss");
    marker_period = 4;
    repeat (400) @(posedge clk);
    if (!aligned) fail("period 5: not realigned");
    previous_read = align_losses;
    previous_refusals = skew_refusals;
    repeat (300) @(posedge clk);
    if (!aligned || align_losses != previous_read || skew_refusals != previous_refusals) fail("period 4 after 5: alignment not kept");
    if (overruns != 0) fail("period: overruns");
    $display("period: %0d losses, %0d refusals", align_losses, skew_refusals);

    // syndrome tag mismatch on lane 5
    start_test(2'b10, 4, 38);
    repeat (400) @(posedge clk);
    corrupt_tag[5] = 1;
    repeat (100) @(posedge clk);
    expect_counts("tag", 1, 0, 0);

    // lock lost entry on lane 6, then lane 2 unlocked, then lane 1 clock stopped
    start_test(2'b10, 4, 38);
    repeat (400) @(posedge clk);
    send_lock_lost[6] = 1;
    repeat (10) @(posedge clk);
    expect_counts("lock lost", 1, 0, 0);
    repeat (600) @(posedge clk);
    if (!aligned) fail("lock lost: not realigned");
    want_lock[2] = 0;
    repeat (10) @(posedge clk);
    expect_counts("unlocked", 2, 0, 0);
    repeat (600) @(posedge clk);
    if (aligned) fail("unlocked: aligned without lane 2");
    want_lock[2] = 1;
    repeat (600) @(posedge clk);
    if (!aligned) fail("unlocked: not realigned");
    lane_clock_ok[1] = 1'b0;
    want_lock[1] = 0;
    repeat (10) @(posedge clk);
    expect_counts("clock", 3, 0, 0);
    repeat (600) @(posedge clk);
    if (aligned) fail("clock: aligned without lane 1");
    expect_counts("clock stopped", 3, 0, 0);
    lane_clock_ok[1] = 1'b1;
    want_lock[1] = 1;
    repeat (600) @(posedge clk);
    if (!aligned) fail("clock: not realigned");
    expect_counts("clock back", 3, 0, 0);

    // lane_locked rises only after the first marker entry: that marker still aligns
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = $urandom % 20;
    end
    start_test(2'b10, 4, 38);
    streaming = 0;
    for (l = 0; l < 8; l = l + 1) begin
      in_lock[l] = 0;
    end
    lane_locked = 8'h00;
    streaming = 1;
    repeat (110) @(posedge clk);
    if (!aligned) fail("lock lag: first markers did not align");
    expect_counts("lock lag", 0, 0, 0);

    // a marker entry whose AM0 did not match starts no lane
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = 0;
    end
    start_test(2'b10, 4, 38);
    streaming = 0;
    for (l = 0; l < 8; l = l + 1) begin
      fake_marker[l] = 1;
    end
    streaming = 1;
    repeat (60) @(posedge clk);
    if (aligned || dut.lane_started != 0) fail("fake marker: a lane started");
    repeat (200) @(posedge clk);
    if (!aligned) fail("fake marker: not aligned on the next markers");
    expect_counts("fake marker", 0, 0, 0);

    // lane 5 locks one marker period after the others: no refusal is counted
    start_test(2'b10, 4, 38);
    want_lock[5] = 0;
    repeat (300) @(posedge clk);
    if (aligned) fail("late lane: aligned without lane 5");
    want_lock[5] = 1;
    repeat (300) @(posedge clk);
    if (!aligned) fail("late lane: not aligned");
    expect_counts("late lane", 0, 0, 0);

    // an inactive lane may fail without effect
    start_test(2'b01, 4, 38);
    repeat (1000) @(posedge clk);
    want_lock[6] = 0;
    send_lock_lost[5] = 1;
    repeat (100) @(posedge clk);
    if (!aligned) fail("x4: inactive lane broke alignment");
    expect_counts("inactive", 0, 0, 0);

    // disable, then a missing lane enable keeps the receiver unaligned
    enable = 0;
    repeat (10) @(posedge clk);
    if (aligned) fail("disable: still aligned");
    expect_counts("disable", 1, 0, 0);
    lane_mask = 8'hF7;
    enable = 1;
    repeat (1400) @(posedge clk);
    if (aligned) fail("mask: aligned with lane 3 disabled");
    lane_mask = 8'h0F;
    repeat (1400) @(posedge clk);
    if (!aligned) fail("mask: x4 with lanes 0 to 3 enabled not aligned");

    // counter clear
    counter_clear = 1;
    @(posedge clk);
    counter_clear = 0;
    @(posedge clk);
    expect_counts("clear", 0, 0, 0);

    // a lane that locks one marker after the others is refused until all start on one marker
    late_lane(2'b10, 2, 7, 0, 1);
    late_lane(2'b10, 3, 0, 0, 1);
    late_lane(2'b10, 4, 3, 14, 1);
    late_lane(2'b10, 5, 5, 24, 1);
    late_lane(2'b10, 6, 6, 31, 0);
    late_lane(2'b01, 2, 1, 0, 1);
    late_lane(2'b01, 3, 2, 0, 1);
    late_lane(2'b01, 4, 3, 30, 1);
    late_lane(2'b01, 5, 0, 44, 1);
    late_lane(2'b01, 6, 1, 58, 1);

    // skew limit of 5M - 1 rows below M = 7 and 32 rows from there: the lead lane may have written
    // one row less than the limit when the last lane's marker comes
    for (l = 2; l <= 7; l = l + 1) begin
      skew_boundary(2'b10, l, l < 7 ? 5 * l - 1 : 32, 1);
      skew_boundary(2'b10, l, l < 7 ? 5 * l : 33, 0);
      skew_boundary(2'b01, l, l < 7 ? 10 * l - 2 : 64, 1);
      skew_boundary(2'b01, l, l < 7 ? 10 * l - 1 : 65, 0);
    end
    $display("skew boundaries checked at M = 2 to 7");

    // a marker whose AM0 matched but whose seed disagreed starts no lane
    for (l = 0; l < 8; l = l + 1) begin
      junk[l] = 0;
    end
    start_test(2'b10, 4, 38);
    for (l = 0; l < 8; l = l + 1) begin
      stale_marker[l] = 1;
    end
    repeat (60) @(posedge clk);
    if (aligned || dut.lane_started != 0) fail("stale seed: a lane started");
    repeat (200) @(posedge clk);
    if (!aligned) fail("stale seed: not aligned on the next markers");
    expect_counts("stale seed", 0, 0, 0);
    stale_restart(-1, "stale seed in the restart cycle");
    stale_restart(1, "stale seed before the restart");
    $display("stale seed: no start on first or restart");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
